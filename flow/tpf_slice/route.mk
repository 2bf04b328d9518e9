# clock tree, routing and finishing, on top of the settings up to placement
include $(dir $(DESIGN_CONFIG))config.mk

# corners
# the flow repairs at both corners from here on, as sign-off judges them.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 12

# clock tree
export TPF_FLOW_SDC = $(SDC_FILE)
export TPF_CLOCK_PORT = clk
export TPF_CLOCK_LAYERS = M5-M6
export TPF_MACRO_LEAD = 40
# the tree is built of SLVT buffers to shorten the insertion delay.
export TPF_MACRO_CLOCK_BUFFER = BUFx4f_ASAP7_75t_SL
export TPF_PORT_CLOCK_BUFFER = BUFx12f_ASAP7_75t_SL
# the clock nets take no double-spacing rule. On the routed slice of run
# slice_freeze_2, 28 of the 88 trunk nets with the rule left M5 and M6 near
# their pins, against 3 of the 32 without it.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
export PRE_CTS_TCL = $(TPF_ROOT)/flow/common/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TPF_ROOT)/flow/common/cts_post.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(TPF_ROOT)/flow/common/route_pre.tcl
export SKIP_REPORT_METRICS = 1
