source $::env(SCRIPTS_DIR)/load.tcl

# routed database at both corners
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TPF_ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics
# Nets keep their extracted values until the repair changes them. read_spef
# leaves the resizer without an estimate source, and it would then time the
# changed nets with wire load models, which the kit lacks (EST-0027), so
# the changed nets are estimated from placement instead.
read_spef -corner slow $::env(TPF_ECO_SPEF_SLOW)
read_spef -corner fast $::env(TPF_ECO_SPEF_FAST)
est::set_parasitics_src placement

# constraints
# port budgets follow the built tree
set ::clock_tree_built 1
source $::env(TPF_FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

source $::env(TPF_ROOT)/flow/common/eco_procs.tcl
