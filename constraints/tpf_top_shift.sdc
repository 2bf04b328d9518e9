# shift mode holds the scan enable high and both resets released.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports csr_rst_n]

set clk_period 10000
source [file join [file dirname [info script]] tpf_top.sdc]
