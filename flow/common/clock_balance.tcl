source $::env(TPF_ROOT)/flow/common/procs.tcl

# macro clocks
# A macro's clock pin loads its net like fifty register clock pins, and the
# tree builder would balance the macros on a tree of their own. Each macro
# is held off the tree (cts_pre.tcl) and then gets a buffer of its own,
# driven from the net of the free register tree whose driver switches so
# that the macro is clocked TPF_MACRO_LEAD ps ahead of the registers' mean.
# The banks then sample their inputs late in the drivers' hold window.

proc tpf_is_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc tpf_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# nets reached from NET through buffers, and the other sink pins on them
proc tpf_tree {net} {
  set nets {}
  set sinks {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    lappend nets $current
    foreach iterm [$current getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[tpf_is_buffer $inst]} {
        set out [tpf_output $inst]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $nets $sinks]
}

proc tpf_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tpf_arrival {iterm} {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

proc tpf_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc tpf_is_register_clock {iterm} {
  return [get_property [get_pins [$iterm getName]] is_register_clock]
}

proc tpf_root_net {} {
  return [[[ord::get_db_block] findBTerm $::env(TPF_CLOCK_PORT)] getNet]
}

# free tree nets with their drivers' arrival and place
proc tpf_free_nets {} {
  lassign [tpf_tree [tpf_root_net]] nets sinks
  set found {}
  set registers {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [tpf_center [$driver getBBox]] x y
    lappend found [list $net [tpf_arrival $driver] $x $y]
  }
  foreach iterm $sinks {
    if {[tpf_is_register_clock $iterm]} {
      lappend registers [tpf_arrival $iterm]
    }
  }
  return [list $found [tpf_mean $registers]]
}

proc tpf_pick {iterm target candidates} {
  lassign [tpf_center [$iterm getBBox]] sink_x sink_y
  set best NULL
  set best_cost 1e9
  foreach candidate $candidates {
    lassign $candidate net arrival x y
    set distance [tpf_um [expr {abs($x - $sink_x) + abs($y - $sink_y)}]]
    # about 0.3 ps of wire delay per um, and a small cost for the wire
    set cost [expr {abs($arrival + 0.3 * $distance - $target) + 0.05 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 963 "no clock tree net for [$iterm getName]"
  }
  return $best
}

# mean clock arrival of every register, gated ones included
proc tpf_register_mean {} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $::env(TPF_CLOCK_PORT)] -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && ![tpf_is_gate $inst]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [tpf_mean $arrivals]
}

# REFERENCE is free for the mean of the free registers, or all for that of
# every register
proc tpf_hang_macros {held lead buffer_cell {reference free}} {
  estimate_parasitics -placement
  lassign [tpf_free_nets] candidates mean
  if {$reference eq "all"} {
    set mean [tpf_register_mean]
  }
  set target [expr {$mean - $lead}]
  utl::info FLW 961 [format "%s registers' mean clock arrival %.1f ps, macro target %.1f ps" $reference $mean $target]

  # first guess with 25 ps for the buffer
  foreach iterm $held {
    $iterm connect [tpf_pick $iterm [expr {$target - 25}] $candidates]
  }
  estimate_parasitics -placement
  set index 0
  set buffers {}
  foreach iterm $held {
    set inst [$iterm getInst]
    lassign [tpf_center [$inst getBBox]] macro_x
    lassign [tpf_center [$iterm getBBox]] pin_x pin_y
    set side [expr {$pin_x < $macro_x ? -1 : 1}]
    set x [expr {[tpf_um $pin_x] + $side * 3.0}]
    set y [tpf_um $pin_y]
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins [$iterm getName]] \
      -location [list $x $y] -buffer_name macro_clock_buffer_$index -net_name macro_clock_$index
    lappend buffers [list $iterm [[[$iterm getNet] getFirstOutput] getInst]]
    incr index
  }

  # later picks correct each macro by its own error
  set aims {}
  foreach pair $buffers {
    lappend aims [expr {$target - 25}]
  }
  foreach round {1 2 3 4} {
    estimate_parasitics -placement
    set moved 0
    foreach pair $buffers aim $aims index [lsearch -all $aims *] {
      lassign $pair iterm buffer
      set error [expr {[tpf_arrival $iterm] - $target}]
      if {abs($error) <= 5} {
        continue
      }
      set aim [expr {$aim - $error}]
      lset aims $index $aim
      set input [$buffer findITerm A]
      set net [tpf_pick $input $aim $candidates]
      if {$net ne [$input getNet]} {
        $input disconnect
        $input connect $net
        incr moved
      }
    }
    if {$moved == 0} {
      break
    }
  }
  estimate_parasitics -placement
  foreach pair $buffers {
    lassign $pair iterm buffer
    utl::info FLW 962 [format "%s at %.1f ps, %.1f ps ahead of the mean" [$iterm getName] [tpf_arrival $iterm] \
      [expr {$mean - [tpf_arrival $iterm]}]]
  }
}

proc tpf_is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# gated branches
# The tree builder hangs the clock gates on a tree of its own, balanced at
# the gates' clock pins, so each gated branch comes out late or early by the
# latency below its gate. A gate that is off by more than 8 ps is moved once
# to the free tree net that PICK finds for it. A second pass is not made,
# because the moved gates load the free tree and the passes then chase each
# other. With FREE_ONLY, a gate clocked from another tree stays on it.
proc tpf_balance_gates {{pick tpf_pick} {free_only 0}} {
  estimate_parasitics -placement
  lassign [tpf_free_nets] candidates free_mean
  set free_nets {}
  if {$free_only} {
    lassign [tpf_tree [tpf_root_net]] free_nets
  }
  set moves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![tpf_is_gate $inst]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$free_only && [$clock getNet] ni $free_nets} {
      continue
    }
    lassign [tpf_tree [[tpf_output $inst] getNet]] nets sinks
    set arrivals {}
    foreach sink $sinks {
      lappend arrivals [tpf_arrival $sink]
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    set late [expr {[tpf_mean $arrivals] - $free_mean}]
    if {abs($late) > 8} {
      lappend moves [list $clock [expr {[tpf_arrival $clock] - $late}]]
    }
  }
  foreach move $moves {
    lassign $move iterm target
    set net [$pick $iterm $target $candidates]
    $iterm disconnect
    $iterm connect $net
  }
  utl::info FLW 966 "[llength $moves] clock gates moved"
}

# the slice's mean register clock latency at the slow corner, from its views
proc tpf_slice_latency {} {
  set latency_file [open $::env(TPF_SLICE_VIEWS)/tpf_slice_latency_slow.txt]
  set latency [string trim [read $latency_file]]
  close $latency_file
  return $latency
}

# buffers at the clock root until the free registers' mean arrival reaches
# LATENCY ps
proc tpf_delay_root {latency buffer_cell} {
  set port [[ord::get_db_block] findBTerm $::env(TPF_CLOCK_PORT)]
  lassign [tpf_center [$port getBBox]] x y
  set added 0
  while {1} {
    estimate_parasitics -placement
    lassign [tpf_free_nets] candidates mean
    if {$mean >= $latency - 10} {
      break
    }
    if {$added >= 20} {
      utl::error FLW 968 [format "free registers' mean arrival %.1f ps after %d root buffers" $mean $added]
    }
    insert_buffer -buffer_cell $buffer_cell -net [[$port getNet] getName] \
      -location [list [tpf_um $x] [expr {[tpf_um $y] + 5.0}]] -buffer_name clock_delay_$added -net_name clock_delay_$added
    incr added
  }
  utl::info FLW 969 [format "%d root buffers, free registers' mean arrival %.1f ps" $added $mean]
}

# clock arrivals, skew and slack of the built tree
proc tpf_clock_summary {} {
  estimate_parasitics -placement
  set registers {}
  set macros {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {$inst eq "NULL"} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      lappend macros [get_property $pin arrival_max_rise]
    } elseif {![tpf_is_gate $inst]} {
      lappend registers [get_property $pin arrival_max_rise]
    }
  }
  set registers [lsort -real $registers]
  utl::info FLW 964 [format "registers: %d, clock arrival %.1f to %.1f ps, mean %.1f" [llength $registers] \
    [lindex $registers 0] [lindex $registers end] [tpf_mean $registers]]
  if {[llength $macros] > 0} {
    set macros [lsort -real $macros]
    utl::info FLW 965 [format "macros: %d, clock arrival %.1f to %.1f ps" [llength $macros] \
      [lindex $macros 0] [lindex $macros end]]
  }
  report_clock_skew
  report_worst_slack -max
  report_worst_slack -min
}

# clock port buffer
# a buffer beside the clock pin drives the wire to the tree's root, which
# the port's weak driver would otherwise drive with a slow edge.
proc tpf_port_buffer {buffer_cell} {
  set port [[ord::get_db_block] findBTerm $::env(TPF_CLOCK_PORT)]
  lassign [tpf_center [$port getBBox]] x y
  lassign [tpf_core] core_x0 core_y0 core_x1 core_y1
  set x [tpf_um [expr {min(max($x, $core_x0), $core_x1)}]]
  set y [tpf_um [expr {min(max($y, $core_y0), $core_y1)}]]
  insert_buffer -buffer_cell $buffer_cell -net [[$port getNet] getName] \
    -location [list $x $y] -buffer_name clock_port_buffer -net_name clock_port
  utl::info FLW 967 [format "clock port buffer at %.1f %.1f um" $x $y]
}

# clock net types
# nets made by insert_buffer are signal nets, so the router and the
# parasitics estimate would treat trunks among them as signal wires. Every
# net of the tree, traced through buffers, inverters and clock gates, gets
# the clock type.
proc tpf_mark_clock_nets {} {
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend queue [$bterm getNet]
      }
    }
  }
  set marked 0
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[$net getSigType] ne "CLOCK"} {
      $net setSigType CLOCK
      incr marked
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[tpf_is_buffer $inst] || [tpf_is_gate $inst]} {
        set out [tpf_output $inst]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  utl::info FLW 976 "[dict size $seen] clock tree nets, $marked of them given the clock type"
}

# clock gate sizes
# the tree builder leaves a gate that drives a few dozen registers unbuffered,
# and an ICGx1 then gives them a slow edge. Such a gate is sized by the
# number of pins on its output net.
proc tpf_size_gates {} {
  set sized 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![tpf_is_gate $inst]} {
      continue
    }
    set out [tpf_output $inst]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      continue
    }
    set loads [expr {[llength [[$out getNet] getITerms]] - 1}]
    set drive [expr {$loads <= 12 ? 1 : $loads <= 24 ? 2 : $loads <= 36 ? 3 : 4}]
    set name [[$inst getMaster] getName]
    if {![regexp {^ICGx(\d+)_(ASAP7_75t_\w+)$} $name -> current suffix] || $current >= $drive} {
      continue
    }
    set master [[ord::get_db] findMaster ICGx${drive}_$suffix]
    if {$master ne "NULL"} {
      $inst swapMaster $master
      incr sized
    }
  }
  utl::info FLW 977 "$sized clock gates sized up for their loads"
}
