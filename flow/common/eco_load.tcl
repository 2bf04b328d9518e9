source $::env(SCRIPTS_DIR)/load.tcl

# routed database at the corners of CORNERS
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TPF_ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics
# Nets keep their extracted values until the repair changes them, or tries a
# change and takes it back. read_spef leaves the resizer without an estimate
# source, and it would then time the changed nets with wire load models,
# which the kit lacks (EST-0027), so those are estimated from placement.
proc tpf_read_extracted {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(TPF_ECO_SPEF_[string toupper $corner])
  }
  est::set_parasitics_src placement
}
tpf_read_extracted

# constraints
# port budgets follow the built tree
set ::clock_tree_built 1
source $::env(TPF_FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

source $::env(TPF_ROOT)/flow/common/eco_procs.tcl
