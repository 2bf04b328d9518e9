# openroad -exit flow/tpf_slice/views.tcl, with TPF_ODB, TPF_CORNER (slow,
# fast or typical) and TPF_VIEWS set. One session serves one corner, since
# with several loaded every view gets the slow clock-to-output.
set corner $::env(TPF_CORNER)
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set suffix [dict get {slow SS fast FF typical TT} $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $libs/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_2*.lib*]] 0]
  }
}
read_liberty $libs/fakeram_256x64.lib
read_db $::env(TPF_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# the clock port gets no driving cell here, because the model would count
# that cell into every arc. Data inputs keep the sign-off driver.
create_clock -name clk -period 909 [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

estimate_parasitics -placement
file mkdir $::env(TPF_VIEWS)
write_timing_model -library_name tpf_slice_$corner -cell_name tpf_slice $::env(TPF_VIEWS)/tpf_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(TPF_VIEWS)/tpf_slice.lef
}
