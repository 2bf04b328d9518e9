if {![info exists clk_period]} {
  set clk_period 909
}

# clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the banks have only a typical view, so their own delays take 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets
# the top drives every slice input from a register beside the slice pins and
# captures every output in one. Its side of a path is a clock-to-output or a
# setup of about 50 ps, up to 15 um of wire with a buffer and the 27 ps of
# uncertainty, about 150 ps in all. Each port gets 30% of the period outside
# the slice (273 ps in func) and the slice keeps the other 70%.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget [expr {0.3 * $clk_period}]
set_input_delay {*}$outside -max $port_budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
