set rules_paths [odb::dbWirePathItr]
set rules_path [odb::dbWirePath]
set rules_path_shape [odb::dbWirePathShape]

# wire shapes of a routed net as {layer xmin ymin xmax ymax is_via}, via
# metal on each cut's two layers
proc rules_wire_shapes {net} {
  global rules_paths rules_path rules_path_shape
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  $rules_paths begin $wire
  while {[$rules_paths getNextPath $rules_path]} {
    while {[$rules_paths getNextShape $rules_path_shape]} {
      set shape [$rules_path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getType] eq "ROUTING"} {
            lappend shapes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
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

proc rules_at {x y} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "(%.3f, %.3f)" [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

# an empty AREA holds everything
proc rules_in_area {area x0 y0 x1 y1} {
  if {![llength $area]} {
    return 1
  }
  lassign $area a0 b0 a1 b1
  return [expr {$x1 > $a0 && $x0 < $a1 && $y1 > $b0 && $y0 < $b1}]
}

# reserved tracks
# a span from LOW to HIGH across the tracks is on a reserved track when a
# minimum-width wire on that track would be closer to it than the layer's
# minimum spacing. TRACKS is {origin pitch keep_out}.
proc rules_on_reserved {tracks low high} {
  lassign $tracks origin pitch keep_out
  set track [expr {$origin + (($low - $keep_out - $origin) / $pitch) * $pitch}]
  for {} {$track - $keep_out < $high} {incr track $pitch} {
    if {$low < $track + $keep_out && $high > $track - $keep_out} {
      return $track
    }
  }
  return ""
}

proc rules_tracks {layer origin pitch} {
  return [list $origin $pitch [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]]
}

# signal and clock shapes on the layer: {routed_nets shapes offenders}
proc rules_reserved_signal {layer_name axis origin pitch {area {}}} {
  set tracks [rules_tracks [[ord::get_db_tech] findLayer $layer_name] $origin $pitch]
  set offenders {}
  set routed_nets 0
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set shapes [rules_wire_shapes $net]
    if {[llength $shapes]} {
      incr routed_nets
    }
    foreach shape $shapes {
      lassign $shape name x0 y0 x1 y1
      if {$name ne $layer_name || ![rules_in_area $area $x0 $y0 $x1 $y1]} {
        continue
      }
      incr count
      if {$axis eq "Y"} {
        set track [rules_on_reserved $tracks $y0 $y1]
      } else {
        set track [rules_on_reserved $tracks $x0 $x1]
      }
      if {$track ne ""} {
        lappend offenders "[$net getName] [rules_at $x0 $y0]"
      }
    }
  }
  return [list $routed_nets $count $offenders]
}

# supply straps on the layer: {shapes wider_than_strap_max on_reserved}
proc rules_reserved_supply {layer_name axis origin pitch strap_max {area {}}} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set tracks [rules_tracks $layer $origin $pitch]
  set count 0
  set wide {}
  set covering {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {![rules_in_area $area [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          continue
        }
        incr count
        if {$axis eq "Y"} {
          set low [$box yMin]
          set high [$box yMax]
        } else {
          set low [$box xMin]
          set high [$box xMax]
        }
        if {$high - $low > $strap_max} {
          lappend wide "[$net getName] [rules_at [$box xMin] [$box yMin]]"
        }
        if {[rules_on_reserved $tracks $low $high] ne ""} {
          lappend covering "[$net getName] [rules_at [$box xMin] [$box yMin]]"
        }
      }
    }
  }
  return [list $count $wide $covering]
}

# clock trunk layers
# A trunk segment off the trunk layers is pin access when it lies within
# ACCESS_WINDOW of a pin of its net. Returns {missing_ports trunk_nets
# leaf_nets segments off_length offenders}.
proc rules_clock_trunk {ports trunk_layers access_window} {
  set block [ord::get_db_block]
  set missing {}
  foreach name $ports {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend missing $name
    }
  }
  lassign [rules_clock_nets $ports] trunk leaf
  set offenders {}
  set segments 0
  set off_length 0
  foreach net $trunk {
    set pins {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach shape [rules_wire_shapes $net] {
      lassign $shape name x0 y0 x1 y1 is_via
      if {$is_via} {
        continue
      }
      incr segments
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
        lappend offenders "[$net getName] $name [rules_at $x0 $y0]"
      }
    }
  }
  return [list $missing [llength $trunk] [llength $leaf] $segments $off_length $offenders]
}

# placement padding
# A padded cell keeps SITES sites on each side free of other cells and
# inside its row, and two padded cells share no padding site, which is how
# the detailed placer applies the padding. Fill and decap go into the free
# sites after placement and do not count. PADDED is a dict of master names,
# and the result is {padded_cells offenders}.
proc rules_padding {padded sites} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set row_spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }

  set by_row {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    set box [$inst getBBox]
    set pad [expr {[dict exists $padded [[$inst getMaster] getName]] ? $sites * $site_width : 0}]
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
  set offenders {}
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
          lappend offenders "$name (row end)"
        }
      }
      if {$previous ne "" && [lindex $previous 1] > $x0 && ($pad || [lindex $previous 2])} {
        lappend offenders "[lindex $previous 3]/$name [rules_at $x0 $y]"
      }
      if {$previous eq "" || $x1 > [lindex $previous 1]} {
        set previous $cell
      }
    }
  }
  return [list $padded_cells $offenders]
}
