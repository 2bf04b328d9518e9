# clock trunks first
# Detailed routing takes the trunk nets alone first, with every other net
# off its pins and guides, and with the layers below the trunk layers closed
# beyond the pin allowance of the rules report around each trunk pin. Each
# trunk pin then gets its via stack within the allowance before signal wires
# take that room, and two pins side by side are joined on the trunk layers.
# The full run that follows starts from these routes.
uplevel #0 [list source $::env(TPF_ROOT)/scripts/rules/clock_layers.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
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

# open windows around the trunk pins
# A wire below the trunk layers passes the rules report only within the
# allowance of one pin. Each window reaches half way to the nearest other
# trunk pin, at most 0.9 um, since a wire may end on the edge of a closed
# area, and at least 0.3 um from its own pin for the via stack. Windows of
# pins under 0.7 um apart touch.
set units [$block getDbUnitsPerMicron]
set allowance [expr {round(0.9 * $units)}]
set least [expr {round(0.3 * $units)}]
set margin [expr {round(0.1 * $units)}]
set bin [expr {round(3.0 * $units)}]
set boxes {}
set bins {}
foreach net $trunk {
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    dict lappend bins [list [expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]] [llength $boxes]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set windows {}
for {set index 0} {$index < [llength $boxes]} {incr index} {
  lassign [lindex $boxes $index] x0 y0 x1 y1
  set reach $allowance
  foreach column [list [expr {$x0 / $bin - 1}] [expr {$x0 / $bin}] [expr {$x0 / $bin + 1}]] {
    foreach row [list [expr {$y0 / $bin - 1}] [expr {$y0 / $bin}] [expr {$y0 / $bin + 1}]] {
      if {![dict exists $bins [list $column $row]]} {
        continue
      }
      foreach other [dict get $bins [list $column $row]] {
        if {$other == $index} {
          continue
        }
        lassign [lindex $boxes $other] ox0 oy0 ox1 oy1
        set gap [expr {max($ox0 - $x1, $x0 - $ox1, $oy0 - $y1, $y0 - $oy1, 0)}]
        set reach [expr {min($reach, max($least, ($gap - $margin) / 2))}]
      }
    }
  }
  lappend windows [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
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

# the die less the windows, as bands of rectangles
set die [$block getDieArea]
set edges [list [$die yMin] [$die yMax]]
foreach window $windows {
  lappend edges [expr {max([lindex $window 1], [$die yMin])}] [expr {min([lindex $window 3], [$die yMax])}]
}
set edges [lsort -integer -unique $edges]
set windows [lsort -integer -index 1 $windows]
set closed {}
set active {}
set next 0
for {set band 0} {$band < [llength $edges] - 1} {incr band} {
  set bottom [lindex $edges $band]
  set top [lindex $edges $band+1]
  while {$next < [llength $windows] && [lindex $windows $next 1] < $top} {
    lappend active [lindex $windows $next]
    incr next
  }
  set spans {}
  set kept {}
  foreach window $active {
    if {[lindex $window 3] > $bottom} {
      lappend kept $window
      if {[lindex $window 1] < $top} {
        lappend spans [list [lindex $window 0] [lindex $window 2]]
      }
    }
  }
  set active $kept
  set x [$die xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span left right
    if {$left > $x} {
      lappend closed [list $x $bottom [expr {min($left, [$die xMax])}] $top]
    }
    set x [expr {max($x, $right)}]
  }
  if {$x < [$die xMax]} {
    lappend closed [list $x $bottom [$die xMax] $top]
  }
}
set obstructions {}
foreach name $::env(TPF_TRUNK_CLOSED_LAYERS) {
  set layer [$tech findLayer $name]
  foreach box $closed {
    lappend obstructions [odb::dbObstruction_create $block $layer {*}$box]
  }
}
utl::info FLW 1101 "[llength $trunk] trunk nets routed first, [llength $held] nets held, [llength $obstructions] obstructions on $::env(TPF_TRUNK_CLOSED_LAYERS)"

# trunk pass
set trunk_args {}
append_env_var trunk_args dbProcessNode -db_process_node 1
append_env_var trunk_args OR_SEED -or_seed 1
append_env_var trunk_args OR_K -or_k 1
append_env_var trunk_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var trunk_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_trunk_drc.rpt -verbose 1 {*}$trunk_args

# nets and guides back
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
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
