# the mode files set the period first, the flow reads this file alone
set flow_only [expr {![info exists clk_period]}]
if {$flow_only} {
  set clk_period 909
}

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name csr_clk -period 10000 [get_ports csr_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk csr_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk csr_clk}]

# on-chip variation
set late_derate 1.05
set_timing_derate -early 0.95
set_timing_derate -late $late_derate
# the lookup ways have only a typical view, so their own delays take 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_2048x39]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# flat input reference
# Flat through the hierarchy, the mean clock arrival takes the slices' flops
# too, so the input budgets start later than at the top alone. The flow
# counts them from that flat mean at SS. A slice's flops arrive at the pin's
# arrival plus the slice's own latency at the pin's slew, which its views
# give without derate. Sign-off at the top alone reads the mode files, and
# so the mean of the top's own registers.
set core [at_mean_arrival clk]
set input_lag 0.0
if {$flow_only && [llength $core] == 4 && "slow" in [sta::scenes]} {
  set flop_file [open $::env(TPF_SLICE_VIEWS)/tpf_slice_flops_slow.txt]
  set slice_latency [lassign [split [string trim [read $flop_file]] \n] slice_flops]
  close $flop_file
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![regexp {^(fakeram|tpf_slice)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == tpf_slice" *] -filter "name == clk"] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival <= 0} {
      error "slice clock pin [get_full_name $pin] has no clock arrival ($arrival), so the flat reference can't be taken"
    }
    set slew [get_property $pin slew_max_rise]
    set lower {}
    set upper {}
    foreach point $slice_latency {
      if {$upper ne {}} {
        break
      }
      if {$lower eq {} || [lindex $point 0] < $slew} {
        set lower $point
      } else {
        set upper $point
      }
    }
    if {$upper eq {}} {
      error "slice clock slew of $slew ps at [get_full_name $pin] lies beyond the slice view's table"
    }
    lassign $lower lower_slew lower_latency
    lassign $upper upper_slew upper_latency
    set latency [expr {$lower_latency + ($upper_latency - $lower_latency) * ($slew - $lower_slew) / ($upper_slew - $lower_slew)}]
    set total [expr {$total + $slice_flops * ($arrival + $late_derate * $latency)}]
    incr count $slice_flops
  }
  set input_lag [expr {max(0.0, $total / $count - [get_property [lindex $core 3] arrival_max_rise])}]
}

# projection unit, west edge
set projection_inputs [get_ports {prj_alloc_valid prj_alloc_data* prj_resp_ready prj_upd_valid* prj_upd_data*}]
set projection_outputs [get_ports {prj_alloc_ready prj_resp_valid prj_resp_data* prj_upd_ready*}]
set_input_delay {*}$core -max [expr {365 + $input_lag}] $projection_inputs
set_input_delay {*}$core -min 0 $projection_inputs
set_output_delay {*}$core -max 365 $projection_outputs
set_output_delay {*}$core -min 0 $projection_outputs

# memory fabric, east edge
set fabric_inputs [get_ports {fab_in_valid fab_in_head fab_in_data* fab_out_ready}]
set fabric_outputs [get_ports {fab_in_ready fab_out_valid fab_out_head fab_out_data*}]
set_input_delay {*}$core -max [expr {500 + $input_lag}] $fabric_inputs
set_input_delay {*}$core -min 0 $fabric_inputs
set_output_delay {*}$core -max 500 $fabric_outputs
set_output_delay {*}$core -min 0 $fabric_outputs

# scan chains 0 to 19 on clk
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_inputs [get_ports scan_in[$chain]]
  lappend core_scan_outputs [get_ports scan_out[$chain]]
}
set scan_budget [expr {0.3 * $clk_period}]
set_input_delay {*}$core -max $scan_budget $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $scan_budget $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$core -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
# scan_en changes only in shift mode, whose clock is 11 times slower, so the
# flow gives its paths that many periods rather than buffer 7,500 scan
# enables for 1.1 GHz. The hold check stays on the launch edge. The shift
# mode leaves scan_en free and times it at the shift period.
if {$flow_only} {
  set_multicycle_path 11 -setup -from [get_ports scan_en]
  set_multicycle_path 10 -hold -from [get_ports scan_en]
}

# register port and scan chain 20 on csr_clk, south edge
set port [at_mean_arrival csr_clk]
set register_inputs [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set register_outputs [get_ports {csr_ack csr_rdata*}]
set_input_delay {*}$port -max 5000 $register_inputs
set_input_delay {*}$port -min 0 $register_inputs
set_output_delay {*}$port -max 5000 $register_outputs
set_output_delay {*}$port -min 0 $register_outputs
set_input_delay {*}$port -max 3000 [get_ports {scan_in[20]}]
set_input_delay {*}$port -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$port -max 3000 [get_ports {scan_out[20]}]
set_output_delay {*}$port -min 0 [get_ports {scan_out[20]}]

# resets
# both resets are asserted asynchronously and reach only the two-stage reset
# synchronizers, so they are bounded rather than timed against a clock.
set_max_delay -ignore_clock_latency 909 -from [get_ports {rst_n csr_rst_n}]
# release is retimed by the synchronizers, so removal is not checked.
set_false_path -hold -from [get_ports {rst_n csr_rst_n}]

# register port crossing
# the request, acknowledge and core reset state cross in two-stage
# synchronizers, and the held request fields and read data are stable while
# they are sampled. Each crossing is bounded to one core period.
set_max_delay -ignore_clock_latency 909 -from [get_clocks csr_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk] -to [get_clocks csr_clk]
# the flow bounds scan_en at the register port's registers by the shift
# period too, as at the core's, since the one-period bound above would take
# precedence over the multicycle.
if {$flow_only} {
  set_max_delay -ignore_clock_latency [expr {11 * $clk_period}] -from [get_ports scan_en] -to [get_clocks csr_clk]
}
# the clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks csr_clk]
