proc need {path} {
  if {![file readable $path]} {
    stop inputs "$path not found"
  }
  return $path
}

proc input_file {variable default} {
  if {[info exists ::env($variable)]} {
    return [need $::env($variable)]
  }
  return [need $default]
}

# libraries of the corner, as the platform lists them, with the fakeram
# views named in MACROS
proc read_libraries {corner macros} {
  switch $corner {
    slow { set process SS }
    fast { set process FF }
    default { stop corner "TPF_CORNER is $corner, wanted slow or fast" }
  }
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  # the kit's timing groups on output pins, one warning each
  suppress_msg 1212
  foreach vt {L R SL} {
    foreach name [list AO_${vt}VT_${process}_nldm_211120.lib.gz INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
                    OA_${vt}VT_${process}_nldm_211120.lib.gz SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz \
                    SEQ_${vt}VT_${process}_nldm_220123.lib] {
      read_liberty [need $lib_dir/asap7sc7p5t_$name]
    }
  }
  foreach macro $macros {
    read_liberty [need $lib_dir/$macro.lib]
  }
}

# the top linked with the slice, and one parasitics file for each slice copy
proc read_top {top_netlist top_spef slice_netlist slice_spef slices} {
  read_verilog $top_netlist
  read_verilog $slice_netlist
  link_design tpf_top
  read_spef $top_spef
  foreach slice $slices {
    if {[get_cells -quiet $slice] eq ""} {
      stop inputs "no instance $slice in $top_netlist"
    }
    read_spef -path $slice $slice_spef
  }
}
