# procedures of the top's ECO stages for input-port paths, with
# flow/tpf_top/eco_top_procs.tcl loaded

# input-port paths against the flat clock arrival
# The flow's constraints count the input budgets from the flat clock
# arrival, which takes the slices' flops too. On the release top the second
# pass's repair_timing stopped at -5.11 ps on the paths from fab_out_ready to
# u_link.u_out_buffer.out_data, whose cells were all SLVT already (5_8_eco.log,
# RSZ-0062). Two changes that repair_timing does not make mend such paths:
# - each register that ends such a path under the margin takes its SLVT
#   twin, whose setup time is about 4.5 ps shorter at SS and whose
#   footprint and pins are the same, so no wire changes. A register with
#   under the hold floor through any of its pins keeps its threshold; the
#   hold stage at the fast corner alone follows (tpf_input_registers_slvt).
# - on a path still under the margin, the gate whose output net has a single
#   load and is the longest of the path beyond the move distance, and whose
#   other inputs have the side slack, moves beside that load, so that the
#   long wire is driven by the stronger driver ahead of it. Buffers,
#   inverters and fixed cells, such as the port buffers, stay. On the release
#   top the OA211x2 ahead of out_data[22] drove 44 um alone to the AO21x1
#   beside the register (58 ps at SS); beside it, the path read 13.8 ps
#   better by placement estimates (tpf_input_gates_beside_loads).

# endpoints of input-port paths under the margin, each as its endpoint's
# name, its slack and the names of its path's pins from the start. The path
# ends are read at once, since a later timing update leaves them invalid.
proc tpf_input_ends {margin} {
  set ends {}
  foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000 \
                 -endpoint_path_count 1 -slack_max $margin] {
    set pins {}
    foreach pin [[$end path] pins] {
      lappend pins [get_full_name $pin]
    }
    lappend ends [list [get_full_name [$end pin]] [get_property $end slack] [lreverse $pins]]
  }
  return $ends
}

# the database's instance terminal of a pin name, or NULL for a port
proc tpf_iterm {name} {
  return [sta::sta_to_db_pin [get_pins -quiet $name]]
}

proc tpf_min_hold {inst} {
  set slacks {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e29} {
      lappend slacks $slack
    }
  }
  if {![llength $slacks]} {
    return 1e30
  }
  return [tcl::mathfunc::min {*}$slacks]
}

proc tpf_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# registers that end input-port paths under the margin, to their SLVT twins
# unless under the hold floor; returns their names
proc tpf_input_registers_slvt {setup_margin hold_floor} {
  set swapped {}
  foreach end [tpf_input_ends $setup_margin] {
    lassign $end endpoint slack
    if {[get_pins -quiet $endpoint] eq ""} {
      continue
    }
    set inst [[tpf_iterm $endpoint] getInst]
    set twin [tpf_slvt_master [$inst getMaster]]
    if {![[$inst getMaster] isSequential] || $twin eq "NULL" || [$inst getName] in $swapped} {
      continue
    }
    set hold [tpf_min_hold $inst]
    if {$hold < $hold_floor} {
      utl::info FLW 1001 [format "%s keeps its threshold: hold slack %.2f ps" [$inst getName] $hold]
      continue
    }
    utl::info FLW 1002 [format "%s, setup slack %.2f ps: %s to %s" [$inst getName] $slack \
      [[$inst getMaster] getName] [$twin getName]]
    $inst swapMaster $twin
    lappend swapped [$inst getName]
  }
  utl::info FLW 1003 "[llength $swapped] registers to SLVT"
  return $swapped
}

# on each input-port path under the margin, the gate that drives the
# path's longest single-load net beyond the move distance, with the side
# slack on its other inputs, beside its load; the moved cells are marked in
# the masters dict named by MASTERS_VAR, and their names returned
proc tpf_input_gates_beside_loads {setup_margin move_distance side_slack masters_var} {
  upvar 1 $masters_var masters
  set moved {}
  foreach end [tpf_input_ends $setup_margin] {
    lassign $end endpoint slack pins
    set best NULL
    set best_length $move_distance
    set load_inst NULL
    for {set i 1} {$i < [llength $pins] - 1} {incr i} {
      if {[get_pins -quiet [lindex $pins $i]] eq "" || [get_pins -quiet [lindex $pins $i+1]] eq ""} {
        continue
      }
      set driver [tpf_iterm [lindex $pins $i]]
      set load [tpf_iterm [lindex $pins $i+1]]
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      set net [$driver getNet]
      set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [$net getSigType] eq "CLOCK" ||
          [$inst getPlacementStatus] ne "PLACED" || [llength $inputs] < 2 ||
          [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0 || [$inst getName] in $moved} {
        continue
      }
      set length [tpf_distance $inst [$load getInst]]
      if {$length <= $best_length} {
        continue
      }
      set side 1
      foreach input $inputs {
        if {[get_full_name $input] ne [lindex $pins $i-1] && [get_property $input slack_max] < $side_slack} {
          set side 0
        }
      }
      if {$side} {
        set best $inst
        set best_length $length
        set load_inst [$load getInst]
      }
    }
    if {$best eq "NULL"} {
      utl::info FLW 1004 [format "%s, setup slack %.2f ps: no cell to move" $endpoint $slack]
      continue
    }
    lassign [$load_inst getLocation] x y
    utl::info FLW 1005 [format "%s, setup slack %.2f ps: %s (%s) moves %.1f um beside %s" $endpoint $slack \
      [$best getName] [[$best getMaster] getName] $best_length [$load_inst getName]]
    $best setLocation $x $y
    dict set masters [$best getName] moved
    lappend moved [$best getName]
  }
  utl::info FLW 1006 "[llength $moved] cells moved beside their loads"
  return $moved
}
