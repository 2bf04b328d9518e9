# clock trunks first
# Detailed routing takes the trunk nets alone first, with every other net off
# its pins and guides, so that each trunk pin gets its via stack to the trunk
# layers before signal wires take that room. The full run that follows
# starts from these routes.
uplevel #0 [list source $::env(TPF_ROOT)/scripts/rules/clock_layers.tcl]

set block [ord::get_db_block]
set ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend ports [get_full_name $source]
  }
}
lassign [rules_clock_nets $ports] trunk leaf
set trunk_names {}
foreach net $trunk {
  dict set trunk_names [$net getName] 1
}

# every other net off its pins and guides
# A held net's dont_touch is cleared for the pass, since the top's side-port
# nets refuse a disconnect (ODB-0372).
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $trunk_names [$net getName]]} {
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
      [$guide isJumper] [$guide isConnectedToTerm]]
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  set terms [$net getITerms]
  foreach term $terms {
    $term disconnect
  }
  $net clearGuides
  lappend held [list $net $guides $terms $kept]
}

# trunk pass
utl::info FLW 1101 "[llength $trunk] trunk nets routed first, [llength $held] nets held"
set trunk_args {}
append_env_var trunk_args dbProcessNode -db_process_node 1
append_env_var trunk_args OR_SEED -or_seed 1
append_env_var trunk_args OR_K -or_k 1
append_env_var trunk_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var trunk_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_trunk_drc.rpt -verbose 1 {*}$trunk_args

# nets and guides back
foreach entry $held {
  lassign $entry net guides terms kept
  foreach term $terms {
    $term connect $net
  }
  $net setDoNotTouch $kept
  foreach guide $guides {
    lassign $guide layer via_layer box congested jumper to_term
    set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $restored setIsJumper $jumper
    $restored setIsConnectedToTerm $to_term
  }
}
