# openroad -exit scripts/check_routed.tcl, with TPF_LEVEL and TPF_ODB set
set level $::env(TPF_LEVEL)
set ::env(TPF_ROOT) [file dirname [file dirname [file normalize [info script]]]]
source $::env(TPF_ROOT)/flow/common/procs.tcl
source $::env(TPF_ROOT)/scripts/rules/judge.tcl
source $::env(TPF_ROOT)/scripts/rules/clock_layers.tcl
source $::env(TPF_ROOT)/scripts/rules/checks.tcl
read_db $::env(TPF_ODB)
set block [ord::get_db_block]

# targets by level
if {$level eq "tpf_slice"} {
  set reserved_layer M6
  set trunk_layers {M5 M6}
  set clock_ports {clk}
  set target_utilization 56.0
} elseif {$level eq "tpf_top"} {
  set reserved_layer M7
  set trunk_layers {M6 M7}
  set clock_ports {clk csr_clk}
  set target_utilization {}
  set channel_pairs {u_slice_nw u_slice_sw u_slice_ne u_slice_se}
  set channel_max 10.0
} else {
  stop level "TPF_LEVEL is $level, wanted tpf_slice or tpf_top"
}
set slvt_max 35.0
set hold_max 10.0

# standard cells
# fill and decap (LEF class CORE SPACER) and taps (CORE WELLTAP) are left
# out of the cell counts and areas below, macros too.
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  lappend cells $inst
}

# clock trees
# a wire off the trunk layers is pin access when it lies within this
# distance of one of the net's pins
set access_window [tpf_dbu 1.0]
lassign [rules_clock_trunk $clock_ports $trunk_layers $access_window] \
  missing_ports trunk_nets leaf_nets trunk_segments off_length trunk_offenders

# reserved tracks
lassign [tpf_reserved $reserved_layer] axis origin pitch step
lassign [rules_reserved_signal $reserved_layer $axis $origin $pitch] routed_nets signal_shapes signal_offenders
judge rules/reserved_signal [expr {$routed_nets > 0 && [llength $signal_offenders] == 0}] \
  "[llength $signal_offenders] of $signal_shapes signal shapes on $reserved_layer within spacing of a reserved track, $routed_nets routed nets[some $signal_offenders]"

lassign [rules_reserved_supply $reserved_layer $axis $origin $pitch [tpf_dbu 0.16]] supply_shapes wide covering
judge rules/reserved_supply [expr {$supply_shapes > 0 && [llength $wide] == 0 && [llength $covering] == 0}] \
  "$supply_shapes supply shapes on $reserved_layer, [llength $wide] wider than 0.16 um, [llength $covering] within spacing of a reserved track[some [concat $wide $covering]]"

# clock trunk layers
judge rules/clock_trunk [expr {[llength $missing_ports] == 0 && $trunk_nets > 0 && $trunk_segments > 0 && [llength $trunk_offenders] == 0}] \
  [format "%d of %d segments of %d trunk nets (%d leaf nets) off %s, %.1f um long, pin access within %.1f um left aside%s" \
    [llength $trunk_offenders] $trunk_segments $trunk_nets $leaf_nets [join $trunk_layers -] [tpf_um $off_length] \
    [tpf_um $access_window] [some [concat $missing_ports $trunk_offenders]]]

# placement padding
set padded {}
foreach name [tpf_padded_masters 5] {
  dict set padded $name 1
}
lassign [rules_padding $padded 1] padded_cells padding_offenders
judge rules/padding [expr {$padded_cells > 0 && [llength $padding_offenders] == 0}] \
  "[llength $padding_offenders] padding violations, $padded_cells padded cells of [dict size $padded] masters with five or more signal pins[some $padding_offenders]"

# threshold mix
set slvt 0
set typed 0
set untyped {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    lappend untyped $name
    continue
  }
  incr typed
  if {$vt eq "SL"} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / max(1, $typed)}]
judge vt/slvt [expr {$typed > 0 && [llength $untyped] == 0 && $share <= $slvt_max}] \
  [format "%.1f%% of %d standard cells are SLVT (at most %.0f%%), fill, decap and taps left out, %d of unknown threshold%s" \
    $share $typed $slvt_max [llength $untyped] [some [lsort -unique $untyped]]]

# hold buffers
# the flow's hold repair names each buffer it inserts hold<N>, and the ECO
# passes' and the top's hold stage's buffers beside their pins are
# tpf_eco_hold_<N> and tpf_hold_fast_<N> (tpf_hold_buffers)
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst $cells {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(hold|tpf_eco_hold_|tpf_hold_fast_)[0-9]+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
set micron2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set share [expr {100.0 * $hold_area / max(1.0, $cell_area)}]
judge hold/buffers [expr {$cell_area > 0 && $share < $hold_max}] \
  [format "%d hold buffers, %.1f of %.1f um2 standard-cell area (%.2f%%, under %.0f%%)" \
    $hold_count [expr {$hold_area / $micron2}] [expr {$cell_area / $micron2}] $share $hold_max]

# utilization
# measured as scripts/check_floorplan.tcl does: cells and taps with macros
# over the core, and the padded cells over the core outside the macros
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set cell_area 0.0
set padded_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $padded [$master getName]]} {
      set area [expr {$area + 2.0 * $site_width * [$master getHeight]}]
    }
    set padded_area [expr {$padded_area + $area}]
  }
}
lassign [tpf_core] core_x0 core_y0 core_x1 core_y1
set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set padded_density [expr {100.0 * $padded_area / ($core_area - $macro_area)}]
set summary [format "%.1f%% of the core (cells, taps and macros), padded cell density %.1f%% of the free core" $utilization $padded_density]
if {$target_utilization ne ""} {
  judge utilization [expr {abs($utilization - $target_utilization) <= 2.0}] "$summary, target $target_utilization +- 2"
} else {
  puts "info  utilization  $summary"
}

# channels between slices
# the slices of one column face each other across a plain channel, while
# the spine between the columns holds logic and is no channel.
if {$level eq "tpf_top"} {
  foreach {north south} $channel_pairs {
    set upper [$block findInst $north]
    set lower [$block findInst $south]
    if {$upper eq "NULL" || $lower eq "NULL"} {
      judge channel/$north-$south 0 "slice instance missing"
      continue
    }
    set a [$upper getBBox]
    set b [$lower getBBox]
    set overlap [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set width [tpf_um [expr {[$a yMin] - [$b yMax]}]]
    judge channel/$north-$south [expr {[$upper isPlaced] && [$lower isPlaced] && $overlap > 0 && $width >= 0 && $width <= $channel_max}] \
      [format "%.3f um between the outlines (at most %.0f), facing over %.3f um" $width $channel_max [tpf_um $overlap]]
  }
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
