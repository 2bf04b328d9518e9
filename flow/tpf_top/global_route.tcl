source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

# global route
# the cells that stay over capacity go to the detailed router. The stock
# step's incremental route after power recovery stops on any overflow, and
# its last rounds took about 100 s each.
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
write_guides $::env(RESULTS_DIR)/route_before_repair.guide

set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
proc tpf_grt_report {stage} {
  utl::info FLW 990 "$stage"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}
tpf_grt_report "after global route"

# repair on the routed nets
# Port nets that the router takes round the congested margins reach about
# 90 fF, and without repair they missed setup by 1.1 ns and the slew limit
# at 709 pins. Only the repair's new and resized cells are legalized: every
# other cell is locked, so that the tree and the placement stand, and only
# the nets of moved cells are routed again.
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc tpf_legalize_changed {block masters} {
  set locked {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      incr changed
    }
  }
  utl::info FLW 991 "$changed new or resized cells"
  # repair buffers on the port nets may stand over a channel, far from a row
  detailed_placement -max_displacement {1500 150}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The order is the stock step's: the repairs route their changed nets as
# they go, and the incremental route covers only the legalization. With the
# incremental route opened before the repair, repair_timing stopped on an
# edge usage of 65535 (GRT-0228).
repair_design -slew_margin 10 -cap_margin 10 -verbose
# setup stalled at about -270 ps inside the crossbar after 475 iterations,
# so it is given 600
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -max_buffer_percent 40 \
  -max_iterations 600 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40 -verbose
global_route -start_incremental
tpf_legalize_changed $block $masters
global_route -end_incremental -congestion_iterations 20 -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
tpf_grt_report "after repair and the incremental route"

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
