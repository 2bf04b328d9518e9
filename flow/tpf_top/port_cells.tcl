source $::env(TPF_ROOT)/flow/common/padding.tcl
source $::env(TPF_ROOT)/flow/tpf_top/port_procs.tcl

# port buffers
# each side port's buffer is placed in the port row beside its pin and sized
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

# free spans of the port and repeater rows, taps taken out
set rows {}
foreach row [$block getRows] {
  if {[string match port_* [$row getName]] || [string match repeater_* [$row getName]]} {
    set box [$row getBBox]
    dict set rows [$row getName] [list $row [$box xMin] [$box yMin] [$box xMax] {}]
  }
}
set spine_x0 0
set spine_x1 $die_x1
foreach slice [tpf_macros tpf_slice] {
  set box [$slice getBBox]
  if {[$box xMin] < ($die_x0 + $die_x1) / 2} {
    set spine_x0 [expr {max($spine_x0, [$box xMax])}]
  } else {
    set spine_x1 [expr {min($spine_x1, [$box xMin])}]
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] >= $spine_x0 && [$box xMax] <= $spine_x1} {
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

# legal place for INST in the row of PREFIX nearest Y with room
proc tpf_place_in_rows {inst prefix y from_west} {
  upvar 1 rows rows
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_distance {}
  dict for {name entry} $rows {
    if {![string match ${prefix}_* $name]} {
      continue
    }
    lassign $entry row x0 y0 x1 taken
    set distance [expr {abs($y0 + [[$row getSite] getHeight] / 2 - $y)}]
    if {$best_distance ne "" && $distance >= $best_distance} {
      continue
    }
    set x [tpf_free_x $entry $width $from_west]
    if {$x ne ""} {
      set best [list $name $x]
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    utl::error FLW 922 "no room in the $prefix rows for [$inst getName]"
  }
  lassign $best name x
  lassign [dict get $rows $name] row x0 y0 x1 taken
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y0
  $inst setPlacementStatus PLACED
  lappend taken [list $x [expr {$x + $width}]]
  dict set rows $name [list $row $x0 $y0 $x1 $taken]
}

set port_buffers {}
set side_ports {}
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
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

  tpf_place_in_rows $buffer port_$side $pin_y [expr {$side eq "west"}]
  set_dont_touch [get_nets [[$bterm getNet] getName]]
  lappend port_buffers $buffer
  lappend side_ports [list $bterm $buffer $side $pin_y]
}
utl::info FLW 923 "[llength $port_buffers] side port buffers placed in the port rows"

# repeaters
# each side port's wire gets one repeater in the column across the middle of
# its channel. An input's port buffer drives the repeater, and an output's
# port buffer is driven by one.
set repeater_master $port_master
set repeaters {}
foreach entry $side_ports {
  lassign $entry bterm buffer side pin_y
  set input [$buffer findITerm A]
  set output [$buffer findITerm Y]
  if {[$bterm getIoType] eq "INPUT"} {
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
  } else {
    set net [$input getNet]
    set loads [get_pins [$buffer getName]/A]
  }
  if {[llength $loads] == 0} {
    continue
  }
  set name tpf_port_repeater_[llength $repeaters]
  set repeater [sta::sta_to_db_inst [insert_buffer -buffer_cell [$repeater_master getName] -net [$net getName] \
    -load_pins $loads -buffer_name $name -net_name ${name}_net]]
  tpf_place_in_rows $repeater repeater_$side $pin_y 1
  lappend repeaters $repeater
}
utl::info FLW 926 "[llength $repeaters] side port repeaters placed in the repeater rows"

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
foreach buffer [concat $port_buffers $repeaters] {
  $group addInst $buffer
}
utl::info FLW 924 "[llength [$block getBlockages]] placement blockages left, [llength $port_buffers] port buffers and [llength $repeaters] repeaters in the port region"
