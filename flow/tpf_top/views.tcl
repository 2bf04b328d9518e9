# openroad -exit flow/tpf_top/views.tcl, with TPF_ODB, TPF_SPEF, TPF_CORNER
# (slow, fast or typical), TPF_SLICE_VIEWS and TPF_VIEWS set. One session
# serves one corner, since with several loaded the fast view gets the slow
# clock-to-output.
set corner $::env(TPF_CORNER)
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set suffix [dict get {slow SS fast FF typical TT} $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $libs/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_2*.lib*]] 0]
  }
}
read_liberty $libs/fakeram_256x64.lib
read_liberty $libs/fakeram7_2048x39.lib
read_liberty $::env(TPF_SLICE_VIEWS)/tpf_slice_$corner.lib
read_db $::env(TPF_ODB)
read_spef $::env(TPF_SPEF)

# constraints
# clocks only, with no driving cell or load, since write_timing_model counts
# them into every arc. They are kept beside the model, so that the model can
# be checked against the netlist under the same clocks.
set clocks {
create_clock -name clk -period 909 [get_ports clk]
create_clock -name csr_clk -period 10000 [get_ports csr_clk]
set_clock_groups -asynchronous -group clk -group csr_clk
set_propagated_clock [all_clocks]
}
file mkdir $::env(TPF_VIEWS)
set out [open $::env(TPF_VIEWS)/tpf_top_model.sdc w]
puts $out [string trim $clocks]
close $out
source $::env(TPF_VIEWS)/tpf_top_model.sdc

# the chip applies its own derates, so only the lookup ways' extra 5% for
# their typical-only view goes into the model.
set_timing_derate -cell_delay -early [expr {0.90 / 0.95}] [get_lib_cells */fakeram7_2048x39]
set_timing_derate -cell_delay -late [expr {1.10 / 1.05}] [get_lib_cells */fakeram7_2048x39]

write_timing_model -library_name tpf_top_$corner -cell_name tpf_top $::env(TPF_VIEWS)/tpf_top_$corner.lib
