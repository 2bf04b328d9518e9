# openroad -exit report.tcl, with the RULES_ settings in the environment
set here [file dirname [file normalize [info script]]]
source $here/judge.tcl
source $here/padding.tcl
source $here/clock_layers.tcl
source $here/checks.tcl

proc setting {name {default ""}} {
  if {[info exists ::env(RULES_$name)] && [string trim $::env(RULES_$name)] ne ""} {
    return [string trim $::env(RULES_$name)]
  }
  if {$default eq ""} {
    stop rules/settings "RULES_$name is not set"
  }
  return $default
}

# settings
if {[info exists ::env(RULES_ODB)]} {
  if {![file readable $::env(RULES_ODB)]} {
    stop rules/settings "$::env(RULES_ODB) not found"
  }
  read_db $::env(RULES_ODB)
}
if {[ord::get_db_block] eq "NULL"} {
  stop rules/settings "no database loaded and RULES_ODB not set"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
proc dbu {um} {
  return [expr {round($um * $::units)}]
}

set clock_ports [setting CLOCK_PORTS]
set trunk_layers [setting TRUNK_LAYERS]
set access_window [dbu [setting ACCESS_UM 1.0]]
set strap_max [dbu [setting STRAP_UM 0.16]]
set pad_pins [setting PAD_PINS 5]
set pad_sites [setting PAD_SITES 1]
if {[llength [setting RESERVED]] != 3} {
  stop rules/settings "RULES_RESERVED is '[setting RESERVED]', wanted a layer, a track and a pitch"
}
lassign [setting RESERVED] reserved_layer origin_um pitch_um
set layer [$tech findLayer $reserved_layer]
if {$layer eq "NULL"} {
  stop rules/settings "no layer $reserved_layer"
}
foreach name $trunk_layers {
  if {[$tech findLayer $name] eq "NULL"} {
    stop rules/settings "no layer $name"
  }
}
set axis [expr {[$layer getDirection] eq "VERTICAL" ? "X" : "Y"}]
set origin [dbu $origin_um]
set pitch [dbu $pitch_um]
if {$pitch <= 0} {
  stop rules/settings "reserved track pitch $pitch_um"
}
set area {}
if {[info exists ::env(RULES_AREA)] && [string trim $::env(RULES_AREA)] ne ""} {
  if {[llength $::env(RULES_AREA)] != 4} {
    stop rules/settings "RULES_AREA is '$::env(RULES_AREA)', wanted x0 y0 x1 y1"
  }
  set area [lmap value $::env(RULES_AREA) {dbu $value}]
}

# clock trees
lassign [rules_clock_trunk $clock_ports $trunk_layers $access_window] \
  missing_ports trunk_nets leaf_nets trunk_segments off_length trunk_offenders

# reserved tracks
lassign [rules_reserved_signal $reserved_layer $axis $origin $pitch $area] routed_nets signal_shapes signal_offenders
judge rules/reserved_signal [expr {$routed_nets > 0 && [llength $signal_offenders] == 0}] \
  "[llength $signal_offenders] of $signal_shapes signal shapes on $reserved_layer within spacing of a reserved track, $routed_nets routed nets[some $signal_offenders]"

lassign [rules_reserved_supply $reserved_layer $axis $origin $pitch $strap_max $area] supply_shapes wide covering
judge rules/reserved_supply [expr {$supply_shapes > 0 && [llength $wide] == 0 && [llength $covering] == 0}] \
  [format "%d supply shapes on %s, %d wider than %.3f um, %d within spacing of a reserved track%s" \
    $supply_shapes $reserved_layer [llength $wide] [expr {double($strap_max) / $units}] [llength $covering] [some [concat $wide $covering]]]

# clock trunk layers
judge rules/clock_trunk [expr {[llength $missing_ports] == 0 && $trunk_nets > 0 && $trunk_segments > 0 && [llength $trunk_offenders] == 0}] \
  [format "%d of %d segments of %d trunk nets (%d leaf nets) off %s, %.1f um long, pin access within %.1f um left aside%s" \
    [llength $trunk_offenders] $trunk_segments $trunk_nets $leaf_nets [join $trunk_layers -] \
    [expr {double($off_length) / $units}] [expr {double($access_window) / $units}] [some [concat $missing_ports $trunk_offenders]]]

# placement padding
set padded {}
foreach name [rules_padded_masters $pad_pins] {
  dict set padded $name 1
}
if {![llength [$block getRows]]} {
  judge rules/padding 0 "the database has no rows"
} else {
  lassign [rules_padding $padded $pad_sites] padded_cells padding_offenders
  judge rules/padding [expr {$padded_cells > 0 && [llength $padding_offenders] == 0}] \
    "[llength $padding_offenders] padding violations, $padded_cells padded cells of [dict size $padded] masters with $pad_pins or more signal pins[some $padding_offenders]"
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
