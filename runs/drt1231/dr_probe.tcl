# detailed route of a routed database up to the third iteration, with a DRC
# marker the router cannot clear east of the gcell line x = 224580
read_db $::env(ODB)
set_thread_count 3
set_routing_layers -signal M2-M7 -clock M6-M7
remove_fillers

# probe cell
# A copy of _38040_ without nets lies on it, and _38040_'s nets are routed
# again, so their pins cannot be reached without a short. Nets that keep
# their wires are not checked in the first iteration, hence the reroute.
# The marker stays through the first iterations, so the worker
# (224.58 152.76) (228.57 156.75) of the third iteration, offset -5, is
# routed.
set block [ord::get_db_block]
set victim [$block findInst _38040_]
set probe [odb::dbInst_create $block [$victim getMaster] probe_overlap]
$probe setOrient [$victim getOrient]
$probe setLocation {*}[$victim getLocation]
$probe setPlacementStatus FIRM
foreach iterm [$victim getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    utl::info FLW 2 "wire of [$net getName] destroyed for the probe"
  }
}

# proposed check before the route
if {[info exists ::env(TPF_CLEAR_BOUNDARY)]} {
  source [file join [file dirname [info script]] boundary_nets.tcl]
  set nets [tpf_boundary_pin_nets $block]
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 992 "[llength $nets] wires with an end on a gcell line inside a pin destroyed"
}

detailed_route -droute_end_iter 3 -verbose 1 -output_drc $::env(OUT_DRC)
