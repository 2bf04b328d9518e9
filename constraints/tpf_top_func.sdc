# functional mode holds the scan enable low, so scan paths are not timed.
set_case_analysis 0 [get_ports scan_en]

set clk_period 909
source [file join [file dirname [info script]] tpf_top.sdc]
