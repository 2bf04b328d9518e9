source $::env(TPF_ROOT)/flow/common/procs.tcl

# legal placement
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 970 "$violations placement violations"
}

# supply grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# macros
lassign [tpf_core] core_x0 core_y0 core_x1 core_y1
set macros [tpf_macros *]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    utl::error FLW 971 "[$macro getName] is not fixed"
  }
  if {[$box xMin] < $core_x0 || [$box yMin] < $core_y0 || [$box xMax] > $core_x1 || [$box yMax] > $core_y1} {
    utl::error FLW 972 "[$macro getName] lies outside the core"
  }
  foreach other $macros {
    if {$other eq $macro} {
      continue
    }
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      utl::error FLW 973 "[$macro getName] overlaps [$other getName]"
    }
  }
}

# constrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set report [sta::redirect_string_end]
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $report -> count] && $count > 0} {
  puts $report
  utl::error FLW 974 "$count unconstrained endpoints"
}
if {[regexp -line {^Warning: (.*)$} $report -> warning]} {
  puts $report
  utl::error FLW 975 "check_setup: $warning"
}

# timing at the slow corner
report_tns
report_wns
report_worst_slack -min
