source $::env(SCRIPTS_DIR)/load.tcl

# routed database at both corners
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics
# Nets keep their extracted values until the repair changes them. read_spef
# leaves the resizer without an estimate source, and it would then time the
# changed nets with wire load models, which the kit lacks (EST-0027), so
# the changed nets are estimated from placement instead.
read_spef -corner slow $::env(TPF_ECO_SPEF_SLOW)
read_spef -corner fast $::env(TPF_ECO_SPEF_FAST)
est::set_parasitics_src placement

# constraints
# port budgets follow the built tree
set ::clock_tree_built 1
source $::env(TPF_FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PRE_GLOBAL_ROUTE_TCL)

proc tpf_eco_report {stage} {
  utl::info FLW 980 "$stage"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -digits 2
  report_check_types -max_slew -max_capacitance -violators
}
tpf_eco_report "before the ECO"

# clock cells
# the tree must come out of the ECO as it went in
set block [ord::get_db_block]
proc tpf_clock_cells {block} {
  set cells {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
      }
    }
  }
  return [lsort -stride 2 -index 0 $cells]
}
set clock_cells [tpf_clock_cells $block]

# netlist before the repair
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc tpf_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set net_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_pins [$net getName] [tpf_net_pins $net]
  }
}

# bank clocks
# The routed banks lead the registers' mean by other amounts than the tree's
# estimate gave (-10.6 to 48.3 ps at SS in run slice_freeze_2, against an aim
# of 40). A bank more than 6 ps off TPF_MACRO_LEAD has its clock buffer
# moved to the free tree net that corrects it, by the extracted arrivals.
# Macro clock nets are no candidates.
proc tpf_macro_leads {} {
  set mean [tpf_register_mean]
  set leads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set clock [$inst findITerm clk]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      lappend leads [list $clock [expr {$mean - [tpf_arrival $clock]}]]
    }
  }
  return $leads
}

proc tpf_correct_macro_leads {lead tolerance} {
  lassign [tpf_free_nets] all_candidates
  set candidates {}
  foreach candidate $all_candidates {
    set macro_net 0
    foreach iterm [[lindex $candidate 0] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set macro_net 1
      }
    }
    if {!$macro_net} {
      lappend candidates $candidate
    }
  }

  # later rounds correct each aim by the bank's own error
  set aims {}
  foreach round {1 2 3 4} {
    set moved 0
    foreach pair [tpf_macro_leads] {
      lassign $pair clock now
      set error [expr {$now - $lead}]
      if {abs($error) <= $tolerance} {
        continue
      }
      set buffer [[[$clock getNet] getFirstOutput] getInst]
      set input [$buffer findITerm A]
      set name [$clock getName]
      set aim [expr {([dict exists $aims $name] ? [dict get $aims $name] : [tpf_arrival $input]) + $error}]
      dict set aims $name $aim
      set from [[$input getNet] getName]
      set net [tpf_pick $input $aim $candidates]
      if {$net ne [$input getNet]} {
        $input disconnect
        $input connect $net
        incr moved
        utl::info FLW 987 [format "round %d: %s leads by %.1f ps, its buffer %s moves from %s to %s" \
          $round $name $now [$buffer getName] $from [$net getName]]
      }
    }
    if {$moved == 0} {
      break
    }
  }
}
tpf_correct_macro_leads $::env(TPF_MACRO_LEAD) 6
foreach pair [tpf_macro_leads] {
  lassign $pair clock now
  utl::info FLW 988 [format "%s leads by %.1f ps, by the estimate of its new wire" [$clock getName] $now]
}

remove_fillers
global_route -start_incremental

# slew, capacitance and setup, then hold
# The margins are small, since the parasitics are extracted ones and only
# the changed nets are estimates.
repair_design -slew_margin 5 -cap_margin 5 -verbose

# loads over the slew limit by extraction
# repair_design judges a net by its own estimate from placement, which reads
# the far loads of a long, heavily loaded net faster than extraction does: in
# run slice_freeze_1, net6189 (a BUFx10 driving 65 loads) was left at 382 ps
# at SS against the limit of 320 ps. Each such net's loads over the limit get
# a buffer of their own at their centroid. Clock nets are left alone.
proc tpf_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -no_line_splits
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}
proc tpf_split_slew_loads {block buffer} {
  set loads {}
  foreach name [tpf_slew_pins] {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    dict lappend loads [$net getName] $iterm
  }
  set count 0
  dict for {net iterms} $loads {
    set x 0
    set y 0
    set pins {}
    foreach iterm $iterms {
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set n [llength $iterms]
    set um [[$block getDb] getDbuPerMicron]
    insert_buffer -buffer_cell $buffer -net $net -load_pins $pins \
      -location [list [expr {$x / $n / $um}] [expr {$y / $n / $um}]] \
      -buffer_name tpf_slew_buffer_$count -net_name tpf_slew_net_$count
    utl::info FLW 985 "net $net: $n loads over the slew limit moved to tpf_slew_buffer_$count"
    incr count
  }
  return $count
}
tpf_split_slew_loads $block BUFx4f_ASAP7_75t_R
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 5 -verbose
tpf_eco_report "after the repair"

# new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
utl::info FLW 981 "[llength $changed] new or resized cells"

# legal placement of those cells alone
# Every other cell is locked around detailed_placement and placed again after
# it, so that the placer moves no cell that the repair left alone.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

if {[tpf_clock_cells $block] ne $clock_cells} {
  utl::error FLW 982 "the ECO moved or resized a clock cell"
}

# wires of the changed nets
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set touched [expr {![dict exists $net_pins [$net getName]] || [dict get $net_pins [$net getName]] ne [tpf_net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] in $changed} {
      set touched 1
    }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 983 "$rerouted nets to route again"

global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# detailed route
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -verbose 1
if {![design_is_routed]} {
  utl::error FLW 984 "unrouted nets after the ECO"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# fill and supply
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
