# input-port paths against the flat clock arrival, on the second ECO pass's
# extracted result: the registers that end them to SLVT and gates beside
# their loads (flow/tpf_top/input_paths.tcl, tpf_input_registers_slvt and
# tpf_input_gates_beside_loads). Only the changed cells' nets are routed
# again.
source $::env(TPF_ROOT)/flow/common/eco_load.tcl
source $::env(TPF_ROOT)/flow/tpf_top/eco_top_procs.tcl
source $::env(TPF_ROOT)/flow/tpf_top/input_paths.tcl
source $::env(PRE_GLOBAL_ROUTE_TCL)
tpf_eco_report "before the input-path repair"

set block [ord::get_db_block]
set clock_cells [tpf_tree_cells $block]

remove_fillers
global_route -start_incremental
tpf_input_registers_slvt 5.0 10.0
# the swaps count as unchanged
set masters [tpf_masters $block]
tpf_input_gates_beside_loads 5.0 20.0 100.0 masters

set rerouted [tpf_reroute_insts [tpf_legalize_changed $block $masters $clock_cells]]
utl::info FLW 1007 "$rerouted nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_inputs.rpt
tpf_eco_finish
