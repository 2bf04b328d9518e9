# openroad -exit flow/tpf_slice/views.tcl, with TPF_ODB, TPF_CORNER (slow,
# fast or typical) and TPF_VIEWS set, and TPF_SPEF for a routed slice. One
# session serves one corner, since with several loaded every view gets the
# slow clock-to-output.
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
source $::env(TPF_ROOT)/flow/common/procs.tcl

# constraints
# no driving cell and no load, since the model would count them into every
# arc. The top's constraints add its own derates to these arcs, so only the
# banks' extra margin for their typical-only view is applied here.
create_clock -name clk -period 909 [get_ports clk]
set_timing_derate -cell_delay -early [expr {0.90 / 0.95}] [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late [expr {1.10 / 1.05}] [get_lib_cells */fakeram_256x64]

# parasitics
if {[info exists ::env(TPF_SPEF)]} {
  read_spef $::env(TPF_SPEF)
  set_propagated_clock [all_clocks]
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

file mkdir $::env(TPF_VIEWS)
write_timing_model -library_name tpf_slice_$corner -cell_name tpf_slice $::env(TPF_VIEWS)/tpf_slice_$corner.lib

# mean register clock arrival, for the top's clock tree
if {[info exists ::env(TPF_SPEF)]} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set latency [open $::env(TPF_VIEWS)/tpf_slice_latency_$corner.txt w]
  puts $latency [format %.1f [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  close $latency

  # flops alone, for the top's flat input reference: their count, then their
  # mean clock arrival at a few slews of the clock pin, with no derate
  set flops {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend flops $pin
    }
  }
  set flop_file [open $::env(TPF_VIEWS)/tpf_slice_flops_$corner.txt w]
  puts $flop_file [llength $flops]
  foreach slew {0 10 20 30 40 60 80} {
    set_input_transition $slew [get_ports clk]
    set total 0.0
    foreach pin $flops {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    puts $flop_file [format "%d %.2f" $slew [expr {$total / [llength $flops]}]]
  }
  set_input_transition 0 [get_ports clk]
  close $flop_file
}

if {$corner eq "slow"} {
  source $::env(TPF_ROOT)/flow/tpf_slice/abstract.tcl
}
