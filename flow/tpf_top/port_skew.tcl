# fabric buffers clocked later, on the second ECO pass's extracted result
# In run top_mend_1 the paths from fab_out_ready to the registers of the
# link's output buffer missed setup by up to 17 ps at the top alone. All
# their gates were SLVT, while the fabric outputs that the registers drive
# kept 17.7 ps through RVT port repeaters. The cells of the output paths and
# the buffer's registers took their SLVT twins, and each leaf's group of the
# registers a clock buffer of its own, about 15 ps later at SS. That met
# setup at the top alone (+2.0 ps, the capture clock at out_data[2] 394.0 ps
# with the early derate against the budget's reference at 440.5 ps with the
# late one), but flat timing, whose input budgets count from the mean
# arrival of the slices' flops too, 13.7 ps later, read
# -11.3 ps at out_data[2], -8.3 ps at tail[27], -5.9 ps at ready_reg and
# -3.9 ps at the input buffer's out_data[80], while the fabric outputs kept
# 47.2 ps at the top alone and the paths from the input buffer's registers
# 28.1 ps (own_mend_1). Sign-off's port register skew, which must stay
# within 45.45 ps of the registers' mean at each corner, read 26.1 ps at SS
# at the input buffer's out_data[27] on that top (run so_clocks_1). By
# placement estimates each further BUFx4f in a group's chain moves its
# registers 12.8 ps later at SS, so each group gets one more: the output
# buffer's registers, ready_reg among them, a chain of two, and the input
# buffer's registers, which the first ECO pass moved, a second one. A third
# buffer took them past the skew limit: with chains of three, trial
# top_dev_8 read +31.8 ps at out_data[2] and +13.0 ps at the fabric outputs
# at the top alone once routed, but a port register skew of 52.4 ps at SS,
# 138 of 1,156 port registers over (run so_clocks_2). With chains of two,
# the same database read +4.42 ps at out_data[2] by estimate, and the first
# version of this stage read 3 ps worse once routed than by its estimate, so
# the input paths still under 10 ps then get the input stage's repairs
# (flow/tpf_top/input_paths.tcl): their registers to SLVT, and gates beside
# their loads. The hold stage at the fast corner follows.
source $::env(TPF_ROOT)/flow/common/eco_load.tcl
source $::env(TPF_ROOT)/flow/tpf_top/eco_top_procs.tcl
source $::env(TPF_ROOT)/flow/tpf_top/input_paths.tcl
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

# the output buffer's registers to SLVT, a chain of clock buffers for each
# leaf's group of them, and one more buffer for each group of the input
# buffer's
set registers {u_link.u_out_buffer.out_data* u_link.u_out_buffer.tail* u_link.u_out_buffer.ready_reg*}
foreach inst [$block getInsts] {
  foreach pattern $registers {
    if {[string match $pattern [$inst getName]]} {
      set twin [tpf_slvt_master [$inst getMaster]]
      if {$twin ne "NULL"} {
        $inst swapMaster $twin
      }
    }
  }
}
tpf_delay_clock_pins $block $::env(TPF_MACRO_CLOCK_BUFFER) $registers tpf_clock_skew_out_ 2
tpf_delay_clock_pins $block $::env(TPF_MACRO_CLOCK_BUFFER) {u_link.u_in_buffer.out_data*} tpf_clock_skew_in_
tpf_eco_report "after the fabric buffers' clocks move, new nets estimated"

# the input paths still short; the moved cells' timing is judged after
# the route
tpf_input_registers_slvt 10.0 10.0
tpf_input_gates_beside_loads 10.0 20.0 100.0 masters

set rerouted [tpf_reroute_insts [tpf_legalize_changed $block $masters $clock_cells]]
utl::info FLW 1013 "$rerouted nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_skew.rpt
tpf_eco_finish
