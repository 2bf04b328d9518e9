source $::env(TPF_ROOT)/flow/common/clock_balance.tcl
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

# gates of the register clock stay on their own tree
tpf_size_gates
tpf_balance_gates tpf_pick_near 1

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
set slice_latency [tpf_slice_latency]

# slice branches
# each slice pin gets a chain of buffers of its own from the clock pin, one
# every TPF_BRANCH_STEP um up the spine and across to the slice. The top's
# own tree is then delayed at the root until its registers' mean lies one
# slice latency after the latest slice pin, and each earlier chain moves its
# first buffer to the tree net near the root that puts its pin on target.
proc tpf_branch_slices {slices latency buffer_cell} {
  set block [ord::get_db_block]
  set port [$block findBTerm $::env(TPF_CLOCK_PORT)]
  lassign [tpf_center [$port getBBox]] root_x root_y
  set tree_head {}
  foreach iterm [[tpf_root_net] getITerms] {
    lappend tree_head [get_pins [$iterm getName]]
  }
  foreach iterm $slices {
    $iterm connect [tpf_root_net]
  }
  estimate_parasitics -placement

  # chains
  set chains {}
  foreach iterm $slices {
    set inst [$iterm getInst]
    lassign [tpf_center [$inst getBBox]] macro_x
    lassign [tpf_center [$iterm getBBox]] pin_x pin_y
    set end_x [expr {$pin_x + ($pin_x < $macro_x ? -1 : 1) * [tpf_dbu 3.0]}]
    set rise [expr {abs($pin_y - $root_y)}]
    set length [expr {$rise + abs($end_x - $root_x)}]
    set count [expr {max(1, int(ceil([tpf_um $length] / $::env(TPF_BRANCH_STEP))))}]
    set first {}
    for {set index 1} {$index <= $count} {incr index} {
      set along [expr {$length * $index / double($count)}]
      if {$along <= $rise} {
        set x $root_x
        set y [expr {$root_y + ($pin_y > $root_y ? 1 : -1) * $along}]
      } else {
        set x [expr {$root_x + ($end_x > $root_x ? 1 : -1) * ($along - $rise)}]
        set y $pin_y
      }
      set name slice_clock_[$inst getName]_$index
      set buffer [sta::sta_to_db_inst [insert_buffer \
        -buffer_cell [expr {$index == $count ? $buffer_cell : $::env(TPF_BRANCH_BUFFER)}] \
        -net [[$iterm getNet] getName] -load_pins [get_pins [$iterm getName]] \
        -location [list [tpf_um $x] [tpf_um $y]] -buffer_name $name -net_name ${name}_net]]
      if {$first eq {}} {
        set first $buffer
      }
    }
    lappend chains [list $iterm $first]
  }

  # delay of the top's own tree
  set added 0
  while {1} {
    estimate_parasitics -placement
    lassign [tpf_free_nets] candidates mean
    set latest 0
    foreach chain $chains {
      set latest [expr {max($latest, [tpf_arrival [lindex $chain 0]])}]
    }
    if {$mean >= $latest + $latency - 10 || $added >= 10} {
      break
    }
    set delay [sta::sta_to_db_inst [insert_buffer -buffer_cell $buffer_cell -load_pins $tree_head \
      -location [list [tpf_um $root_x] [expr {[tpf_um $root_y] + 5.0}]] \
      -buffer_name tree_delay_$added -net_name tree_delay_$added]]
    set tree_head [list [get_pins [$delay getName]/A]]
    incr added
  }
  # a first buffer never takes a chain's own net, which would close a loop
  set open {}
  foreach candidate $candidates {
    if {![string match slice_clock_* [[lindex $candidate 0] getName]]} {
      lappend open $candidate
    }
  }
  set candidates $open
  lappend candidates [list [tpf_root_net] 0.0 $root_x $root_y]
  set target [expr {$mean - $latency}]
  utl::info FLW 971 [format "%d tree delay buffers; free registers' mean clock arrival %.1f ps, slice pin target %.1f ps" \
    $added $mean $target]

  # first buffers
  foreach round {1 2 3 4} {
    estimate_parasitics -placement
    set moved 0
    foreach chain $chains {
      lassign $chain iterm first
      set error [expr {[tpf_arrival $iterm] - $target}]
      if {abs($error) <= 5} {
        continue
      }
      set input [$first findITerm A]
      set net [tpf_pick $input [expr {[tpf_arrival $input] - $error}] $candidates]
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
  foreach chain $chains {
    lassign $chain iterm first
    utl::info FLW 972 [format "%s at %.1f ps through %s, %.1f ps from its target" [$iterm getName] \
      [tpf_arrival $iterm] [[[$first findITerm A] getNet] getName] [expr {[tpf_arrival $iterm] - $target}]]
  }
}

tpf_branch_slices $slices $slice_latency $::env(TPF_MACRO_CLOCK_BUFFER)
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
  # leaves of the register tree: nets that clock registers and no gate
  set register_leaves [dict create]
  foreach net $free_nets {
    set register_pins 0
    set gate_pins 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      if {[tpf_is_gate [$iterm getInst]]} {
        incr gate_pins
      } elseif {[tpf_is_register_clock $iterm]} {
        incr register_pins
      }
    }
    if {$register_pins > 0 && $gate_pins == 0} {
      dict set register_leaves $net 1
    }
  }
  foreach round {1 2 3} {
    lassign [tpf_free_nets] all_candidates free_mean
    set candidates {}
    foreach candidate $all_candidates {
      set net [lindex $candidate 0]
      if {[dict exists $register_leaves $net] && [tpf_is_leaf $net] && [dict get $free $net] < 3} {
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
      # the move must bring the register nearer the mean
      set target [tpf_pick $iterm $mean $open]
      foreach candidate $open {
        lassign $candidate candidate_net arrival x y
        if {$candidate_net eq $target} {
          set distance [tpf_um [expr {abs($x - $sink_x) + abs($y - $sink_y)}]]
          set predicted [expr {$arrival + 0.3 * $distance - $mean}]
        }
      }
      if {$target ne $net && abs($predicted) < abs($error) - 5} {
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

# port budgets follow the built tree
# The constraints are read once the slices hang on the tree, since their
# flat input reference takes the slice pins' arrivals.
set ::clock_tree_built 1
source $::env(TPF_FLOW_SDC)
set_propagated_clock [all_clocks]
tpf_clock_summary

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
