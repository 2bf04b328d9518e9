# sta -exit scripts/flat_timing.tcl, with TPF_CORNER (slow or fast) set
set corner $::env(TPF_CORNER)
set root [file dirname [file dirname [file normalize [info script]]]]
set slices {u_slice_nw u_slice_ne u_slice_sw u_slice_se}

source $root/scripts/rules/judge.tcl
source $root/scripts/timing_inputs.tcl

set results $root/build/flow
set slice_netlist [input_file TPF_SLICE_NETLIST $results/tpf_slice/results/asap7/tpf_slice/base/6_final.v]
set slice_spef [input_file TPF_SLICE_SPEF $results/tpf_slice/results/asap7/tpf_slice/base/6_final.spef]
set top_netlist [input_file TPF_TOP_NETLIST $results/tpf_top/results/asap7/tpf_top/base/6_final.v]
set top_spef [input_file TPF_TOP_SPEF $results/tpf_top/results/asap7/tpf_top/base/6_final.spef]

# libraries and both levels
read_libraries $corner {fakeram_256x64 fakeram7_2048x39}
read_top $top_netlist $top_spef $slice_netlist $slice_spef $slices

# constraints
# the port budgets count from the mean clock arrival once the tree is built,
# so the flag is set before the SDC is read, as in sign-off.
set clock_tree_built 1
read_sdc [need $root/constraints/tpf_top_func.sdc]
set_propagated_clock [all_clocks]
set_cmd_units -time ps

# whole design
set setup_worst [worst_slack -max]
set setup_total [total_negative_slack -max]
set hold_worst [worst_slack -min]
set hold_total [total_negative_slack -min]
foreach value [list $setup_worst $setup_total $hold_worst $hold_total] {
  if {![string is double -strict $value] || abs($value) >= 1e29} {
    stop slack "no slack was measured (got $value)"
  }
}
judge setup/$corner [expr {$setup_worst >= 0}] [format "WNS %.1f ps, TNS %.1f ps" $setup_worst $setup_total]
judge hold/$corner [expr {$hold_worst >= 0}] [format "worst hold %.1f ps, TNS %.1f ps" $hold_worst $hold_total]

# paths through the slice ports
set boundary {}
foreach slice $slices {
  lappend boundary {*}[get_pins $slice/*]
}
sta::set_report_path_format full_clock_expanded
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -through $boundary -sort_by_slack \
    -group_path_count 50 -endpoint_path_count 1]
  if {![llength $ends]} {
    stop crossing/$check "no timed path crosses a slice boundary"
  }
  set shown {}
  foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    if {[dict exists $shown $endpoint] || [dict size $shown] == 10} {
      continue
    }
    dict set shown $endpoint 1
    puts [format "info  crossing/%s/%s  %.1f ps  %s -> %s" $check $corner [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] $endpoint]
  }
  sta::report_path_ends [lrange $ends 0 0]
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
