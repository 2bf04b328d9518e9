# fabric output buffer clocked later, on the second ECO pass's extracted result
# In run top_mend_1 the registers of the link's output buffer were clocked
# about 45 ps ahead of the top registers' mean and missed setup by up to
# 17 ps at the top alone on the paths from fab_out_ready, all of whose
# gates were SLVT, while the fabric outputs that they drive kept 17.7 ps
# through RVT port repeaters. The cells of the output paths and the
# buffer's registers take their SLVT twins, and then each leaf's group of
# the registers gets a clock buffer of its own, which moves them about
# 15 ps later at SS. The hold stage at the fast corner follows.
source $::env(TPF_ROOT)/flow/common/eco_load.tcl
source $::env(TPF_ROOT)/flow/tpf_top/route_retry.tcl
source $::env(PRE_GLOBAL_ROUTE_TCL)
tpf_eco_report "before the output buffer's clock moves"

set block [ord::get_db_block]
set clock_cells [tpf_tree_cells $block]
set masters [tpf_masters $block]
remove_fillers
global_route -start_incremental

# output paths to SLVT
set swapped 0
foreach end [find_timing_paths -to [get_ports {fab_out_data* fab_out_head fab_out_valid}] -path_delay max \
               -group_path_count 200 -endpoint_path_count 1] {
  foreach pin [[$end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set twin [tpf_slvt_master [$inst getMaster]]
    if {$twin ne "NULL" && ![[$inst getMaster] isSequential]} {
      $inst swapMaster $twin
      incr swapped
    }
  }
}
utl::info FLW 1011 "$swapped cells on the fabric output paths to SLVT"

# the buffer's registers to SLVT, and a clock buffer for each leaf's group
set groups {}
foreach inst [$block getInsts] {
  if {![string match u_link.u_out_buffer.out_data* [$inst getName]] &&
      ![string match u_link.u_out_buffer.tail* [$inst getName]]} {
    continue
  }
  set twin [tpf_slvt_master [$inst getMaster]]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
  set iterm [$inst findITerm CLK]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
}
set count 0
dict for {net iterms} $groups {
  set inst [tpf_centroid_buffer $net $iterms $::env(TPF_MACRO_CLOCK_BUFFER) tpf_clock_skew_out_$count]
  [[$inst findITerm Y] getNet] setSigType CLOCK
  utl::info FLW 1012 "net $net: [llength $iterms] clock pins moved to [$inst getName]"
  incr count
}
tpf_eco_report "after the output buffer's clock moves, new nets estimated"

set changed [tpf_legalize_changed $block $masters $clock_cells]
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
utl::info FLW 1013 "$rerouted nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_skew.rpt
tpf_eco_finish
