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

# incremental route
remove_fillers
global_route -start_incremental

# bank clocks
# each bank's lead on the registers' mean, by the extracted arrivals
set mean [tpf_register_mean]
foreach inst [$block getInsts] {
  set clock [$inst findITerm clk]
  if {[[$inst getMaster] isBlock] && $clock ne "NULL" && [$clock getNet] ne "NULL"} {
    utl::info FLW 986 [format "%s leads by %.1f ps" [$clock getName] [expr {$mean - [tpf_arrival $clock]}]]
  }
}

# slew, capacitance and setup, then hold
# The margins are small, since the parasitics are extracted ones and only
# the changed nets are estimates.
repair_design -slew_margin 5 -cap_margin 5 -verbose
tpf_split_slew_loads $block BUFx4f_ASAP7_75t_R
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 5 -verbose

# hold by extraction
# repair_timing leaves the placement estimate on each net where it tried a
# hold buffer and took it out again. In the second pass of run top_release_4
# a scan input then read +9.7 ps of hold slack where extraction read
# -0.02 ps, and sign-off at FF a miss. The nets take their extracted values
# again, and each endpoint still under the margin gets a buffer beside its
# pin.
tpf_read_extracted
tpf_hold_buffers 3.0 30.0 BUFx2_ASAP7_75t_R tpf_eco_hold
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
