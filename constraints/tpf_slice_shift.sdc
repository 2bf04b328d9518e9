# shift mode holds the reset released. scan_en is left free, so that its
# paths to the scan enables are timed at the shift period.
set_case_analysis 1 [get_ports rst_n]

set clk_period 10000
source [file join [file dirname [info script]] tpf_slice.sdc]
