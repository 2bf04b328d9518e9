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
# area, and at least 0.3 um from its own pin for the via stack.
set units [$block getDbUnitsPerMicron]
set allowance [expr {round(0.9 * $units)}]
set least [expr {round(0.3 * $units)}]
set margin [expr {round(0.1 * $units)}]
set bin [expr {round(3.0 * $units)}]
set boxes {}
set owners {}
set bins {}
foreach net $trunk {
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    dict lappend bins [list [expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]] [llength $boxes]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend owners [$net getName]
  }
}
proc tpf_near {bins bin box} {
  lassign $box x0 y0
  set near {}
  foreach column [list [expr {$x0 / $bin - 1}] [expr {$x0 / $bin}] [expr {$x0 / $bin + 1}]] {
    foreach row [list [expr {$y0 / $bin - 1}] [expr {$y0 / $bin}] [expr {$y0 / $bin + 1}]] {
      if {[dict exists $bins [list $column $row]]} {
        lappend near {*}[dict get $bins [list $column $row]]
      }
    }
  }
  return $near
}
set windows {}
for {set index 0} {$index < [llength $boxes]} {incr index} {
  lassign [lindex $boxes $index] x0 y0 x1 y1
  set reach $allowance
  foreach other [tpf_near $bins $bin [lindex $boxes $index]] {
    if {$other == $index} {
      continue
    }
    lassign [lindex $boxes $other] ox0 oy0 ox1 oy1
    set gap [expr {max($ox0 - $x1, $x0 - $ox1, $oy0 - $y1, $y0 - $oy1, 0)}]
    set reach [expr {min($reach, max($least, ($gap - $margin) / 2))}]
  }
  lappend windows [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
}

# batches
# The closed layers bar every net alike, so a net could join two of its pins
# below the trunk layers through another net's window that touches both of
# theirs, as the output pin of a buffer between two pins of the buffer's
# input net. Such a pair of nets goes to different batches, each routed with
# the windows of its own and the earlier batches open.
set conflicts {}
for {set index 0} {$index < [llength $windows]} {incr index} {
  lassign [lindex $windows $index] x0 y0 x1 y1
  set owner [lindex $owners $index]
  set touched {}
  foreach other [tpf_near $bins $bin [lindex $boxes $index]] {
    lassign [lindex $windows $other] ox0 oy0 ox1 oy1
    set other_owner [lindex $owners $other]
    if {$owner ne $other_owner && $ox0 < $x1 && $x0 < $ox1 && $oy0 < $y1 && $y0 < $oy1} {
      dict lappend touched $other_owner $other
    }
  }
  dict for {other_owner pins} $touched {
    if {[llength $pins] > 1} {
      dict lappend conflicts $owner $other_owner
      dict lappend conflicts $other_owner $owner
    }
  }
}
set batch_of {}
foreach name [lsort [dict keys $trunk_names]] {
  set taken {}
  if {[dict exists $conflicts $name]} {
    foreach other [dict get $conflicts $name] {
      if {[dict exists $batch_of $other]} {
        lappend taken [dict get $batch_of $other]
      }
    }
  }
  set batch 0
  while {$batch in $taken} {
    incr batch
  }
  dict set batch_of $name $batch
}
set batches [expr {[tcl::mathfunc::max {*}[dict values $batch_of]] + 1}]

# every other net off its pins and guides
proc tpf_hold_net {net} {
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
  return [list $net $guides $terms $kept]
}
proc tpf_release_net {entry} {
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
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $trunk_names [$net getName]]} {
    lappend held [tpf_hold_net $net]
  }
}
utl::info FLW 1101 "[llength $trunk] trunk nets routed first in $batches batches, [llength $held] nets held"

set trunk_args {}
append_env_var trunk_args dbProcessNode -db_process_node 1
append_env_var trunk_args OR_SEED -or_seed 1
append_env_var trunk_args OR_K -or_k 1
append_env_var trunk_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var trunk_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
set die [$block getDieArea]
for {set batch 0} {$batch < $batches} {incr batch} {
  set waiting {}
  foreach net $trunk {
    if {[dict get $batch_of [$net getName]] > $batch} {
      lappend waiting [tpf_hold_net $net]
    }
  }

  # the die less the open windows, as bands of rectangles
  set open {}
  for {set index 0} {$index < [llength $windows]} {incr index} {
    if {[dict get $batch_of [lindex $owners $index]] <= $batch} {
      lappend open [lindex $windows $index]
    }
  }
  set edges [list [$die yMin] [$die yMax]]
  foreach window $open {
    lappend edges [expr {max([lindex $window 1], [$die yMin])}] [expr {min([lindex $window 3], [$die yMax])}]
  }
  set edges [lsort -integer -unique $edges]
  set open [lsort -integer -index 1 $open]
  set closed {}
  set active {}
  set next 0
  for {set band 0} {$band < [llength $edges] - 1} {incr band} {
    set bottom [lindex $edges $band]
    set top [lindex $edges $band+1]
    while {$next < [llength $open] && [lindex $open $next 1] < $top} {
      lappend active [lindex $open $next]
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
  utl::info FLW 1102 "batch $batch: [expr {[llength $trunk] - [llength $waiting]}] trunk nets routed, [llength $obstructions] obstructions on $::env(TPF_TRUNK_CLOSED_LAYERS)"
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_trunk_${batch}_drc.rpt -verbose 1 {*}$trunk_args

  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  foreach entry $waiting {
    tpf_release_net $entry
  }
}
foreach entry $held {
  tpf_release_net $entry
}
