read_db $::env(ODB)
source [file join [file dirname [info script]] boundary_nets.tcl]
set nets [tpf_boundary_pin_nets [ord::get_db_block]]
puts "[llength $nets] nets: [lmap net $nets {$net getName}]"
