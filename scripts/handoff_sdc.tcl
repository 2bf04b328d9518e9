# sta -exit scripts/handoff_sdc.tcl, with HANDOFF_LEVEL, HANDOFF_MODE,
# HANDOFF_NETLIST, HANDOFF_SPEF and HANDOFF_SDC set, and HANDOFF_SLICE_LIB
# for the top. With HANDOFF_SLACKS set it also writes the port slacks, and
# with HANDOFF_VERIFY set it reads HANDOFF_SDC as written and compares.
set root [file dirname [file dirname [file normalize [info script]]]]
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)

proc stop {detail} {
  puts "FAIL  sdc/$::level/$::mode  $detail"
  exit 1
}

proc need {path} {
  if {![file readable $path]} {
    stop "$path not found"
  }
  return $path
}

# slow corner
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach name [list AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
                  OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
                  SEQ_${vt}VT_SS_nldm_220123.lib] {
    read_liberty [need $lib_dir/asap7sc7p5t_$name]
  }
}
read_liberty [need $lib_dir/fakeram_256x64.lib]
if {$level eq "tpf_top"} {
  read_liberty [need $lib_dir/fakeram7_2048x39.lib]
  read_liberty [need $::env(HANDOFF_SLICE_LIB)]
}
read_verilog [need $::env(HANDOFF_NETLIST)]
link_design $level
read_spef [need $::env(HANDOFF_SPEF)]

# port slacks as {port setup hold}, in ps, INF where no path is timed
proc port_slacks {} {
  set found {}
  foreach port [concat [all_inputs] [all_outputs]] {
    lappend found [list [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
  }
  return [lsort -index 0 $found]
}

proc write_slacks {path} {
  set out [open $path w]
  foreach entry [port_slacks] {
    puts $out $entry
  }
  close $out
}

if {[info exists ::env(HANDOFF_VERIFY)]} {
  source [need $::env(HANDOFF_SDC)]
  set in [open [need $::env(HANDOFF_VERIFY)]]
  set expected [split [string trim [read $in]] "\n"]
  close $in
  set got [port_slacks]
  set differ {}
  set worst 0.0
  foreach want $expected have $got {
    lassign $want port setup hold
    lassign $have name setup_now hold_now
    if {$port ne $name} {
      stop "port list differs at $port and $name"
    }
    foreach a [list $setup $hold] b [list $setup_now $hold_now] {
      if {$a ni {INF -INF} && $b ni {INF -INF} && [string is double -strict $a] && [string is double -strict $b]} {
        set worst [expr {max($worst, abs($a - $b))}]
        if {abs($a - $b) > 0.06} {
          lappend differ "$port $a/$b"
        }
      } elseif {$a ne $b} {
        lappend differ "$port $a/$b"
      }
    }
  }
  if {[llength $differ]} {
    stop "[llength $differ] port slacks differ from the project's constraints: [lrange $differ 0 4]"
  }
  puts [format "pass  sdc/%s/%s  %d ports, slacks within %.3f ps of the project's constraints" $level $mode [llength $got] $worst]
  exit 0
}

# flattening
# the mode's constraints are read and applied command by command, and
# written out again with the base file inlined, the budgets measured and
# set against the clock, and the flow's own settings left out.
set clock_tree_built 1
set arrivals {}
set items {}

proc emit {kind text} {
  lappend ::items [list $kind $text]
}

# comments written just above a dropped command go with it
proc drop_comments {} {
  while {[llength $::items] && [lindex $::items end 0] eq "comment"} {
    set ::items [lrange $::items 0 end-1]
  }
}

proc flatten {path} {
  set previous [info script]
  info script $path
  set in [open $path]
  set lines [split [read $in] "\n"]
  close $in
  set command ""
  foreach line $lines {
    if {$command eq ""} {
      if {[string trim $line] eq ""} {
        emit blank ""
        continue
      }
      if {[regexp {^\s*#} $line]} {
        emit comment $line
        continue
      }
    }
    append command $line "\n"
    if {![info complete $command]} {
      continue
    }
    apply_command [string trimright $command]
    set command ""
  }
  if {$command ne ""} {
    stop "$path ends inside a command"
  }
  info script $previous
}

proc apply_command {command} {
  global arrivals
  regexp {^\s*(\S+)} $command -> word
  if {$word eq "source"} {
    set target [uplevel #0 [list subst [string trim [string range [string trim $command] 6 end]]]]
    if {[string match /opt/signoff/* $target]} {
      uplevel #0 $command
      return
    }
    flatten [need $target]
    return
  }
  if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} [string trim $command] -> name clock]} {
    uplevel #0 $command
    set words [set ::$name]
    set index [lsearch $words -reference_pin]
    if {$index < 0} {
      stop "at_mean_arrival $clock gave '$words', no reference pin: the clock is not propagated"
    }
    set pin [lindex $words [expr {$index + 1}]]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set first [expr {![dict size $arrivals]}]
    dict set arrivals $name [list $clock $late $early]
    emit comment [format "# the budgets below count from the %s arrival at the register nearest the" $clock]
    emit comment [format "# registers' mean, %.1f ps late and %.1f ps early, measured in sta at the" $late $early]
    emit comment "# slow corner on the routed database with its SPEF at"
    emit comment "# [get_full_name $pin]. An input delay is the"
    emit comment "# budget plus that arrival and an output delay the budget less it, -max"
    emit comment "# with the late arrival and -min with the early one."
    if {$first} {
      emit command "set_propagated_clock \[all_clocks\]"
    }
    return
  }
  # the budget is one word or one bracketed command, such as the flow's
  # [expr {365 + $input_lag}]
  if {[regexp {^(\s*\S+)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\[[^]]*\]|\S+)\s+(.*)$} $command -> head name side value rest]} {
    if {![dict exists $arrivals $name]} {
      stop "no arrival recorded for \$$name in: $command"
    }
    lassign [dict get $arrivals $name] clock late early
    set budget [uplevel #0 [list subst $value]]
    if {![string is double -strict $budget]} {
      stop "budget '$value' is no number in: $command"
    }
    # an input is launched that much later and an output captured that much
    # later than the clock edge at the port
    set arrival [expr {$side eq "max" ? $late : $early}]
    set delay [expr {[string match *set_output_delay* $head] ? $budget - $arrival : $budget + $arrival}]
    uplevel #0 $command
    emit command [format "%s -clock %s -%s %.1f %s" $head $clock $side $delay $rest]
    return
  }
  if {[string match {*\{\*\}*} $command]} {
    stop "unexpected expansion in: $command"
  }
  if {$word eq "if"} {
    if {[llength $command] != 3} {
      stop "only a plain if is expected: $command"
    }
    if {![uplevel #0 [list expr [lindex $command 1]]]} {
      drop_comments
      return
    }
  }
  uplevel #0 $command
  emit command $command
}

flatten [need $root/constraints/${level}_$mode.sdc]
if {![dict size $arrivals]} {
  stop "the constraints set no budget against at_mean_arrival"
}

# variables that nothing reads any more go, with their comments
set changed 1
while {$changed} {
  set changed 0
  for {set i 0} {$i < [llength $items]} {incr i} {
    lassign [lindex $items $i] kind text
    if {$kind ne "command" || ![regexp {^set\s+(\w+)\s} $text -> name]} {
      continue
    }
    set read 0
    set pattern [string cat {\$\{?} $name {\M}]
    foreach item $items {
      lassign $item other_kind other
      if {$other_kind eq "command" && $other ne $text && [regexp $pattern $other]} {
        set read 1
      }
    }
    if {$read} {
      continue
    }
    set first $i
    while {$first > 0 && [lindex $items [expr {$first - 1}] 0] eq "comment"} {
      incr first -1
    }
    set items [lreplace $items $first $i]
    set changed 1
    break
  }
}

set lines {}
foreach item $items {
  lassign $item kind text
  if {$kind eq "blank" && ([llength $lines] == 0 || [lindex $lines end] eq "")} {
    continue
  }
  lappend lines $text
}
while {[llength $lines] && [lindex $lines end] eq ""} {
  set lines [lrange $lines 0 end-1]
}
set out [open $::env(HANDOFF_SDC) w]
puts $out [join $lines "\n"]
close $out

if {[info exists ::env(HANDOFF_SLACKS)]} {
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  write_slacks $::env(HANDOFF_SLACKS)
}
puts "info  sdc/$level/$mode  written to $::env(HANDOFF_SDC)"
