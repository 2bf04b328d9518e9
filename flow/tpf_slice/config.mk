export TPF_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export TPF_RTL ?= $(TPF_ROOT)/rtl

export PLATFORM = asap7
export DESIGN_NAME = tpf_slice
export DESIGN_NICKNAME = tpf_slice

# synthesis
export VERILOG_FILES ?= $(sort $(wildcard $(TPF_RTL)/common/*.sv)) \
                        $(sort $(wildcard $(TPF_RTL)/slice/*.sv))
export SDC_FILE = $(TPF_ROOT)/constraints/tpf_slice.sdc
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 909
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# floorplan
# the core holds the routed cells, taps and banks at 56% (doc/plan.rst,
# Outline at RTL freeze).
export DIE_AREA = 0 0 139.644 139.616
export CORE_AREA = 1.08 1.08 138.564 138.51
export FOOTPRINT_TCL = $(TPF_ROOT)/flow/tpf_slice/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TPF_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TPF_ROOT)/flow/tpf_slice/macros.tcl
export MACRO_PLACE_HALO = 2 2
export PDN_TCL = $(TPF_ROOT)/flow/tpf_slice/pdn.tcl
export POST_PDN_TCL = $(TPF_ROOT)/flow/common/check_supply.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(TPF_ROOT)/flow/common/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(TPF_ROOT)/flow/common/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(TPF_ROOT)/flow/common/padding.tcl
export POST_DETAIL_PLACE_TCL = $(TPF_ROOT)/flow/common/check_placed.tcl

