# hold at the fast corner alone, on the top after its ECO passes and its
# input stage, with the extracted parasitics of the input stage's result.
# The make loads the fast corner alone, as sign-off times hold. Setup is
# not judged at the slow corner here, so the stage stops on an endpoint
# with under 150 ps of setup slack at FF, and on any hold miss left.
source $::env(TPF_ROOT)/flow/common/eco_load.tcl
source $::env(TPF_ROOT)/flow/tpf_top/eco_top_procs.tcl
source $::env(PRE_GLOBAL_ROUTE_TCL)
tpf_eco_report "fast corner alone, before the hold repair"

set block [ord::get_db_block]
set clock_cells [tpf_tree_cells $block]
set masters [tpf_masters $block]
remove_fillers
global_route -start_incremental

lassign [tpf_hold_buffers 3.0 150.0 BUFx2_ASAP7_75t_R tpf_hold_fast] buffers left
if {[llength $left]} {
  utl::error FLW 945 "[llength $left] endpoints under the hold margin with under 150 ps of setup slack at FF: [lrange $left 0 4]"
}
tpf_eco_report "fast corner alone, after the hold repair"
set hold [sta::format_time [sta::worst_slack_cmd min] 3]
if {$hold < 0} {
  utl::error FLW 944 [format "worst hold slack %.2f ps at the fast corner after the repair" $hold]
}

tpf_legalize_changed $block $masters $clock_cells
tpf_reroute_insts $buffers
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_hold.rpt
tpf_eco_finish
