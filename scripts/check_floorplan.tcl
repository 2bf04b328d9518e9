# openroad -exit scripts/check_floorplan.tcl, with TPF_LEVEL and TPF_ODB set
set level $::env(TPF_LEVEL)
set ::env(TPF_ROOT) [file dirname [file dirname [file normalize [info script]]]]
source $::env(TPF_ROOT)/flow/common/procs.tcl
source $::env(TPF_ROOT)/scripts/rules/judge.tcl
read_db $::env(TPF_ODB)
set block [ord::get_db_block]

# flow settings
set settings {}
set config [open $::env(TPF_ROOT)/flow/$level/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*[:?]?=\s*(.*)$} $line -> key value]} {
    dict set settings $key [string trim $value]
  }
}
close $config

# targets by level
# the slice's 56% holds for the routed core, with the clock tree and hold
# buffers in (check_routed.tcl). They add about 5% to the placed area
# (doc/plan.rst), so the placed core is held at 53.3%.
if {$level eq "tpf_slice"} {
  set target_utilization 53.3
  set top_layer M6
  set reserved_layer M6
  set supply_pin_layer M6
  # pattern, edge, layer and the share of the edge's height that may hold it
  set pin_rules {* right M4 {0.0 0.5}}
  set orientations {}
  set chains {scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3]}
  set macro_pattern fakeram_256x64
  set macro_count 8
  set channel_min 10.0
} else {
  set target_utilization {}
  set top_layer M7
  set reserved_layer M7
  set supply_pin_layer M9
  set pin_rules {prj_* left M4 {0.0 1.0} fab_* right M4 {0.0 1.0} * bottom M5 {0.0 0.0}}
  set orientations {u_slice_nw R0 u_slice_ne MY u_slice_sw MX u_slice_se R180}
  # the first reserved M6 track of the slice, as its floorplan sets it
  set slice_reserved_origin 0.012
  set chains {}
  for {set chain 16} {$chain <= 20} {incr chain} {
    lappend chains scan_in\[$chain\] scan_out\[$chain\]
  }
  set macro_pattern fakeram7_2048x39
  set macro_count 2
  set channel_min 15.0
}
lassign [tpf_die] die_x0 die_y0 die_x1 die_y1
lassign [tpf_core] core_x0 core_y0 core_x1 core_y1

# routing layers
judge settings/max_routing_layer [expr {[dict get $settings MAX_ROUTING_LAYER] eq $top_layer}] \
  "MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER], wanted $top_layer"
set limits_file [open $::env(TPF_ROOT)/signoff/$level.limits.toml]
set limits [read $limits_file]
close $limits_file
judge settings/signoff_top_layer [regexp "top_layer = \"$top_layer\"" $limits] "signoff routing.top_layer is $top_layer"

set layer [[ord::get_db_tech] findLayer $reserved_layer]
set grid [$block findTrackGrid $layer]
lassign [tpf_reserved $reserved_layer] axis origin pitch step
set on_reserved 0
for {set index 0} {$index < [$grid getNumGridPatterns$axis]} {incr index} {
  lassign [$grid getGridPattern$axis $index] first count spacing
  if {($first - $origin) % $pitch == 0} {
    incr on_reserved
  }
}
judge tracks/reserved [expr {$on_reserved == 0 && $pitch == 4 * $step}] \
  "$reserved_layer routing tracks leave every fourth track ([tpf_um $pitch] um apart) free"

set wide 0
set covering 0
set shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      incr shapes
      set low [expr {$axis eq "Y" ? [$box yMin] : [$box xMin]}]
      set high [expr {$axis eq "Y" ? [$box yMax] : [$box xMax]}]
      if {$high - $low > [tpf_dbu 0.16]} {
        incr wide
      }
      set half_wire [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
      set track [expr {$origin + (($low - $origin) / $pitch) * $pitch}]
      foreach centre [list $track [expr {$track + $pitch}]] {
        if {$low < $centre + $half_wire && $high > $centre - $half_wire} {
          incr covering
        }
      }
    }
  }
}
judge supply/strap_width [expr {$shapes > 0 && $wide == 0}] "$shapes supply shapes on $reserved_layer, $wide wider than 0.16 um"
judge supply/reserved_tracks [expr {$covering == 0}] "$covering supply shapes within spacing of a reserved track"

set high_pins {}
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_pin_layer : $top_layer}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $limit] getRoutingLevel]} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
judge pins/layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] port shapes above $top_layer (signal) or $supply_pin_layer (supply)"

# pin sides
set misplaced {}
set signal_pins 0
set supply_pins 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set layer_name [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      incr supply_pins
      if {$layer_name ne $supply_pin_layer} {
        lappend misplaced [$bterm getName]:$layer_name
      }
      continue
    }
    incr signal_pins
    foreach {pattern edge layer window} $pin_rules {
      if {[string match $pattern [$bterm getName]]} {
        break
      }
    }
    set share [expr {double([$box yMin] - $die_y0) / ($die_y1 - $die_y0)}]
    switch $edge {
      right { set on_edge [expr {[$box xMax] == $die_x1}] }
      left { set on_edge [expr {[$box xMin] == $die_x0}] }
      bottom { set on_edge [expr {[$box yMin] == $die_y0}] }
      top { set on_edge [expr {[$box yMax] == $die_y1}] }
    }
    if {!$on_edge || $layer_name ne $layer || $share < [lindex $window 0] || $share > [lindex $window 1]} {
      lappend misplaced [$bterm getName]
    }
  }
}
judge pins/sides [expr {[llength $misplaced] == 0}] \
  "$signal_pins signal pins by the rules {$pin_rules}, $supply_pins supply pins on $supply_pin_layer; misplaced: [lrange $misplaced 0 4]"

# slice orientation and track alignment
if {[llength $orientations]} {
  set m4 [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  set m6 [$block findTrackGrid [[ord::get_db_tech] findLayer M6]]
  lassign [$m4 getGridPatternY 0] m4_origin m4_count m4_step
  lassign [$m6 getGridPatternY 0] m6_origin m6_count m6_step
  foreach {name orient} $orientations {
    set slice [$block findInst $name]
    set box [$slice getBBox]
    set off_track 0
    foreach iterm [$slice getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin_box [$iterm getBBox]
      set middle [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      if {($middle - $m4_origin) % $m4_step} {
        incr off_track
      }
    }
    set local [tpf_dbu $slice_reserved_origin]
    set reserved [expr {$orient in {R0 MY} ? [$box yMin] + $local : [$box yMax] - $local}]
    set reserved_ok [expr {($reserved - $m6_origin) % $m6_step == 0}]
    judge slices/$name [expr {[$slice getOrient] eq $orient && $off_track == 0 && $reserved_ok}] \
      "[$slice getOrient] (wanted $orient), $off_track pins off the M4 tracks, reserved M6 tracks [expr {$reserved_ok ? "on" : "off"}] the M6 tracks"
  }
}

# macros: orientation and keep-outs
set macros [tpf_macros $macro_pattern]
judge macros/count [expr {[llength $macros] == $macro_count}] "[llength $macros] $macro_pattern"
set all_macros [tpf_macros *]
foreach macro $macros {
  set box [$macro getBBox]
  set orient [$macro getOrient]
  set faces_east [expr {$orient in {MY R180 MYR90}}]
  if {$faces_east} {
    set free [expr {$die_x1 - [$box xMax]}]
    set edge [$box xMax]
  } else {
    set free [expr {[$box xMin] - $die_x0}]
    set edge [$box xMin]
  }
  foreach other $all_macros {
    set them [$other getBBox]
    if {$other eq $macro || [$them yMax] <= [$box yMin] || [$them yMin] >= [$box yMax]} {
      continue
    }
    if {$faces_east && [$them xMin] >= $edge} {
      set free [expr {min($free, [$them xMin] - $edge)}]
    }
    if {!$faces_east && [$them xMax] <= $edge} {
      set free [expr {min($free, $edge - [$them xMax])}]
    }
  }
  judge macros/[$macro getName] [expr {[tpf_um $free] >= $channel_min && $orient in {R0 MY MX R180}}] \
    "$orient, pin edge opens onto [format %.2f [tpf_um $free]] um (at least $channel_min)"
}

set halo [tpf_dbu [lindex [dict get $settings MACRO_PLACE_HALO] 0]]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $all_macros {
    set them [$macro getBBox]
    if {[$box xMin] < [$them xMax] + $halo && [$box xMax] > [$them xMin] - $halo && [$box yMin] < [$them yMax] + $halo && [$box yMax] > [$them yMin] - $halo} {
      incr intruders
    }
  }
}
judge macros/halo [expr {$intruders == 0}] "$intruders cells inside a [tpf_um $halo] um macro halo"

# channels and side margins hold no cells but taps, the side ports' buffers
# and their repeaters
proc side_port_buffer {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

if {$level eq "tpf_top"} {
  set slice_boxes {}
  foreach name {u_slice_nw u_slice_ne u_slice_sw u_slice_se} {
    dict set slice_boxes $name [[$block findInst $name] getBBox]
  }
  set channel_y0 [[dict get $slice_boxes u_slice_sw] yMax]
  set channel_y1 [[dict get $slice_boxes u_slice_nw] yMin]
  set spine_x0 [[dict get $slice_boxes u_slice_nw] xMax]
  set spine_x1 [[dict get $slice_boxes u_slice_ne] xMin]
  set in_channel 0
  set in_margin 0
  set port_cells 0
  set repeaters 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] >= $spine_x0 && [$box xMax] <= $spine_x1} {
      continue
    }
    if {[string match TAPCELL* [[$inst getMaster] getName]] || [side_port_buffer $inst]} {
      incr port_cells
    } elseif {[string match tpf_port_repeater_* [$inst getName]] && [$box yMax] > $channel_y0 && [$box yMin] < $channel_y1} {
      incr repeaters
    } elseif {[$box yMax] > $channel_y0 && [$box yMin] < $channel_y1} {
      incr in_channel
    } else {
      incr in_margin
    }
  }
  judge channels/plain [expr {$in_channel == 0 && $channel_y1 > $channel_y0}] \
    "$in_channel cells in the channels between the north and south slices, other than taps and $repeaters port repeaters"
  judge margins/plain [expr {$in_margin == 0}] \
    "$in_margin cells beside the slices, outside the spine and the channels, other than $port_cells port buffers and taps"

  # every side port with a load has its buffer beside its pin
  set far {}
  set near 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || [llength [$net getITerms]] == 0} {
      continue
    }
    set pin [$bterm getBBox]
    if {[$pin xMin] != $die_x0 && [$pin xMax] != $die_x1} {
      continue
    }
    set iterms [$net getITerms]
    if {[string match TIE* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      continue
    }
    set box [[[lindex $iterms 0] getInst] getBBox]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    set dx [expr {min(abs([$box xMin] - [$pin xMin]), abs([$box xMax] - [$pin xMax]))}]
    if {[llength $iterms] == 1 && [side_port_buffer [[lindex $iterms 0] getInst]] && $dx <= [tpf_dbu 5.0] && $dy <= [tpf_dbu 3.0]} {
      incr near
    } else {
      lappend far [$bterm getName]
    }
  }
  judge ports/beside [expr {[llength $far] == 0 && $near > 0}] \
    "$near side ports with their buffer within 5 um of the edge and 3 um of the pin, [llength $far] without[some $far]"
}

# utilization
set cell_area 0
set padded_area 0
set macro_area 0
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set padded [tpf_padded_masters 5]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    if {[$master getName] in $padded} {
      set area [expr {$area + 2.0 * $site_width * [$master getHeight]}]
    }
    set padded_area [expr {$padded_area + $area}]
  }
}
set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set padded_density [expr {100.0 * $padded_area / ($core_area - $macro_area)}]
set summary [format "%.1f%% of the core (cells, taps and macros), padded cell density %.1f%% of the free core" $utilization $padded_density]
if {$target_utilization ne ""} {
  judge utilization [expr {abs($utilization - $target_utilization) <= 2.0}] "$summary, target $target_utilization +- 2"
} else {
  puts "info  utilization  $summary"
}

# threshold mix
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt] && ![string match TAPCELL* $name]} {
    incr cells
    if {$vt eq "SL"} {
      incr slvt
    }
  }
}
set share [expr {100.0 * $slvt / max(1, $cells)}]
judge vt/slvt [expr {$share <= 35.0}] [format "%.1f%% of %d cells are SLVT (at most 35%%)" $share $cells]

# scan chains
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[regexp {^DFF[HL]Q} $name]} {
    lappend plain_flops [$inst getName]
  }
}
judge scan/swapped [expr {[llength $plain_flops] == 0}] "[dict size $scan_flops] scan flops, [llength $plain_flops] plain flops left"

# follow each chain from its input port through buffers and scan flops to
# its output port. The repair steps may have buffered any net on the way.
proc next_stop {net output} {
  global scan_flops
  set stops {}
  set waiting [list $net]
  set seen {}
  while {[llength $waiting]} {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $output} {
        lappend stops port
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [dict exists $scan_flops [$inst getName]]} {
        lappend stops $inst
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend waiting [$out getNet]
          }
        }
      }
    }
  }
  return $stops
}

foreach {input output} $chains {
  set net [[$block findBTerm $input] getNet]
  set length 0
  set reached 0
  while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
    set stops [next_stop $net $output]
    if {[llength $stops] != 1} {
      break
    }
    if {$stops eq "port"} {
      set reached 1
      break
    }
    dict incr scan_flops [$stops getName]
    incr length
    set net [[$stops findITerm QN] getNet]
  }
  judge scan/$input [expr {$reached && $length > 0}] "$length flops to $output"
}
set unchained 0
dict for {name visits} $scan_flops {
  if {$visits != 1} {
    incr unchained
  }
}
judge scan/coverage [expr {$unchained == 0}] "[expr {[dict size $scan_flops] - $unchained}] of [dict size $scan_flops] scan flops on exactly one chain"

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
