source $::env(TPF_ROOT)/flow/common/clock_balance.tcl

# port budgets follow the built tree
set ::clock_tree_built 1
source $::env(TPF_FLOW_SDC)
set_propagated_clock [all_clocks]

# gated branches
# The top's 124 clock gates stand all along the spine, and the tree builder's
# own tree for them leaves gated registers 300 ps apart. Each gate is moved to
# a free tree net near it, since a long wire from a gate to a net near the
# root slows the whole tree: the wire costs TPF_GATE_WIRE_COST ps per um in
# the pick.
proc tpf_pick_near {iterm target candidates} {
  lassign [tpf_center [$iterm getBBox]] sink_x sink_y
  set best NULL
  set best_cost 1e9
  foreach candidate $candidates {
    lassign $candidate net arrival x y
    set distance [tpf_um [expr {abs($x - $sink_x) + abs($y - $sink_y)}]]
    set cost [expr {abs($arrival + 0.3 * $distance - $target) + $::env(TPF_GATE_WIRE_COST) * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  return $best
}

tpf_size_gates
estimate_parasitics -placement
lassign [tpf_free_nets] candidates free_mean
lassign [tpf_tree [tpf_root_net]] free_nets
set moves {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![tpf_is_gate $inst]} {
    continue
  }
  # gates of the register clock stay on their own tree
  set clock [$inst findITerm CLK]
  if {[$clock getNet] ni $free_nets} {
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
  set net [tpf_pick_near $iterm $target $candidates]
  $iterm disconnect
  $iterm connect $net
}
utl::info FLW 966 "[llength $moves] clock gates moved"

# slices and lookup ways
# a slice leads the top's registers by its own registers' clock latency, so
# that the registers of both levels are clocked together. The ways lead by
# TPF_MACRO_LEAD ps.
set slices {}
set ways {}
foreach iterm $::tpf_macro_clocks {
  if {[[[$iterm getInst] getMaster] getName] eq "tpf_slice"} {
    lappend slices $iterm
  } else {
    lappend ways $iterm
  }
}
set latency_file [open $::env(TPF_SLICE_VIEWS)/tpf_slice_latency_slow.txt]
set slice_latency [string trim [read $latency_file]]
close $latency_file
tpf_delay_root [expr {$slice_latency + $::env(TPF_SLICE_PIN_DELAY)}] $::env(TPF_MACRO_CLOCK_BUFFER)
tpf_hang_macros $slices $slice_latency $::env(TPF_MACRO_CLOCK_BUFFER)
tpf_hang_macros $ways $::env(TPF_MACRO_LEAD) $::env(TPF_MACRO_CLOCK_BUFFER)
# port registers
# sign-off holds the registers on port paths within 45 ps of the registers'
# mean clock arrival. Each free register further off than TPF_PORT_SKEW ps
# moves to the free leaf net within 20 um that corrects it, at most three to
# a net, in up to three rounds.
proc tpf_port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_property $port name] ni {rst_n csr_rst_n scan_en}} {
      lappend inputs $port
    }
  }
  set insts [concat [sta::get_fanout -from $inputs -endpoints_only -only_cells -flat] \
    [sta::get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]]
  set found [dict create]
  foreach cell $insts {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [tpf_is_gate $inst]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      dict set found $clock 1
    }
  }
  return [dict keys $found]
}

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

proc tpf_is_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [tpf_is_buffer [$iterm getInst]]} {
      return 0
    }
  }
  return 1
}

proc tpf_balance_port_registers {limit} {
  set registers [tpf_port_registers]
  estimate_parasitics -placement
  set mean [tpf_register_mean]
  lassign [tpf_tree [tpf_root_net]] free_nets
  set free [dict create]
  foreach net $free_nets {
    dict set free $net 0
  }
  foreach round {1 2 3} {
    lassign [tpf_free_nets] all_candidates free_mean
    set candidates {}
    foreach candidate $all_candidates {
      set net [lindex $candidate 0]
      if {[tpf_is_leaf $net] && ![string match {macro_clock_*} [$net getName]] && [dict get $free $net] < 3} {
        lappend candidates $candidate
      }
    }
    set off 0
    set gated 0
    set moved 0
    foreach iterm $registers {
      set net [$iterm getNet]
      set error [expr {[tpf_arrival $iterm] - $mean}]
      if {abs($error) <= $limit} {
        continue
      }
      incr off
      if {![dict exists $free $net]} {
        incr gated
        continue
      }
      lassign [tpf_center [$iterm getBBox]] sink_x sink_y
      set open {}
      foreach candidate $candidates {
        lassign $candidate candidate_net arrival x y
        set distance [tpf_um [expr {abs($x - $sink_x) + abs($y - $sink_y)}]]
        if {[dict get $free $candidate_net] < 3 && $distance <= 20} {
          lappend open $candidate
        }
      }
      if {[llength $open] == 0} {
        continue
      }
      set target [tpf_pick $iterm $mean $open]
      if {$target ne $net} {
        $iterm disconnect
        $iterm connect $target
        dict incr free $target
        incr moved
      }
    }
    estimate_parasitics -placement
    utl::info FLW 970 [format "round %d: %d of %d port registers over %.0f ps from the mean of %.1f ps, %d of them gated, %d moved; mean now %.1f ps" \
      $round $off [llength $registers] $limit $mean $gated $moved [tpf_register_mean]]
    if {$moved == 0} {
      break
    }
  }
}

tpf_balance_port_registers $::env(TPF_PORT_SKEW)
tpf_mark_clock_nets
tpf_clock_summary
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# timing repair at both corners, then legal cells
# the gated registers still spread by about 300 ps, so hold repair needs
# more buffers than the default fifth of the instances allows.
if {[info exists ::env(TPF_SKIP_REPAIR)]} {
  return
}
repair_timing_helper -max_buffer_percent 40
# repair buffers on the port nets may stand over a channel, far from a row
detailed_placement -max_displacement {1500 150}
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
