# openroad -exit scripts/handoff_lef.tcl, with TPF_ODB (the routed top) and
# TPF_VIEWS set
set root [file dirname [file dirname [file normalize [info script]]]]
set ::env(TPF_ROOT) $root
source $root/flow/common/procs.tcl
read_db $::env(TPF_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
lassign [tpf_die] die_x0 die_y0 die_x1 die_y1
if {$die_x0 != 0 || $die_y0 != 0} {
  utl::error FLW 990 "die does not start at the origin"
}

proc number {dbu} {
  set text [format %.4f [expr {double($dbu) / $::units}]]
  return [string trimright [string trimright $text 0] .]
}

proc rect {box} {
  return "     RECT [join [lmap value $box {number $value}]] ;"
}

# pin edges
# M1 to M6 and their cuts are closed over the top, except a strip along each
# edge that has signal pins, where the top's own shapes are given so that the
# chip can reach the pins.
set strip [tpf_dbu 0.6]
set edges {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          utl::error FLW 991 "supply pin [$bterm getName] has a shape on [[$box getTechLayer] getName]"
        }
        dict lappend supply_pins [$bterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    continue
  }
  set box [$bterm getBBox]
  if {[$box xMin] < $die_x0 + $strip} {
    dict set edges west 1
  } elseif {[$box xMax] > $die_x1 - $strip} {
    dict set edges east 1
  } elseif {[$box yMin] < $die_y0 + $strip} {
    dict set edges south 1
  } elseif {[$box yMax] > $die_y1 - $strip} {
    dict set edges north 1
  } else {
    utl::error FLW 992 "[$bterm getName] is on no edge"
  }
}
if {![info exists supply_pins] || [lsort [dict keys $supply_pins]] ne {VDD VSS}} {
  utl::error FLW 993 "supply pins VDD and VSS on M9 not found"
}
set closed_box [list \
  [expr {[dict exists $edges west] ? $strip : 0}] \
  [expr {[dict exists $edges south] ? $strip : 0}] \
  [expr {$die_x1 - ([dict exists $edges east] ? $strip : 0)}] \
  [expr {$die_y1 - ([dict exists $edges north] ? $strip : 0)}]]
set strips {}
foreach side [dict keys $edges] {
  lappend strips [dict get [list \
    west [list 0 0 $strip $die_y1] \
    east [list [expr {$die_x1 - $strip}] 0 $die_x1 $die_y1] \
    south [list 0 0 $die_x1 $strip] \
    north [list 0 [expr {$die_y1 - $strip}] $die_x1 $die_y1]] $side]
}
set closed_layers {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5 V6}

# M7
# the top's M7 shapes, wires, straps and via metal, go in as drawn, one
# rectangle for each run along a track, so that the reserved tracks between
# them stay open. write_abstract_lef would merge them into blocks that cover
# those tracks.
set m7 [$tech findLayer M7]
set runs {}
proc add_m7 {x0 y0 x1 y1} {
  dict lappend ::runs [list $x0 $x1] [list $y0 $y1]
}
proc add_via {via x y} {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $::m7} {
      add_m7 [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
  }
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          add_via $via {*}[$shape getViaXY]
        } elseif {[$shape getTechLayer] eq $m7} {
          add_m7 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        add_via $via {*}[$box getViaXY]
      } elseif {[$box getTechLayer] eq $m7} {
        add_m7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
set m7_rects {}
dict for {track spans} $runs {
  lassign $track x0 x1
  set y0 ""
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$y0 ne "" && $low <= $y1} {
      set y1 [expr {max($y1, $high)}]
      continue
    }
    if {$y0 ne ""} {
      lappend m7_rects [list $x0 $y0 $x1 $y1]
    }
    lassign $span y0 y1
  }
  lappend m7_rects [list $x0 $y0 $x1 $y1]
}
if {![llength $m7_rects]} {
  utl::error FLW 994 "no M7 shapes found"
}

# every M7 rectangle must leave a minimum-width wire on each reserved track
# its spacing
lassign [tpf_reserved M7] axis origin pitch step
if {$axis ne "X"} {
  utl::error FLW 995 "reserved M7 tracks along $axis, wanted X"
}
set keep_out [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set blocking {}
foreach box $m7_rects {
  lassign $box x0 y0 x1 y1
  set track [expr {$origin + (($x0 - $keep_out - $origin) / $pitch) * $pitch}]
  for {} {$track - $keep_out < $x1} {incr track $pitch} {
    if {$x0 < $track + $keep_out && $x1 > $track - $keep_out} {
      lappend blocking "[number $x0] [number $y0]"
    }
  }
}
if {[llength $blocking]} {
  utl::error FLW 996 "[llength $blocking] M7 rectangles within spacing of a reserved track: [lrange $blocking 0 4]"
}

# M9
# only the supply pins are open, so the chip can join them but route no
# signal over the top.
set pin_boxes [concat {*}[dict values $supply_pins]]
set cuts [list $die_x0 $die_x1]
foreach box $pin_boxes {
  lappend cuts [lindex $box 0] [lindex $box 2]
}
set cuts [lsort -integer -unique $cuts]
set m9_rects {}
foreach x0 [lrange $cuts 0 end-1] x1 [lrange $cuts 1 end] {
  set covered {}
  foreach box $pin_boxes {
    lassign $box a0 b0 a1 b1
    if {$a0 <= $x0 && $a1 >= $x1} {
      lappend covered [list $b0 $b1]
    }
  }
  set y $die_y0
  foreach span [lsort -integer -index 0 $covered] {
    lassign $span b0 b1
    if {$b0 > $y} {
      lappend m9_rects [list $x0 $y $x1 $b0]
    }
    set y [expr {max($y, $b1)}]
  }
  if {$y < $die_y1} {
    lappend m9_rects [list $x0 $y $x1 $die_y1]
  }
}

# abstract
set exact [file join $::env(TPF_VIEWS) tpf_top_exact.lef]
write_abstract_lef $exact
set in [open $exact]
set lines [split [read $in] "\n"]
close $in
file delete $exact

proc clip {box area} {
  lassign $box x0 y0 x1 y1
  lassign $area a0 b0 a1 b1
  set x0 [expr {max($x0, $a0)}]
  set y0 [expr {max($y0, $b0)}]
  set x1 [expr {min($x1, $a1)}]
  set y1 [expr {min($y1, $b1)}]
  if {$x0 >= $x1 || $y0 >= $y1} {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

set head {}
set tail {}
set shapes {}
set part head
set layer ""
foreach line $lines {
  if {$part eq "head" && [regexp {^  OBS} $line]} {
    set part obs
    continue
  }
  if {$part eq "obs" && [regexp {^  END} $line]} {
    set part tail
  }
  if {$part ne "obs"} {
    lappend $part $line
    continue
  }
  if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    continue
  }
  if {[regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    dict lappend shapes $layer [lmap value [list $x0 $y0 $x1 $y1] {tpf_dbu $value}]
    continue
  }
  if {![regexp {^\s*$} $line]} {
    utl::error FLW 997 "unexpected abstract line: $line"
  }
}
if {$part ne "tail"} {
  utl::error FLW 998 "the abstract has no obstructions"
}

set obs {}
set die [list $die_x0 $die_y0 $die_x1 $die_y1]
dict for {name boxes} $shapes {
  if {[regexp {^[MV][0-9]$} $name]} {
    if {$name ni [concat $closed_layers M7 M8 M9 V7 V8]} {
      utl::error FLW 999 "the abstract has shapes on $name"
    }
    continue
  }
  set bounds [lindex $boxes 0]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lassign $bounds a0 b0 a1 b1
    set bounds [list [expr {min($a0, $x0)}] [expr {min($b0, $y0)}] [expr {max($a1, $x1)}] [expr {max($b1, $y1)}]]
  }
  lappend obs "    LAYER $name ;" [rect $bounds]
}
foreach name $closed_layers {
  lappend obs "    LAYER $name ;" [rect $closed_box]
  if {[dict exists $shapes $name]} {
    foreach box [dict get $shapes $name] {
      foreach area $strips {
        set piece [clip $box $area]
        if {[llength $piece]} {
          lappend obs [rect $piece]
        }
      }
    }
  }
}
lappend obs "    LAYER M7 ;"
foreach box [lsort -integer -index 0 [lsort -integer -index 1 $m7_rects]] {
  lappend obs [rect $box]
}
foreach name {V7 M8 V8} {
  lappend obs "    LAYER $name ;" [rect $die]
}
lappend obs "    LAYER M9 ;"
foreach box $m9_rects {
  lappend obs [rect $box]
}

set out [open [file join $::env(TPF_VIEWS) tpf_top.lef] w]
puts $out [join [concat $head [list "  OBS"] $obs $tail] "\n"]
close $out

# M7 shapes and reserved tracks for the chip's own flow
set out [open [file join $::env(TPF_VIEWS) tpf_top_m7.txt] w]
foreach box $m7_rects {
  puts $out [join [lmap value $box {number $value}]]
}
close $out
set out [open [file join $::env(TPF_VIEWS) tpf_top_tracks.txt] w]
puts $out "M7 [number $origin] [number $pitch]"
close $out
utl::info FLW 989 "[llength $m7_rects] M7 rectangles, [llength $m9_rects] M9 gaps, strips on [lsort [dict keys $edges]]"
