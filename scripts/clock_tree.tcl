# sta -exit scripts/clock_tree.tcl, with TPF_LEVEL (tpf_slice, or tpf_top for
# the whole hierarchy) and TPF_CORNER (slow or fast) set
set level $::env(TPF_LEVEL)
set corner $::env(TPF_CORNER)
set root [file dirname [file dirname [file normalize [info script]]]]

source $root/scripts/rules/judge.tcl
source $root/scripts/timing_inputs.tcl

# targets by level
if {$level eq "tpf_slice"} {
  set insertion_max 350.0
  set skew_max 80.0
  set sdc $root/constraints/tpf_slice_func.sdc
  set ram_views {fakeram_256x64}
} elseif {$level eq "tpf_top"} {
  set insertion_max 595.0
  set skew_max 100.0
  set sdc $root/constraints/tpf_top_func.sdc
  set ram_views {fakeram_256x64 fakeram7_2048x39}
} else {
  stop level "TPF_LEVEL is $level, wanted tpf_slice or tpf_top"
}
set slices {u_slice_nw u_slice_ne u_slice_sw u_slice_se}

set results $root/build/flow
set slice_netlist [input_file TPF_SLICE_NETLIST $results/tpf_slice/results/asap7/tpf_slice/base/6_final.v]
set slice_spef [input_file TPF_SLICE_SPEF $results/tpf_slice/results/asap7/tpf_slice/base/6_final.spef]
if {$level eq "tpf_top"} {
  set top_netlist [input_file TPF_TOP_NETLIST $results/tpf_top/results/asap7/tpf_top/base/6_final.v]
  set top_spef [input_file TPF_TOP_SPEF $results/tpf_top/results/asap7/tpf_top/base/6_final.spef]
}

# libraries, design and parasitics
read_libraries $corner $ram_views
if {$level eq "tpf_slice"} {
  read_verilog $slice_netlist
  link_design tpf_slice
  read_spef $slice_spef
} else {
  read_top $top_netlist $top_spef $slice_netlist $slice_spef $slices
}

# the mode's clocks and drivers with the tree propagated. The derates are
# taken out so that the figures are the tree's own delays.
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_timing_derate
set_cmd_units -time ps

# sinks of clk
# the timer counts the fakeram macros among the registers when their view
# has a clocked group, so each pin is kept once
set sinks {}
foreach pin [all_registers -clock clk -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set macros {}
foreach macro [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*"] {
  set pin [get_pins -quiet [get_full_name $macro]/clk]
  if {$pin eq ""} {
    stop sinks "[get_full_name $macro] has no clk pin"
  }
  dict set sinks [get_full_name $pin] $pin
  dict set macros [get_full_name $pin] 1
}
set registers [expr {[dict size $sinks] - [dict size $macros]}]
if {$registers == 0} {
  stop sinks "no register is clocked by clk"
}

# arrivals are read only after a full timing update, since reading one
# before it crashes sta
worst_slack -max

# the arrival at the first pins after a clock port holds the delay of the
# SDC's driving cell outside the chip, so it is taken off every sink
proc port_arrival {clock} {
  set first {}
  foreach pin [get_pins -quiet -of_objects [get_nets $clock] -filter "direction == input && is_hierarchical == 0"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$first eq "" || $arrival < $first} {
      set first $arrival
    }
  }
  if {$first eq ""} {
    stop port "the $clock port drives no cell"
  }
  return $first
}
set port_arrival [port_arrival clk]

# latest arrival of the rising edge at each sink, over all sinks and over
# the registers alone
set unreached {}
foreach group {all registers} {
  set latest($group) {}
  set earliest($group) {}
}
set macro_arrivals {}
set register_arrivals {}
dict for {name pin} $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) >= 1e29} {
    lappend unreached $name
    continue
  }
  set arrival [expr {$arrival - $port_arrival}]
  set groups [expr {[dict exists $macros $name] ? "all" : "all registers"}]
  if {[dict exists $macros $name]} {
    lappend macro_arrivals $arrival
  } else {
    lappend register_arrivals $arrival
  }
  foreach group $groups {
    if {$latest($group) eq "" || $arrival > [lindex $latest($group) 0]} {
      set latest($group) [list $arrival $name]
    }
    if {$earliest($group) eq "" || $arrival < [lindex $earliest($group) 0]} {
      set earliest($group) [list $arrival $name]
    }
  }
}
if {[llength $unreached]} {
  stop sinks "[llength $unreached] sinks have no clock arrival: [lrange $unreached 0 4]"
}
lassign $latest(all) insertion_high high_pin
lassign $earliest(all) insertion_low low_pin
set skew [expr {$insertion_high - $insertion_low}]
set register_skew [expr {[lindex $latest(registers) 0] - [lindex $earliest(registers) 0]}]

puts [format "info  sinks  %d register and %d macro clock pins of clk, %s corner, from the port (arrival of %.1f ps after it left out)" \
  $registers [dict size $macros] $corner $port_arrival]
judge insertion/max [expr {$insertion_high <= $insertion_max}] \
  [format "%.1f ps at %s (at most %.0f)" $insertion_high $high_pin $insertion_max]
puts [format "info  insertion/min  %.1f ps at %s" $insertion_low $low_pin]
# the macros are clocked ahead of the registers on purpose, so skew is taken
# over the registers and the macros' lead is given on its own
judge skew [expr {$register_skew <= $skew_max}] \
  [format "%.1f ps over the registers, between %s and %s (at most %.0f)" $register_skew \
    [lindex $latest(registers) 1] [lindex $earliest(registers) 1] $skew_max]
puts [format "info  skew/all  %.1f ps between %s and %s, macros included" $skew $high_pin $low_pin]
if {[llength $macro_arrivals] > 0} {
  set mean [expr {[tcl::mathop::+ {*}$register_arrivals] / double([llength $register_arrivals])}]
  set leads {}
  foreach arrival $macro_arrivals {
    lappend leads [expr {$mean - $arrival}]
  }
  set leads [lsort -real $leads]
  puts [format "info  macros/lead  %.1f to %.1f ps ahead of the registers' mean of %.1f ps" \
    [lindex $leads 0] [lindex $leads end] $mean]
}

# csr_clk, which has no target of its own
if {$level eq "tpf_top"} {
  set csr_port [port_arrival csr_clk]
  set csr_arrivals {}
  foreach pin [all_registers -clock csr_clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) >= 1e29} {
      stop csr "[get_full_name $pin] has no csr_clk arrival"
    }
    lappend csr_arrivals [expr {$arrival - $csr_port}]
  }
  if {[llength $csr_arrivals] == 0} {
    stop csr "no register is clocked by csr_clk"
  }
  set csr_arrivals [lsort -real $csr_arrivals]
  puts [format "info  csr_clk  %d register clock pins, insertion %.1f to %.1f ps, skew %.1f ps" \
    [llength $csr_arrivals] [lindex $csr_arrivals 0] [lindex $csr_arrivals end] \
    [expr {[lindex $csr_arrivals end] - [lindex $csr_arrivals 0]}]]
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
