FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
BUILD := build
SIGNOFF ?= signoff

export TPF_ROOT := $(CURDIR)

# RTL=DIR builds from another copy of the RTL tree, such as an export of a
# commit.
RTL ?= rtl

# plain flops only, since DFFHQx4 has no scan twin. The platform overwrites a
# DONT_USE_CELLS of the design's config, so it is given on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# orfs LEVEL STAMP INPUTS TARGETS [VARIABLES]
orfs = scripts/stage $(BUILD)/flow/$(1)/stamps/$(2) $(3) -- \
  $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/flow/$(1) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' TPF_RTL=$(abspath $(RTL)) $(5) $(4)

results = $(BUILD)/flow/$(1)/results/asap7/$(1)/base
logs = $(BUILD)/flow/$(1)/logs/asap7/$(1)/base

# a name in the SDC that matches nothing is only a warning to the timer.
sdc_names = ! grep -H 'STA-03[0-9][0-9]\].* not found' $(1)

COMMON_TCL := $(wildcard flow/common/*.tcl)
SLICE_RTL := $(sort $(wildcard $(RTL)/common/*.sv)) $(sort $(wildcard $(RTL)/slice/*.sv))
TOP_RTL := $(sort $(wildcard $(RTL)/common/*.sv)) $(sort $(wildcard $(RTL)/top/*.sv))

.DEFAULT_GOAL := ci

include model/model.mk

.PHONY: ci function slice slice-synth slice-floorplan slice-place slice-check slice-views slice-early \
        slice-picture top top-synth top-floorplan top-place top-check top-early top-picture trial clean

ci: function slice-check slice-early top-early

function:
	$(SIGNOFF) run signoff/tpf_top.toml --only lock,design,bench,mutants

# slice
slice: slice-check slice-picture

slice-synth:
	$(call orfs,tpf_slice,synth,$(SLICE_RTL) constraints/tpf_slice.sdc flow/tpf_slice/config.mk,do-yosys-canonicalize do-yosys do-1_synth)
	$(call sdc_names,$(call logs,tpf_slice)/1_synth.log)

slice-floorplan: slice-synth
	$(call orfs,tpf_slice,floorplan,$(BUILD)/flow/tpf_slice/stamps/synth $(COMMON_TCL) $(addprefix flow/tpf_slice/,floorplan.tcl macros.tcl pdn.tcl),do-floorplan)
	$(call sdc_names,$(call logs,tpf_slice)/2_1_floorplan.log)

slice-place: slice-floorplan
	$(call orfs,tpf_slice,place,$(BUILD)/flow/tpf_slice/stamps/floorplan,do-place)

slice-check: slice-place
	TPF_LEVEL=tpf_slice TPF_ODB=$(call results,tpf_slice)/3_place.odb openroad -exit -no_splash scripts/check_floorplan.tcl

slice-views: slice-place
	scripts/stage $(BUILD)/flow/tpf_slice/stamps/views $(BUILD)/flow/tpf_slice/stamps/place flow/tpf_slice/views.tcl -- \
	  scripts/slice_views $(call results,tpf_slice)/3_place.odb $(BUILD)/flow/tpf_slice/views

slice-early: slice-place
	$(SIGNOFF) run signoff/tpf_slice.toml --early $(call results,tpf_slice)/3_place.odb

slice-picture: slice-place
	scripts/picture $(call results,tpf_slice)/3_place.odb runs/tpf_slice_place.png

# top
top-synth: slice-views
	$(call orfs,tpf_top,synth,$(TOP_RTL) constraints/tpf_top.sdc flow/tpf_top/config.mk $(BUILD)/flow/tpf_slice/stamps/views,do-yosys-canonicalize do-yosys do-1_synth)
	$(call sdc_names,$(call logs,tpf_top)/1_synth.log)

top-early: top-synth
	$(SIGNOFF) run signoff/tpf_top.toml --early $(call results,tpf_top)/1_2_yosys.v

top: top-check top-picture

top-floorplan: top-synth
	$(call orfs,tpf_top,floorplan,$(BUILD)/flow/tpf_top/stamps/synth $(COMMON_TCL) $(addprefix flow/tpf_top/,floorplan.tcl macros.tcl pdn.tcl),do-floorplan)
	$(call sdc_names,$(call logs,tpf_top)/2_1_floorplan.log)

top-place: top-floorplan
	$(call orfs,tpf_top,place,$(BUILD)/flow/tpf_top/stamps/floorplan,do-place)

top-check: top-place
	TPF_LEVEL=tpf_top TPF_ODB=$(call results,tpf_top)/3_place.odb openroad -exit -no_splash scripts/check_floorplan.tcl

top-picture: top-place
	scripts/picture $(call results,tpf_top)/3_place.odb runs/tpf_top_place.png

# trial synthesis of the slice at each lane count, each from a copy of the RTL
# with its LANES default changed, since the design takes no parameter from
# outside.
TRIAL_LANES := 2 4 8
trial: $(foreach lanes,$(TRIAL_LANES),trial-$(lanes))
	scripts/trial_table $(TRIAL_LANES)

trial-%:
	rm -rf $(BUILD)/trial/lanes$*/rtl
	mkdir -p $(BUILD)/trial/lanes$*/rtl
	cp $(SLICE_RTL) $(BUILD)/trial/lanes$*/rtl/
	sed -i 's/parameter int LANES = 4/parameter int LANES = $*/' $(BUILD)/trial/lanes$*/rtl/tpf_slice.sv
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/tpf_slice/config.mk \
	  WORK_HOME=$(CURDIR)/$(BUILD)/trial/lanes$* NUM_CORES=1 DONT_USE_CELLS='$(DONT_USE)' \
	  VERILOG_FILES="$(addprefix $(CURDIR)/$(BUILD)/trial/lanes$*/rtl/,$(notdir $(SLICE_RTL)))" \
	  do-yosys-canonicalize do-yosys > $(BUILD)/trial/lanes$*.log 2>&1

clean:
	rm -rf $(BUILD)/flow $(BUILD)/trial
