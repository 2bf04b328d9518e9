source $::env(SCRIPTS_DIR)/load.tcl

# parasitics of a routed database
# Extraction rewrites the wires and drops the router's patches, so it runs in
# a session of its own that writes no database. The technology LEF gives the
# cuts no resistance, so the platform's values are set first.
read_db $::env(TPF_EXTRACT_ODB)
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(TPF_EXTRACT_SPEF)
