# openroad -exit report.tcl, with the RULES_ settings in the environment
set here [file dirname [file normalize [info script]]]
source $here/padding.tcl
source $here/clock_layers.tcl

set failed 0
set passed 0
proc judge {name ok detail} {
  global failed passed
  if {$ok} {
    incr passed
    puts "pass  $name  $detail"
  } else {
    incr failed
    puts "FAIL  $name  $detail"
  }
}

proc stop {detail} {
  puts "FAIL  rules/settings  $detail"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env(RULES_$name)] && [string trim $::env(RULES_$name)] ne ""} {
    return [string trim $::env(RULES_$name)]
  }
  if {$default eq ""} {
    stop "RULES_$name is not set"
  }
  return $default
}

proc some {items} {
  if {![llength $items]} {
    return ""
  }
  set shown [lrange $items 0 4]
  if {[llength $items] > 5} {
    lappend shown ...
  }
  return "; [join $shown ", "]"
}

# settings
if {[info exists ::env(RULES_ODB)]} {
  if {![file readable $::env(RULES_ODB)]} {
    stop "$::env(RULES_ODB) not found"
  }
  read_db $::env(RULES_ODB)
}
if {[ord::get_db_block] eq "NULL"} {
  stop "no database loaded and RULES_ODB not set"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
proc dbu {um} {
  return [expr {round($um * $::units)}]
}
proc at {x y} {
  return [format "(%.3f, %.3f)" [expr {double($x) / $::units}] [expr {double($y) / $::units}]]
}

set clock_ports [setting CLOCK_PORTS]
set trunk_layers [setting TRUNK_LAYERS]
set access_window [dbu [setting ACCESS_UM 1.0]]
set strap_max [dbu [setting STRAP_UM 0.16]]
set pad_pins [setting PAD_PINS 5]
set pad_sites [setting PAD_SITES 1]
if {[llength [setting RESERVED]] != 3} {
  stop "RULES_RESERVED is '[setting RESERVED]', wanted a layer, a track and a pitch"
}
lassign [setting RESERVED] reserved_layer origin_um pitch_um
set layer [$tech findLayer $reserved_layer]
if {$layer eq "NULL"} {
  stop "no layer $reserved_layer"
}
foreach name $trunk_layers {
  if {[$tech findLayer $name] eq "NULL"} {
    stop "no layer $name"
  }
}
set axis [expr {[$layer getDirection] eq "VERTICAL" ? "X" : "Y"}]
set origin [dbu $origin_um]
set pitch [dbu $pitch_um]
if {$pitch <= 0} {
  stop "reserved track pitch $pitch_um"
}
set area {}
if {[info exists ::env(RULES_AREA)] && [string trim $::env(RULES_AREA)] ne ""} {
  if {[llength $::env(RULES_AREA)] != 4} {
    stop "RULES_AREA is '$::env(RULES_AREA)', wanted x0 y0 x1 y1"
  }
  set area [lmap value $::env(RULES_AREA) {dbu $value}]
}
proc in_area {x0 y0 x1 y1} {
  if {![llength $::area]} {
    return 1
  }
  lassign $::area a0 b0 a1 b1
  return [expr {$x1 > $a0 && $x0 < $a1 && $y1 > $b0 && $y0 < $b1}]
}

# wire shapes of a routed net as {layer xmin ymin xmax ymax is_via}, via
# metal on each cut's two layers
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc wire_shapes {net} {
  global paths path path_shape
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  $paths begin $wire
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
          set box_layer [$box getTechLayer]
          if {[$box_layer getType] eq "ROUTING"} {
            lappend shapes [list [$box_layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] 1]
          }
        }
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 0]
      }
    }
  }
  return $shapes
}

# clock trees
lassign [rules_clock_nets $clock_ports] trunk_nets leaf_nets
set missing_ports {}
foreach name $clock_ports {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend missing_ports $name
  }
}
set trunk {}
foreach net $trunk_nets {
  dict set trunk $net {}
}

# reserved tracks
# a shape is on a reserved track when a minimum-width wire on that track
# would be closer to it than the layer's minimum spacing.
set keep_out [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
proc on_reserved {low high} {
  global origin pitch keep_out
  set track [expr {$origin + (($low - $keep_out - $origin) / $pitch) * $pitch}]
  for {} {$track - $keep_out < $high} {incr track $pitch} {
    if {$low < $track + $keep_out && $high > $track - $keep_out} {
      return $track
    }
  }
  return ""
}

set signal_offenders {}
set routed_nets 0
set signal_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set shapes [wire_shapes $net]
  if {[llength $shapes]} {
    incr routed_nets
  }
  if {[dict exists $trunk $net]} {
    dict set trunk $net $shapes
  }
  foreach shape $shapes {
    lassign $shape name x0 y0 x1 y1
    if {$name ne $reserved_layer || ![in_area $x0 $y0 $x1 $y1]} {
      continue
    }
    incr signal_shapes
    if {$axis eq "Y"} {
      set track [on_reserved $y0 $y1]
    } else {
      set track [on_reserved $x0 $x1]
    }
    if {$track ne ""} {
      lappend signal_offenders "[$net getName] [at $x0 $y0]"
    }
  }
}
judge rules/reserved_signal [expr {$routed_nets > 0 && [llength $signal_offenders] == 0}] \
  "[llength $signal_offenders] of $signal_shapes signal shapes on $reserved_layer within spacing of a reserved track, $routed_nets routed nets[some $signal_offenders]"

set supply_shapes 0
set wide {}
set covering {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      if {![in_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        continue
      }
      incr supply_shapes
      if {$axis eq "Y"} {
        set low [$box yMin]
        set high [$box yMax]
      } else {
        set low [$box xMin]
        set high [$box xMax]
      }
      if {$high - $low > $strap_max} {
        lappend wide "[$net getName] [at [$box xMin] [$box yMin]]"
      }
      if {[on_reserved $low $high] ne ""} {
        lappend covering "[$net getName] [at [$box xMin] [$box yMin]]"
      }
    }
  }
}
judge rules/reserved_supply [expr {$supply_shapes > 0 && [llength $wide] == 0 && [llength $covering] == 0}] \
  [format "%d supply shapes on %s, %d wider than %.3f um, %d within spacing of a reserved track%s" \
    $supply_shapes $reserved_layer [llength $wide] [expr {double($strap_max) / $units}] [llength $covering] [some [concat $wide $covering]]]

# clock trunk layers
set trunk_offenders {}
set trunk_segments 0
set off_length 0
dict for {net shapes} $trunk {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach shape $shapes {
    lassign $shape name x0 y0 x1 y1 is_via
    if {$is_via} {
      continue
    }
    incr trunk_segments
    if {$name in $trunk_layers} {
      continue
    }
    set access 0
    foreach pin $pins {
      lassign $pin px0 py0 px1 py1
      if {$x0 >= $px0 - $access_window && $x1 <= $px1 + $access_window &&
          $y0 >= $py0 - $access_window && $y1 <= $py1 + $access_window} {
        set access 1
        break
      }
    }
    if {!$access} {
      set off_length [expr {$off_length + max($x1 - $x0, $y1 - $y0)}]
      lappend trunk_offenders "[$net getName] $name [at $x0 $y0]"
    }
  }
}
judge rules/clock_trunk [expr {[llength $missing_ports] == 0 && [dict size $trunk] > 0 && $trunk_segments > 0 && [llength $trunk_offenders] == 0}] \
  [format "%d of %d segments of %d trunk nets (%d leaf nets) off %s, %.1f um long, pin access within %.1f um left aside%s" \
    [llength $trunk_offenders] $trunk_segments [dict size $trunk] [llength $leaf_nets] [join $trunk_layers -] \
    [expr {double($off_length) / $units}] [expr {double($access_window) / $units}] [some [concat $missing_ports $trunk_offenders]]]

# placement padding
# a padded cell keeps its padding sites free of other cells and inside its
# row, and two padded cells share no padding site, which is how the
# detailed placer applies the padding. Fill and decap go into the free
# sites after placement and do not count.
set padded {}
foreach name [rules_padded_masters $pad_pins] {
  dict set padded $name 1
}
set rows [$block getRows]
if {![llength $rows]} {
  judge rules/padding 0 "the database has no rows"
} else {
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set row_spans {}
  foreach row $rows {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set by_row {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    set box [$inst getBBox]
    set pad [expr {[dict exists $padded [[$inst getMaster] getName]] ? $pad_sites * $site_width : 0}]
    set entry [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}] $pad [$inst getName]]
    if {[$box yMax] - [$box yMin] <= $row_height} {
      dict lappend by_row [$box yMin] $entry
      continue
    }
    foreach y [dict keys $row_spans] {
      if {$y >= [$box yMin] && $y < [$box yMax]} {
        dict lappend by_row $y $entry
      }
    }
  }
  set padded_cells 0
  set padding_offenders {}
  dict for {y row} $by_row {
    set previous {}
    foreach cell [lsort -integer -index 0 $row] {
      lassign $cell x0 x1 pad name
      if {$pad} {
        incr padded_cells
        set inside 0
        foreach span [dict get $row_spans $y] {
          if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
            set inside 1
          }
        }
        if {!$inside} {
          lappend padding_offenders "$name (row end)"
        }
      }
      if {$previous ne "" && [lindex $previous 1] > $x0 && ($pad || [lindex $previous 2])} {
        lappend padding_offenders "[lindex $previous 3]/$name [at $x0 $y]"
      }
      if {$previous eq "" || $x1 > [lindex $previous 1]} {
        set previous $cell
      }
    }
  }
  judge rules/padding [expr {$padded_cells > 0 && [llength $padding_offenders] == 0}] \
    "[llength $padding_offenders] padding violations, $padded_cells padded cells of [dict size $padded] masters with $pad_pins or more signal pins[some $padding_offenders]"
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
