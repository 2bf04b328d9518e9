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

# clock tree, routing and finishing read flow/LEVEL/route.mk, which adds
# their settings to config.mk, and run on ROUTE_CORES threads.
ROUTE_CORES ?= 8
orfs_route = scripts/stage $(BUILD)/flow/$(1)/stamps/$(2) $(3) -- \
  $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/route.mk WORK_HOME=$(CURDIR)/$(BUILD)/flow/$(1) \
  NUM_CORES=$(ROUTE_CORES) DONT_USE_CELLS='$(DONT_USE)' TPF_RTL=$(abspath $(RTL)) $(5) $(4)

results = $(BUILD)/flow/$(1)/results/asap7/$(1)/base
logs = $(BUILD)/flow/$(1)/logs/asap7/$(1)/base

# a name in the SDC that matches nothing is only a warning to the timer.
sdc_names = ! grep -H 'STA-03[0-9][0-9]\].* not found' $(1)

# hook scripts by the stages that source them
PLACE_TCL := $(addprefix flow/common/,procs.tcl scan_swap.tcl check_supply.tcl padding.tcl scan_stitch.tcl check_placed.tcl)
ROUTE_TCL := $(addprefix flow/common/,cts_pre.tcl cts_post.tcl clock_balance.tcl route_pre.tcl)
SLICE_RTL := $(sort $(wildcard $(RTL)/common/*.sv)) $(sort $(wildcard $(RTL)/slice/*.sv))
TOP_RTL := $(sort $(wildcard $(RTL)/common/*.sv)) $(sort $(wildcard $(RTL)/top/*.sv))

.DEFAULT_GOAL := ci

include model/model.mk

.PHONY: ci function slice slice-synth slice-floorplan slice-place slice-check slice-place-views slice-cts slice-grt slice-route slice-eco slice-final slice-views slice-early \
        slice-picture top top-synth top-floorplan top-place top-check top-early top-picture \
        top-cts top-grt top-route top-eco top-swap top-eco-second top-inputs top-skew top-hold top-final handoff handoff-check signoff signoff-slice signoff-top own-checks trial clean \
        slice-bench slice-faults

ci: function slice-bench slice-faults slice-check slice-early top-early

function:
	$(SIGNOFF) run signoff/tpf_top.toml --only lock,design,bench,mutants,coverage

# the sign-off bench sees the slice only at LANES 4, inside the top, so the
# slice's own bench runs it at each lane count and must catch the listed faults
BENCH_LANES := 2 4 8

slice-bench:
	status=0; for lanes in $(BENCH_LANES); do \
	  echo "slice bench, LANES $$lanes"; \
	  scripts/slice_bench --lanes $$lanes --rtl $(RTL) --out $(BUILD)/slice_bench/lanes$$lanes || status=1; \
	done; exit $$status

slice-faults:
	scripts/slice_faults tb/slice/faults.tsv $(BUILD)/slice_bench/faults

# slice
slice: slice-check slice-picture

slice-synth:
	$(call orfs,tpf_slice,synth,$(SLICE_RTL) constraints/tpf_slice.sdc flow/tpf_slice/config.mk,do-yosys-canonicalize do-yosys do-1_synth)
	$(call sdc_names,$(call logs,tpf_slice)/1_synth.log)

slice-floorplan: slice-synth
	$(call orfs,tpf_slice,floorplan,$(BUILD)/flow/tpf_slice/stamps/synth $(PLACE_TCL) $(addprefix flow/tpf_slice/,floorplan.tcl macros.tcl pdn.tcl),do-floorplan)
	$(call sdc_names,$(call logs,tpf_slice)/2_1_floorplan.log)

slice-place: slice-floorplan
	$(call orfs,tpf_slice,place,$(BUILD)/flow/tpf_slice/stamps/floorplan,do-place)

slice-check: slice-place
	TPF_LEVEL=tpf_slice TPF_ODB=$(call results,tpf_slice)/3_place.odb openroad -exit -no_splash scripts/check_floorplan.tcl

# views of the placed slice, estimates that serve the top's synthesis
slice-place-views: slice-place
	scripts/stage $(BUILD)/flow/tpf_slice/stamps/place_views $(BUILD)/flow/tpf_slice/stamps/place flow/tpf_slice/views.tcl flow/tpf_slice/abstract.tcl scripts/slice_views -- \
	  scripts/slice_views $(call results,tpf_slice)/3_place.odb $(BUILD)/flow/tpf_slice/place_views

SLICE_ROUTE_INPUTS := flow/tpf_slice/config.mk flow/tpf_slice/route.mk $(PLACE_TCL) $(ROUTE_TCL) constraints/tpf_slice.sdc

slice-cts: slice-place
	$(call orfs_route,tpf_slice,cts,$(BUILD)/flow/tpf_slice/stamps/place $(SLICE_ROUTE_INPUTS),do-cts)

slice-grt: slice-cts
	$(call orfs_route,tpf_slice,grt,$(BUILD)/flow/tpf_slice/stamps/cts $(SLICE_ROUTE_INPUTS),do-5_1_grt)

slice-route: slice-grt
	$(call orfs_route,tpf_slice,route,$(BUILD)/flow/tpf_slice/stamps/grt $(SLICE_ROUTE_INPUTS),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# ECO on the routed slice, which writes 6_1_fill in place of the metal fill
# step. Extraction runs in a session of its own (flow/README.rst).
orfs_run = $(call orfs_route,$(1),$(2),$(3),run,RUN_SCRIPT=$(CURDIR)/$(4) RUN_LOG_NAME_STEM=$(5) $(6))

ECO_TCL := $(addprefix flow/common/,eco_load.tcl eco_procs.tcl)

# extract LEVEL STAMP INPUT ODB SPEF LOG
extract = $(call orfs_run,$(1),$(2),$(3) flow/$(1)/route.mk flow/common/extract.tcl,flow/common/extract.tcl,$(6),\
  TPF_EXTRACT_ODB=$(CURDIR)/$(call results,$(1))/$(4) TPF_EXTRACT_SPEF=$(CURDIR)/$(call results,$(1))/$(5))

# a stage's 6_1_fill.odb is kept under a name of its own, since the next
# stage writes 6_1_fill.odb again: keep LEVEL STAMP FROM ODB
keep = scripts/stage $(BUILD)/flow/$(1)/stamps/$(2) $(BUILD)/flow/$(1)/stamps/$(3) -- \
  cp $(call results,$(1))/6_1_fill.odb $(call results,$(1))/$(4)
keep_eco = $(call keep,$(1),eco_copy,eco,5_5_eco.odb)

# ECO's database and parasitics: eco_env LEVEL ODB SPEF
eco_env = TPF_ECO_ODB=$(CURDIR)/$(call results,$(1))/$(2) \
  TPF_ECO_SPEF_SLOW=$(CURDIR)/$(call results,$(1))/$(3) TPF_ECO_SPEF_FAST=$(CURDIR)/$(call results,$(1))/$(3)

# The ECO runs twice, the second time on the first one's routed and extracted
# result, since the nets that the first one changes are only estimated
# while it repairs.
slice-eco: slice-route
	$(call extract,tpf_slice,extract,$(BUILD)/flow/tpf_slice/stamps/route,5_route.odb,5_route.spef,5_4_extract)
	$(call orfs_run,tpf_slice,eco,$(BUILD)/flow/tpf_slice/stamps/extract $(SLICE_ROUTE_INPUTS) $(ECO_TCL) flow/common/eco.tcl,flow/common/eco.tcl,5_5_eco,\
	  $(call eco_env,tpf_slice,5_route.odb,5_route.spef))
	$(call keep_eco,tpf_slice)
	$(call extract,tpf_slice,eco_extract,$(BUILD)/flow/tpf_slice/stamps/eco_copy,5_5_eco.odb,5_5_eco.spef,5_6_extract)
	$(call orfs_run,tpf_slice,eco_second,$(BUILD)/flow/tpf_slice/stamps/eco_extract $(SLICE_ROUTE_INPUTS) $(ECO_TCL) flow/common/eco.tcl,flow/common/eco.tcl,5_6_eco,\
	  $(call eco_env,tpf_slice,5_5_eco.odb,5_5_eco.spef))

slice-final: slice-eco
	$(call orfs_route,tpf_slice,final,$(BUILD)/flow/tpf_slice/stamps/eco_second $(SLICE_ROUTE_INPUTS),do-6_final.sdc do-6_report do-gds)

# hand-off views of the routed slice, one session a corner
slice-views: slice-final
	scripts/stage $(BUILD)/flow/tpf_slice/stamps/views $(BUILD)/flow/tpf_slice/stamps/final flow/tpf_slice/views.tcl flow/tpf_slice/abstract.tcl scripts/slice_views -- \
	  scripts/slice_views $(call results,tpf_slice)/6_final.odb $(BUILD)/flow/tpf_slice/views $(call results,tpf_slice)/6_final.spef

slice-early: slice-place
	$(SIGNOFF) run signoff/tpf_slice.toml --early $(call results,tpf_slice)/3_place.odb

slice-picture: slice-place
	scripts/picture $(call results,tpf_slice)/3_place.odb runs/tpf_slice_place.png

# top
# the top's netlist needs only the slice's ports, which the placed views give
top-synth: slice-place-views
	$(call orfs,tpf_top,synth,$(TOP_RTL) constraints/tpf_top.sdc flow/tpf_top/config.mk $(BUILD)/flow/tpf_slice/stamps/place_views,do-yosys-canonicalize do-yosys,TPF_SLICE_VIEWS=$(CURDIR)/$(BUILD)/flow/tpf_slice/place_views)

top-early: top-synth
	$(SIGNOFF) run signoff/tpf_top.toml --early $(call results,tpf_top)/1_2_yosys.v -D slice_views=$(BUILD)/flow/tpf_slice/place_views

top: top-check top-picture

top-floorplan: top-synth slice-views
	$(call orfs,tpf_top,floorplan,$(BUILD)/flow/tpf_top/stamps/synth $(BUILD)/flow/tpf_slice/stamps/views $(PLACE_TCL) $(addprefix flow/tpf_top/,floorplan.tcl macros.tcl pdn.tcl pdn_post.tcl),do-1_synth do-floorplan)
	$(call sdc_names,$(call logs,tpf_top)/1_synth.log)
	$(call sdc_names,$(call logs,tpf_top)/2_1_floorplan.log)

top-place: top-floorplan
	$(call orfs,tpf_top,place,$(BUILD)/flow/tpf_top/stamps/floorplan flow/tpf_top/port_cells.tcl flow/tpf_top/port_procs.tcl,do-place)

top-check: top-place
	TPF_LEVEL=tpf_top TPF_ODB=$(call results,tpf_top)/3_place.odb openroad -exit -no_splash scripts/check_floorplan.tcl

top-picture: top-place
	scripts/picture $(call results,tpf_top)/3_place.odb runs/tpf_top_place.png

TOP_ROUTE_INPUTS := flow/tpf_top/config.mk flow/tpf_top/route.mk flow/tpf_top/final_pre.tcl flow/tpf_top/cts_post.tcl $(PLACE_TCL) $(ROUTE_TCL) \
  constraints/tpf_top.sdc $(BUILD)/flow/tpf_slice/stamps/views

top-cts: top-place
	$(call orfs_route,tpf_top,cts,$(BUILD)/flow/tpf_top/stamps/place $(TOP_ROUTE_INPUTS),do-cts)

# the top's global route allows the overflow that the stock step stops on
top-grt: top-cts
	$(call orfs_run,tpf_top,grt,$(BUILD)/flow/tpf_top/stamps/cts $(TOP_ROUTE_INPUTS) flow/tpf_top/global_route.tcl,flow/tpf_top/global_route.tcl,5_1_grt)

top-route: top-grt
	$(call orfs_route,tpf_top,route,$(BUILD)/flow/tpf_top/stamps/grt $(TOP_ROUTE_INPUTS),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# the slices' layout comes from their own GDS. The top is streamed with the
# slice left empty, and scripts/gds_merge fills it from the slice's GDS
# (flow/README.rst, Global route of the top).
# ECO on the routed top, which is then routed again from new guides
top-eco: top-route
	$(call extract,tpf_top,extract,$(BUILD)/flow/tpf_top/stamps/route,5_route.odb,5_route.spef,5_4_extract)
	$(call orfs_run,tpf_top,eco,$(BUILD)/flow/tpf_top/stamps/extract $(TOP_ROUTE_INPUTS) $(ECO_TCL) flow/tpf_top/port_procs.tcl flow/tpf_top/eco_top_procs.tcl flow/tpf_top/eco.tcl,flow/tpf_top/eco.tcl,5_5_eco,\
	  $(call eco_env,tpf_top,5_route.odb,5_route.spef))

# SLVT swaps on the ECO's routed top, which need no new wire. The ECO's
# database is kept as 5_5_eco.odb, since the swaps write 6_1_fill.odb again.
top-swap: top-eco
	$(call keep_eco,tpf_top)
	$(call extract,tpf_top,eco_extract,$(BUILD)/flow/tpf_top/stamps/eco_copy,5_5_eco.odb,5_5_eco.spef,5_6_extract)
	$(call orfs_run,tpf_top,swap,$(BUILD)/flow/tpf_top/stamps/eco_extract $(TOP_ROUTE_INPUTS) $(ECO_TCL) flow/tpf_top/swap.tcl,flow/tpf_top/swap.tcl,5_6_swap,\
	  $(call eco_env,tpf_top,5_5_eco.odb,5_5_eco.spef))

# second ECO pass on the swapped top, as the slice's second pass
# (flow/tpf_top/eco_second.tcl)
top-eco-second: top-swap
	$(call keep,tpf_top,swap_copy,swap,5_7_swap.odb)
	$(call extract,tpf_top,swap_extract,$(BUILD)/flow/tpf_top/stamps/swap_copy,5_7_swap.odb,5_7_swap.spef,5_7_extract)
	$(call orfs_run,tpf_top,eco_second,$(BUILD)/flow/tpf_top/stamps/swap_extract $(TOP_ROUTE_INPUTS) $(ECO_TCL) flow/common/eco.tcl \
	  flow/tpf_top/eco_top_procs.tcl flow/tpf_top/eco_second.tcl,flow/tpf_top/eco_second.tcl,5_8_eco,$(call eco_env,tpf_top,5_7_swap.odb,5_7_swap.spef))

# input-port paths against the flat clock arrival, on the second pass's
# extracted result (flow/tpf_top/flat_inputs.tcl)
top-inputs: top-eco-second
	$(call keep,tpf_top,eco_second_copy,eco_second,5_9_eco.odb)
	$(call extract,tpf_top,eco_second_extract,$(BUILD)/flow/tpf_top/stamps/eco_second_copy,5_9_eco.odb,5_9_eco.spef,5_9_extract)
	$(call orfs_run,tpf_top,inputs,$(BUILD)/flow/tpf_top/stamps/eco_second_extract $(TOP_ROUTE_INPUTS) $(ECO_TCL) \
	  flow/tpf_top/eco_top_procs.tcl flow/tpf_top/input_paths.tcl flow/tpf_top/flat_inputs.tcl,flow/tpf_top/flat_inputs.tcl,5_10_inputs,$(call eco_env,tpf_top,5_9_eco.odb,5_9_eco.spef))

# the fabric output buffer's registers clocked later, on the second pass's
# extracted result (flow/tpf_top/port_skew.tcl). It takes the place of the
# input stage, which is left out of the chain.
top-skew: top-eco-second
	$(call keep,tpf_top,eco_second_copy,eco_second,5_9_eco.odb)
	$(call extract,tpf_top,eco_second_extract,$(BUILD)/flow/tpf_top/stamps/eco_second_copy,5_9_eco.odb,5_9_eco.spef,5_9_extract)
	$(call orfs_run,tpf_top,skew,$(BUILD)/flow/tpf_top/stamps/eco_second_extract $(TOP_ROUTE_INPUTS) $(ECO_TCL) \
	  flow/tpf_top/eco_top_procs.tcl flow/tpf_top/input_paths.tcl flow/tpf_top/port_skew.tcl,flow/tpf_top/port_skew.tcl,5_12_skew,$(call eco_env,tpf_top,5_9_eco.odb,5_9_eco.spef))

# hold at the fast corner alone, as sign-off times it, on the skew stage's
# extracted result (flow/tpf_top/hold_fix.tcl)
top-hold: top-skew
	$(call keep,tpf_top,skew_copy,skew,5_13_skew.odb)
	$(call extract,tpf_top,skew_extract,$(BUILD)/flow/tpf_top/stamps/skew_copy,5_13_skew.odb,5_13_skew.spef,5_13_extract)
	$(call orfs_run,tpf_top,hold,$(BUILD)/flow/tpf_top/stamps/skew_extract $(TOP_ROUTE_INPUTS) $(ECO_TCL) flow/tpf_top/eco_top_procs.tcl flow/tpf_top/hold_fix.tcl,flow/tpf_top/hold_fix.tcl,5_14_hold,\
	  $(call eco_env,tpf_top,5_13_skew.odb,5_13_skew.spef) CORNERS=fast)

top-final: top-hold
	$(call orfs_route,tpf_top,final,$(BUILD)/flow/tpf_top/stamps/hold $(TOP_ROUTE_INPUTS),do-6_final.sdc do-6_report do-gds,\
	  GDS_ALLOW_EMPTY='fakeram.*|tpf_slice')
	scripts/stage $(BUILD)/flow/tpf_top/stamps/gds $(BUILD)/flow/tpf_top/stamps/final $(BUILD)/flow/tpf_slice/stamps/final scripts/gds_merge -- \
	  scripts/gds_merge $(call results,tpf_top)/6_1_merged.gds $(call results,tpf_slice)/6_final.gds tpf_slice $(call results,tpf_top)/6_final.gds

# views for chip integration, in build/handoff. The die areas come from the
# sign-off runs of both levels.
handoff: slice-views top-final
	scripts/handoff $(BUILD)/handoff

# acceptance of the hand-off folder on its own
handoff-check:
	scripts/handoff_check $(BUILD)/handoff

# sign-off
# every level is rebuilt as far as its GDS, then judged by the sign-off
# command and the project's own checks. -k lets every check run when one
# fails, and make still fails at the end. The slice's sign-off runs beside
# the top's flow, as a make of its own, because the flow's stage targets
# cannot take -j. The top's sign-off starts only once the slice's has ended,
# since it reads the slice's run for the slice's power and its check
# levels: started beside it, the top read no slice run, and failed levels
# and record with 28.74 mW in place of 245 (run top_signoff_11). A top
# that fails to build is not built a second time for its sign-off.
SIGNOFF_JOBS ?= 4

signoff:
	$(MAKE) slice-views
	$(MAKE) -k signoff-slice & slice=$$!; \
	$(MAKE) top-final; built=$$?; status=$$built; \
	wait $$slice || status=1; \
	if [ $$built -eq 0 ]; then $(MAKE) -k signoff-top || status=1; fi; \
	$(MAKE) -k own-checks && exit $$status

signoff-slice: slice-views
	$(SIGNOFF) run signoff/tpf_slice.toml -j $(SIGNOFF_JOBS)

signoff-top: top-final
	$(SIGNOFF) run signoff/tpf_top.toml -j $(SIGNOFF_JOBS)

# the project's own checks on the routed levels
# both corners run even where the slow one fails, and the target fails if
# either does
SLICE_NETLIST = $(call results,tpf_slice)/6_final.v
TOP_NETLIST = $(call results,tpf_top)/6_final.v
OWN_CHECKS := own-scan-slice own-scan-top own-xstate-slice own-xstate-top own-rules-slice own-rules-top \
  own-clock-slice own-clock-top own-flat own-ir
.PHONY: $(OWN_CHECKS)

own-checks: $(OWN_CHECKS)

own-scan-slice: slice-final
	scripts/scan_shift $(SLICE_NETLIST) --work $(BUILD)/own/scan_shift_slice

own-scan-top: slice-final top-final
	scripts/scan_shift $(TOP_NETLIST) $(SLICE_NETLIST) --work $(BUILD)/own/scan_shift_top

own-xstate-slice: slice-final
	scripts/four_state $(SLICE_NETLIST) --work $(BUILD)/own/four_state_slice

own-xstate-top: slice-final top-final
	scripts/four_state $(TOP_NETLIST) $(SLICE_NETLIST) --work $(BUILD)/own/four_state_top

own-rules-slice: slice-final
	TPF_LEVEL=tpf_slice TPF_ODB=$(call results,tpf_slice)/6_final.odb openroad -exit -no_splash scripts/check_routed.tcl

own-rules-top: top-final
	TPF_LEVEL=tpf_top TPF_ODB=$(call results,tpf_top)/6_final.odb openroad -exit -no_splash scripts/check_routed.tcl

own-clock-slice: slice-final
	TPF_LEVEL=tpf_slice TPF_CORNER=slow sta -exit -no_splash scripts/clock_tree.tcl; slow=$$?; \
	TPF_LEVEL=tpf_slice TPF_CORNER=fast sta -exit -no_splash scripts/clock_tree.tcl && exit $$slow

own-clock-top: slice-final top-final
	TPF_LEVEL=tpf_top TPF_CORNER=slow sta -exit -no_splash scripts/clock_tree.tcl; slow=$$?; \
	TPF_LEVEL=tpf_top TPF_CORNER=fast sta -exit -no_splash scripts/clock_tree.tcl && exit $$slow

own-flat: slice-final top-final
	TPF_CORNER=slow sta -exit -no_splash scripts/flat_timing.tcl; slow=$$?; \
	TPF_CORNER=fast sta -exit -no_splash scripts/flat_timing.tcl && exit $$slow

# the drop shares come from the sign-off runs of both levels
own-ir:
	scripts/ir_share --slice $(BUILD)/signoff/tpf_slice/report.json --top $(BUILD)/signoff/tpf_top/report.json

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
