# clock tree, routing and finishing, on top of the settings up to placement
include $(dir $(DESIGN_CONFIG))config.mk

# corners
# the flow repairs at both corners from here on, each with the slice's view
# of that corner.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(TPF_SLICE_VIEWS)/tpf_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(TPF_SLICE_VIEWS)/tpf_slice_fast.lib
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 12

# clock tree
# each slice's clock pin is driven through a chain of buffers of its own from
# the root, one every TPF_BRANCH_STEP um (cts_post.tcl).
export TPF_FLOW_SDC = $(SDC_FILE)
export TPF_CLOCK_PORT = clk
export TPF_CLOCK_LAYERS = M6-M7
export TPF_MACRO_LEAD = 40
export TPF_GATE_WIRE_COST = 0.5
# the tree is built of SLVT buffers, as in the slice, so that both levels'
# latencies scale alike from the slow corner to the fast one.
export TPF_MACRO_CLOCK_BUFFER = BUFx4f_ASAP7_75t_SL
export TPF_BRANCH_STEP = 40
export TPF_BRANCH_BUFFER = BUFx12f_ASAP7_75t_SL
export TPF_PORT_SKEW = 25
# the top's clock nets take no double-spacing rule: global routing spent
# its last rounds taking the rule off clock nets one at a time
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
export PRE_CTS_TCL = $(TPF_ROOT)/flow/common/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TPF_ROOT)/flow/tpf_top/cts_post.tcl

# routing
# with every cell in the spine, global routing leaves no cell over capacity
# and its repair converges, so the top's own step (global_route.tcl) repairs
# on the global routes. Forty rounds stay as the limit, and the stock step's
# repair is skipped in favour of that step.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 40 -congestion_report_iter_step 10 -verbose -allow_congestion
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(TPF_ROOT)/flow/common/route_pre.tcl
export SKIP_REPORT_METRICS = 1

# finishing
# the platform gives M8 and M9 no resistance, which stops the drop analysis.
export PRE_FINAL_REPORT_TCL = $(TPF_ROOT)/flow/tpf_top/final_pre.tcl
