source $::env(TPF_ROOT)/flow/common/padding.tcl

# port buffers
# each side port's buffer is fixed in the port row beside its pin and sized
# to drive the wire to the spine. The port net keeps its one wire from the
# pin to the buffer. The rows' blockages then give way to an exclusive
# region of the port buffers, since the placer's row check fails every
# fixed cell under a blockage. The buffers stay placed, not fixed, so that a
# buffer that repair resizes is legalized again inside the region. A
# dont_touch buffer would stop repair from buffering the net that drives an
# output's buffer (RSZ-3006).
set block [ord::get_db_block]
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
lassign [tpf_die] die_x0 die_y0 die_x1 die_y1

# free spans of the port rows, taps taken out
set rows {}
foreach row [$block getRows] {
  if {[string match port_* [$row getName]]} {
    set box [$row getBBox]
    dict set rows [$row getName] [list $row [$box xMin] [$box yMin] [$box xMax] {}]
  }
}
set west_end 0
set east_start $die_x1
dict for {name entry} $rows {
  lassign $entry row x0 y0 x1
  if {[string match port_west_* $name]} {
    set west_end [expr {max($west_end, $x1)}]
  } else {
    set east_start [expr {min($east_start, $x0)}]
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] >= $west_end && [$box xMax] <= $east_start} {
    continue
  }
  dict for {name entry} $rows {
    lassign $entry row x0 y0 x1 taken
    if {[$box yMin] == $y0 && [$box xMin] < $x1 && [$box xMax] > $x0} {
      lappend taken [list [$box xMin] [$box xMax]]
      dict set rows $name [list $row $x0 $y0 $x1 $taken]
    }
  }
}

proc tpf_port_buffer_of {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return NULL
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return NULL
  }
  return $inst
}

# first free x of WIDTH in the row's span, from the pin's end
proc tpf_free_x {entry width from_west} {
  lassign $entry row x0 y0 x1 taken
  set site [[$row getSite] getWidth]
  if {$from_west} {
    set x $x0
    while {$x + $width <= $x1} {
      set clear 1
      foreach span $taken {
        lassign $span a b
        if {$x < $b && $x + $width > $a} {
          set clear 0
          set x [expr {$x0 + (($b - $x0 + $site - 1) / $site) * $site}]
          break
        }
      }
      if {$clear} {
        return $x
      }
    }
  } else {
    set x [expr {$x0 + (($x1 - $width - $x0) / $site) * $site}]
    while {$x >= $x0} {
      set clear 1
      foreach span $taken {
        lassign $span a b
        if {$x < $b && $x + $width > $a} {
          set clear 0
          set x [expr {$x0 + (($a - $width - $x0) / $site) * $site}]
          break
        }
      }
      if {$clear} {
        return $x
      }
    }
  }
  return {}
}

set port_buffers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [$bterm getBBox]
  if {[$pin xMin] == $die_x0} {
    set side west
  } elseif {[$pin xMax] == $die_x1} {
    set side east
  } else {
    continue
  }
  if {[$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0} {
    continue
  }
  # constant outputs come straight from a tie cell
  set first [[lindex [[$bterm getNet] getITerms] 0] getInst]
  if {[string match TIE* [[$first getMaster] getName]]} {
    continue
  }
  set buffer [tpf_port_buffer_of $bterm]
  if {$buffer eq "NULL"} {
    utl::error FLW 919 "side port [$bterm getName] has no buffer of its own"
  }
  $buffer swapMaster $port_master
  set width [$port_master getWidth]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

  # nearest port row of the side with room
  set best {}
  set best_distance {}
  dict for {name entry} $rows {
    if {![string match port_${side}_* $name]} {
      continue
    }
    lassign $entry row x0 y0 x1 taken
    set distance [expr {abs($y0 + [[$row getSite] getHeight] / 2 - $pin_y)}]
    if {$best_distance ne "" && $distance >= $best_distance} {
      continue
    }
    set x [tpf_free_x $entry $width [expr {$side eq "west"}]]
    if {$x ne ""} {
      set best [list $name $x]
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    utl::error FLW 922 "no room in the $side port rows for [$buffer getName]"
  }
  lassign $best name x
  lassign [dict get $rows $name] row x0 y0 x1 taken
  $buffer setOrient [$row getOrient]
  $buffer setLocation $x $y0
  $buffer setPlacementStatus PLACED
  lappend taken [list $x [expr {$x + $width}]]
  dict set rows $name [list $row $x0 $y0 $x1 $taken]
  set_dont_touch [get_nets [[$bterm getNet] getName]]
  lappend port_buffers $buffer
}
utl::info FLW 923 "[llength $port_buffers] side port buffers placed in the port rows"

# port region
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  dict for {name entry} $rows {
    lassign $entry row x0 y0 x1
    if {[$box xMin] == $x0 && [$box yMin] == $y0 && [$box xMax] == $x1} {
      odb::dbBlockage_destroy $blockage
      break
    }
  }
}
set region [odb::dbRegion_create $block port_rows]
$region setRegionType EXCLUSIVE
dict for {name entry} $rows {
  lassign $entry row
  set box [$row getBBox]
  odb::dbBox_create $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set group [odb::dbGroup_create $region port_buffers]
foreach buffer $port_buffers {
  $group addInst $buffer
}
utl::info FLW 924 "[llength [$block getBlockages]] placement blockages left, [llength $port_buffers] port buffers in the port region"
