# openroad -exit scripts/handoff_min_lib.tcl, with HANDOFF_LEVEL,
# HANDOFF_CORNER, HANDOFF_ODB, HANDOFF_SPEF and TPF_VIEWS (the folder with
# the level's timing model and its clocks) set
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set views $::env(TPF_VIEWS)
set suffix [dict get {slow SS fast FF typical TT} $corner]
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $libs/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_2*.lib*]] 0]
  }
}
read_liberty $libs/fakeram_256x64.lib
if {$level eq "tpf_top"} {
  read_liberty $libs/fakeram7_2048x39.lib
  read_liberty $views/tpf_slice_$corner.lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
source $views/${level}_model.sdc
set typical_only [get_lib_cells */[dict get {tpf_top fakeram7_2048x39 tpf_slice fakeram_256x64} $level]]
if {![llength $typical_only]} {
  utl::error FLW 981 "no typical-only macro found"
}
set_timing_derate -cell_delay -early [expr {0.90 / 0.95}] $typical_only
set_timing_derate -cell_delay -late [expr {1.10 / 1.05}] $typical_only

# write_timing_model gives each output the clock-to-output of its longest
# path, which is then the hold figure too, while the shortest path can be
# some tens of picoseconds faster. This copy of the model, for reading with
# read_liberty -min, moves each output's delay table down by the difference
# of the two paths, taken without load, where the model's table is read at
# the pin's own capacitance. The table's slope over the load, which comes
# from the output's driver, stays as it is.
# Arrivals are taken in one pass without load, because once a net's
# parasitics are reduced for one load, a later set_load does not reduce them
# again and the figures go stale.
foreach clock [all_clocks] {
  set_output_delay -clock $clock -min -add_delay 0 [all_outputs]
}
set earliest {}
foreach port [all_outputs] {
  dict set earliest [get_full_name $port] cell_rise [get_property $port slack_min_rise]
  dict set earliest [get_full_name $port] cell_fall [get_property $port slack_min_fall]
}

set in [open $views/${level}_$corner.lib]
set lines [split [read $in] "\n"]
close $in
set out {}
set pin ""
set type ""
set kind ""
set edges {}
set changed 0
foreach line $lines {
  if {[regexp {^\s*library\s*\(\s*(\S+?)\s*\)} $line -> name]} {
    set line [string map [list $name ${name}_min] $line]
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
    set capacitance ""
  } elseif {[regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+)\s*;} $line -> capacitance]} {
  } elseif {[regexp {^\s*timing\s*\(} $line]} {
    set type ""
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    if {$type in {rising_edge falling_edge}} {
      dict incr edges $pin
    }
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> kind]} {
  } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> index]} {
    set loads [lmap value [split $index ,] {string trim $value}]
  } elseif {[regexp {^(\s*)values\("([^"]*)"\)} $line -> indent values]
            && $type in {rising_edge falling_edge} && $kind in {cell_rise cell_fall}} {
    if {![dict exists $earliest $pin $kind]} {
      utl::error FLW 987 "$pin has a clock-to-output arc but is no output"
    }
    set arrival [dict get $earliest $pin $kind]
    if {![string is double -strict $arrival] || $arrival in {INF -INF}} {
      utl::error FLW 988 "no shortest path to $pin"
    }
    set values [lmap value [split $values ,] {string trim $value}]
    if {[llength $values] < 2 || [llength $values] != [llength $loads]} {
      utl::error FLW 986 "$pin $kind: [llength $values] values for [llength $loads] loads"
    }
    if {$capacitance eq ""} {
      utl::error FLW 980 "$pin has no capacitance"
    }
    set segment 0
    while {$segment < [llength $loads] - 2 && $capacitance > [lindex $loads $segment+1]} {
      incr segment
    }
    lassign [lrange $loads $segment $segment+1] load_low load_high
    lassign [lrange $values $segment $segment+1] low high
    set longest [expr {$low + ($capacitance - $load_low) * ($high - $low) / ($load_high - $load_low)}]
    set shift [expr {$longest - $arrival}]
    if {$shift < -0.01} {
      utl::error FLW 985 "$pin $kind: shortest path [format %.2f $arrival] ps later than the longest"
    }
    set line "${indent}values(\"[join [lmap value $values {format %.5f [expr {$value - $shift}]}] ,]\");"
    incr changed
  }
  lappend out $line
}
dict for {name count} $edges {
  if {$count > 1} {
    utl::error FLW 984 "$name has $count clock-to-output arcs"
  }
}
if {!$changed} {
  utl::error FLW 983 "no clock-to-output table in ${level}_$corner.lib"
}
set file [open $views/${level}_${corner}_min.lib w]
puts -nonewline $file [join $out "\n"]
close $file
utl::info FLW 982 "${level}_${corner}_min.lib: $changed delay tables of [dict size $edges] outputs moved to the shortest path"
