proc tpf_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc tpf_dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc tpf_macros {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $master_pattern [$master getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

proc tpf_core {} {
  set box [[ord::get_db_block] getCoreArea]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc tpf_die {} {
  set box [[ord::get_db_block] getDieArea]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# every EVERY-th track of the layer's preferred direction is kept for the
# level above, so the grid is rebuilt without it, from ORIGIN (um) where one
# is given. The reserved phase is kept in a block property for the later
# checks and the power grid.
proc tpf_reserve_tracks {layer_name every {origin_um {}}} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set axis [expr {$vertical ? "X" : "Y"}]
  set other [expr {$vertical ? "Y" : "X"}]
  lassign [$grid getGridPattern$axis 0] origin count step
  if {$origin_um ne ""} {
    set origin [tpf_dbu $origin_um]
  }
  set kept [$grid getGridPattern$other 0]
  odb::dbTrackGrid_destroy $grid

  set grid [odb::dbTrackGrid_create $block $layer]
  $grid addGridPattern$other {*}$kept
  for {set phase 1} {$phase < $every} {incr phase} {
    set first [expr {$origin + $phase * $step}]
    set number [expr {($count - $phase + $every - 1) / $every}]
    $grid addGridPattern$axis $first $number [expr {$every * $step}]
  }
  odb::dbStringProperty_create $block tpf_reserved_$layer_name \
    [list $axis $origin [expr {$every * $step}] $step]
  utl::info FLW 901 "$layer_name: every $every. track from [tpf_um $origin] um kept free"
}

proc tpf_move_tracks {layer_name origin_um} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set x [$grid getGridPatternX 0]
  set y [$grid getGridPatternY 0]
  odb::dbTrackGrid_destroy $grid
  set grid [odb::dbTrackGrid_create $block $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    lset x 0 [tpf_dbu $origin_um]
  } else {
    lset y 0 [tpf_dbu $origin_um]
  }
  $grid addGridPatternX {*}$x
  $grid addGridPatternY {*}$y
}

# {axis origin pitch track_step} of a reserved layer, in database units
proc tpf_reserved {layer_name} {
  set property [odb::dbStringProperty_find [ord::get_db_block] tpf_reserved_$layer_name]
  if {$property eq "NULL"} {
    utl::error FLW 902 "no reserved tracks recorded for $layer_name"
  }
  return [$property getValue]
}

# masters of core cells with at least MIN_PINS signal pins, from the LEFs
# as loaded.
proc tpf_padded_masters {min_pins} {
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isCore]} {
        continue
      }
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
          incr signals
        }
      }
      if {$signals >= $min_pins} {
        lappend found [$master getName]
      }
    }
  }
  return $found
}

# place PINS in order along one edge of the die, on tracks of LAYER between
# FROM and TO (um), evenly spread.
proc tpf_place_edge_pins {pins side layer_name from to} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set axis [expr {$side in {left right} ? "Y" : "X"}]
  lassign [$grid getGridPattern$axis 0] origin count step
  set low [tpf_dbu [expr {min($from, $to)}]]
  set high [tpf_dbu [expr {max($from, $to)}]]
  set first [expr {$origin + (($low - $origin + $step - 1) / $step) * $step}]
  set tracks [expr {($high - $first) / $step + 1}]
  set stride [expr {$tracks / max(1, [llength $pins])}]
  if {$stride < 2} {
    utl::error FLW 903 "[llength $pins] pins do not fit on $tracks $layer_name tracks"
  }
  if {$from > $to} {
    set first [expr {$first + ($tracks - 1) * $step}]
    set step [expr {-$step}]
  }

  lassign [tpf_die] x0 y0 x1 y1
  set depth 0.084
  set width [tpf_um [$layer getWidth]]
  set index 0
  foreach name $pins {
    set along [tpf_um [expr {$first + $index * $stride * $step}]]
    switch $side {
      right { set location [list [expr {[tpf_um $x1] - $depth / 2}] $along]; set size [list $depth $width] }
      left { set location [list [expr {[tpf_um $x0] + $depth / 2}] $along]; set size [list $depth $width] }
      top { set location [list $along [expr {[tpf_um $y1] - $depth / 2}]]; set size [list $width $depth] }
      bottom { set location [list $along [expr {[tpf_um $y0] + $depth / 2}]]; set size [list $width $depth] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
    incr index
  }
}

# port names of the block matching each pattern in turn, bits in order
proc tpf_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [$bterm getSigType] ni {POWER GROUND} && $name ni $names} {
        lappend matched $name
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# pdngen offset (um, from the core edge to the centre of the first strap)
# that puts straps of WIDTH midway between reserved tracks of the layer
proc tpf_strap_offset {layer_name width} {
  lassign [tpf_reserved $layer_name] axis origin pitch step
  lassign [tpf_core] core_x0 core_y0 core_x1 core_y1
  set core_low [expr {$axis eq "Y" ? $core_y0 : $core_x0}]
  set centre [expr {$origin + $pitch / 2}]
  while {$centre - [tpf_dbu [expr {$width / 2}]] < $core_low} {
    incr centre $pitch
  }
  return [tpf_um [expr {$centre - $core_low}]]
}
