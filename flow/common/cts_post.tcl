source $::env(TPF_ROOT)/flow/common/clock_balance.tcl

# port budgets follow the built tree
set ::clock_tree_built 1
source $::env(TPF_FLOW_SDC)
set_propagated_clock [all_clocks]

# clock port
tpf_port_buffer $::env(TPF_PORT_CLOCK_BUFFER)

# gated branches
tpf_size_gates
tpf_balance_gates

# macros
# memories lead the mean of every register by TPF_MACRO_LEAD ps, since most
# of the registers that drive the banks are gated. A slice leads them by
# its own registers' clock latency, so that its registers and the top's are
# clocked together, and the top's tree is first made that long.
set memories {}
set slices {}
foreach iterm $::tpf_macro_clocks {
  if {[[[$iterm getInst] getMaster] getName] eq "tpf_slice"} {
    lappend slices $iterm
  } else {
    lappend memories $iterm
  }
}
if {[llength $slices] > 0} {
  set slice_latency [tpf_slice_latency]
  tpf_delay_root [expr {$slice_latency + $::env(TPF_SLICE_PIN_DELAY)}] $::env(TPF_MACRO_CLOCK_BUFFER)
  tpf_hang_macros $slices $slice_latency $::env(TPF_MACRO_CLOCK_BUFFER)
}
tpf_hang_macros $memories $::env(TPF_MACRO_LEAD) $::env(TPF_MACRO_CLOCK_BUFFER) all
tpf_mark_clock_nets
tpf_clock_summary

# timing repair at both corners, then legal cells
if {[info exists ::env(TPF_SKIP_REPAIR)]} {
  return
}
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
