# shift mode holds both resets released. scan_en is left free, so that its
# paths to the scan enables are timed at the shift period.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports csr_rst_n]

set clk_period 10000
source [file join [file dirname [info script]] tpf_top.sdc]

# scan_en at the register port
# scan_en is also timed against csr_clk, so that the scan enables of chain 20
# get a hold check, which the crossing's hold false path takes from the core
# clock's launch. Both launches are bounded by the shift period to both
# clocks, in place of the crossing's one core period.
set_input_delay {*}$port -max $scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$port -min 0 -add_delay [get_ports scan_en]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports scan_en] -to [get_clocks csr_clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports scan_en] -to [get_clocks clk]
