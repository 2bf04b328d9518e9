# hold at the fast corner alone, on the top after its ECO passes and its input stage
# The ECO passes load both corners in one session. There the scan input of
# u_slots.g_slot[62].deadline_reg[15] read more than 5 ps of hold slack,
# and the second pass left it alone, while a session with only the fast
# corner loaded, as sign-off times, read -0.43 ps on the same database and
# parasitics (run top_release_1, runs/tpf_release.rst). This stage loads the
# fast corner alone with the extracted parasitics of the second pass's
# result and gives each endpoint under the margin a buffer beside its pin,
# driven from the pin's net. An endpoint whose setup slack at this corner
# is under the setup floor is not touched and stops the stage, since the
# slow corner is not loaded to judge it.
source $::env(SCRIPTS_DIR)/load.tcl
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TPF_ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(TPF_ECO_SPEF_FAST)
est::set_parasitics_src placement
set ::clock_tree_built 1
source $::env(TPF_FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(TPF_ROOT)/flow/common/eco_procs.tcl
source $::env(PRE_GLOBAL_ROUTE_TCL)
tpf_eco_report "fast corner alone, before the hold repair"

set hold_margin 3.0
set setup_floor 150.0
set buffer BUFx2_ASAP7_75t_R
set block [ord::get_db_block]
set clock_cells [tpf_tree_cells $block]
set masters [tpf_masters $block]
remove_fillers
global_route -start_incremental

set count 0
set nets {}
for {set round 0} {$round < 3} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin]
  if {[llength $ends] == 0} {
    break
  }
  foreach end $ends {
    set pin [get_full_name [$end pin]]
    set slack [get_property $end slack]
    set setup [get_property [get_pins $pin] slack_max]
    if {$setup < $setup_floor} {
      utl::error FLW 940 [format "%s: hold slack %.2f ps, setup slack %.2f ps at the fast corner, under %.0f ps" \
        $pin $slack $setup $setup_floor]
    }
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set net [$iterm getNet]
    dict set nets [$net getName] $net
    set inst [tpf_centroid_buffer [$net getName] [list $iterm] $buffer tpf_hold_fast_$count]
    utl::info FLW 942 [format "round %d: %s, hold slack %.2f ps, setup %.2f ps: %s" \
      $round $pin $slack $setup [$inst getName]]
    incr count
  }
}
utl::info FLW 943 "$count hold buffers at the fast corner alone"
tpf_eco_report "fast corner alone, after the hold repair"
set hold_after [sta::format_time [sta::worst_slack_cmd min] 3]
if {$hold_after < 0} {
  utl::error FLW 944 [format "worst hold slack %.2f ps at the fast corner after the repair" $hold_after]
}

tpf_legalize_changed $block $masters $clock_cells
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_hold.rpt
tpf_eco_finish
