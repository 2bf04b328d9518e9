# abstract of the slice for the top
# M1 to M5 are closed over the whole slice except a strip along the pin edge,
# where the slice's own shapes are given exactly so that the top can reach
# the pins. M6 is given as the slice's own wire and via shapes, so the top can
# cross the slice on the reserved M6 tracks, which the slice leaves free.
# write_abstract_lef merges M6 into blocks that cover those tracks, so the M6
# shapes are read from the routed wires instead. Implant layers are given as
# one box each.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [tpf_um [$die xMax]]
set die_y1 [tpf_um [$die yMax]]

set pin_x0 $die_x1
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[tpf_um [$box xMax]] < $die_x1 - 0.5} {
    utl::error FLW 980 "[$bterm getName] is not on the east edge"
  }
  set pin_x0 [expr {min($pin_x0, [tpf_um [$box xMin]])}]
}
set strip_x [expr {$pin_x0 - 0.6}]
set closed {M1 M2 M3 M4 M5 V1 V2 V3 V4 V5}

# M6 wire and via shapes of the signal nets, merged along each row
set m6 [[ord::get_db_tech] findLayer M6]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set rows {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $m6} {
            dict lappend rows [list [expr {$y + [$box yMin]}] [expr {$y + [$box yMax]}]] \
              [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
          }
        }
      } elseif {[$shape getTechLayer] eq $m6} {
        dict lappend rows [list [$shape yMin] [$shape yMax]] [list [$shape xMin] [$shape xMax]]
      }
    }
  }
}
set m6_rects {}
dict for {row spans} $rows {
  lassign $row y0 y1
  set x0 ""
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span a b
    if {$x0 ne "" && $a <= $x1} {
      set x1 [expr {max($x1, $b)}]
      continue
    }
    if {$x0 ne ""} {
      lappend m6_rects [list $x0 $y0 $x1 $y1]
    }
    lassign $span x0 x1
  }
  lappend m6_rects [list $x0 $y0 $x1 $y1]
}
if {[llength [dict keys $rows]] > 0 && [llength $m6_rects] == 0} {
  utl::error FLW 983 "M6 shapes found but none written"
}
utl::info FLW 984 "[llength $m6_rects] M6 obstruction rectangles"

set exact [file join $::env(TPF_VIEWS) tpf_slice_exact.lef]
write_abstract_lef $exact
set in [open $exact]
set lines [split [read $in] "\n"]
close $in

set lef {}
set in_obs 0
set layer ""
set implants {}
foreach line $lines {
  if {[regexp {^  OBS} $line]} {
    set in_obs 1
    lappend lef $line
    foreach name {M1 M2 M3 M4 M5} {
      lappend lef "    LAYER $name ;"
      lappend lef [format "     RECT 0 0 %.3f %.3f ;" $strip_x $die_y1]
    }
    continue
  }
  if {$in_obs && [regexp {^  END} $line]} {
    set in_obs 0
    lappend lef M6
    dict for {name box} $implants {
      lappend lef "    LAYER $name ;"
      lappend lef [format "     RECT %.3f %.3f %.3f %.3f ;" {*}$box]
    }
  }
  if {$in_obs && [regexp {^\s+LAYER (\S+)} $line -> layer]} {
    if {![regexp {^[MV][0-9]} $layer] || $layer eq "M6"} {
      continue
    }
    lappend lef $line
    continue
  }
  if {$in_obs && ![regexp {^[MV][0-9]} $layer] && $layer ne ""} {
    if {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> x0 y0 x1 y1]} {
      if {[dict exists $implants $layer]} {
        lassign [dict get $implants $layer] a0 b0 a1 b1
        dict set implants $layer [list [expr {min($a0, $x0)}] [expr {min($b0, $y0)}] [expr {max($a1, $x1)}] [expr {max($b1, $y1)}]]
      } else {
        dict set implants $layer [list $x0 $y0 $x1 $y1]
      }
      continue
    }
    if {![regexp {^\s*$} $line]} {
      utl::error FLW 982 "unexpected abstract line: $line"
    }
  }
  if {$in_obs && $layer eq "M6"} {
    continue
  }
  if {$in_obs && $layer in $closed} {
    if {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> x0 y0 x1 y1]} {
      if {$x1 > $strip_x} {
        lappend lef [format "     RECT %.3f %s %s %s ;" [expr {max($x0, $strip_x)}] $y0 $x1 $y1]
      }
      continue
    }
    if {![regexp {^\s*$} $line]} {
      utl::error FLW 981 "unexpected abstract line: $line"
    }
  }
  lappend lef $line
}
file delete $exact

# views
# tpf_slice.lef is the abstract for integration. The top's own flow reads
# tpf_slice_flow.lef, which has no M6 obstruction, and places the shapes of
# tpf_slice_m6.txt as routing blockages, since the global router widens every
# obstruction of a block by the layer's widest spacing (0.072 um) and so
# closes each reserved track beside a slice wire.
set m6_lef [list "    LAYER M6 ;"]
set m6_text {}
foreach rect $m6_rects {
  set rect [lmap value $rect {tpf_um $value}]
  lappend m6_lef [format "     RECT %.3f %.3f %.3f %.3f ;" {*}$rect]
  lappend m6_text [format "%.3f %.3f %.3f %.3f" {*}$rect]
}
if {[llength $m6_rects] == 0} {
  set m6_lef {}
}
foreach {name section} [list tpf_slice.lef $m6_lef tpf_slice_flow.lef {}] {
  set out [open [file join $::env(TPF_VIEWS) $name] w]
  foreach line $lef {
    if {$line eq "M6"} {
      foreach m6_line $section {
        puts $out $m6_line
      }
    } else {
      puts $out $line
    }
  }
  close $out
}
set out [open [file join $::env(TPF_VIEWS) tpf_slice_m6.txt] w]
puts -nonewline $out [join $m6_text "\n"]
if {[llength $m6_text]} {
  puts $out ""
}
close $out
