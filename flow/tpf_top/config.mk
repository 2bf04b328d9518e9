export TPF_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TPF_SLICE_VIEWS ?= $(TPF_ROOT)/build/flow/tpf_slice/views

export TPF_RTL ?= $(TPF_ROOT)/rtl

export PLATFORM = asap7
export DESIGN_NAME = tpf_top
export DESIGN_NICKNAME = tpf_top

# synthesis
# the slice is hardened on its own and stands here as its placed abstract and
# timing view, so its RTL is left out and the Liberty cell declares it.
export VERILOG_FILES ?= $(sort $(wildcard $(TPF_RTL)/common/*.sv)) \
                        $(sort $(wildcard $(TPF_RTL)/top/*.sv))
export SDC_FILE = $(TPF_ROOT)/constraints/tpf_top.sdc
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
# the allocator's state registers keep their encoding and names, so that
# they can be compared register by register with the RTL.
export SYNTH_ARGS = -noabc -nofsm
export ABC_CLOCK_PERIOD_IN_PS = 909
# the banks' views are read too, since the common bank wrapper names them.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(TPF_SLICE_VIEWS)/tpf_slice_flow.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(TPF_SLICE_VIEWS)/tpf_slice_slow.lib

# floorplan
# four slices around an 86 um spine with 5 um margins and a channel under
# 10 um (flow/README.rst).
export DIE_AREA = 0 0 375.246 298.62
export CORE_AREA = 1.08 1.08 374.166 297.54
export FOOTPRINT_TCL = $(TPF_ROOT)/flow/tpf_top/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TPF_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TPF_ROOT)/flow/tpf_top/macros.tcl
export MACRO_PLACE_HALO = 2 2
export PDN_TCL = $(TPF_ROOT)/flow/tpf_top/pdn.tcl
export POST_PDN_TCL = $(TPF_ROOT)/flow/tpf_top/pdn_post.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(TPF_ROOT)/flow/common/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(TPF_ROOT)/flow/common/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(TPF_ROOT)/flow/tpf_top/port_cells.tcl
export POST_DETAIL_PLACE_TCL = $(TPF_ROOT)/flow/common/check_placed.tcl
# the global placer leaves a few cells in the closed channels, up to 70 um
# from the nearest row of the spine
export DETAIL_PLACEMENT_ARGS = -max_displacement {1500 150}
export TPF_SCAN_DOMAINS = clk {scan_in[16] scan_in[17] scan_in[18] scan_in[19]} {scan_out[16] scan_out[17] scan_out[18] scan_out[19]} csr_clk {scan_in[20]} {scan_out[20]}
