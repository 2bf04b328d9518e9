source $::env(TPF_ROOT)/flow/common/eco_load.tcl
source $::env(PRE_GLOBAL_ROUTE_TCL)
tpf_eco_report "before the ECO"

set block [ord::get_db_block]
set clock_cells [tpf_tree_cells $block]

# netlist before the repair
set masters [tpf_masters $block]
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

# the incremental route is opened ahead of every change, so that the router
# takes each net that a change touches for one to route again
remove_fillers
global_route -start_incremental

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

# slew, capacitance and setup, then hold
# The margins are small, since the parasitics are extracted ones and only
# the changed nets are estimates.
repair_design -slew_margin 5 -cap_margin 5 -verbose
tpf_split_slew_loads $block BUFx4f_ASAP7_75t_R
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 5 -verbose
tpf_eco_report "after the repair"
set changed [tpf_legalize_changed $block $masters $clock_cells]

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
tpf_eco_finish
