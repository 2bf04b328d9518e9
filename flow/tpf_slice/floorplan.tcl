source $::env(TPF_ROOT)/flow/common/procs.tcl

# reserved tracks
# the M6 grid starts at 0.012 um, as M4 does, in place of the kit's 0.016 um.
# Only then can a copy mirrored about x at the top have both its M4 pins and
# its reserved M6 tracks on the top's grid.
tpf_reserve_tracks M6 4 0.012

# pins
# all ports sit in the half of the east edge nearest the die centre of the top
# (the south half as drawn), with the clock at the middle of the edge.
lassign [tpf_die] die_x0 die_y0 die_x1 die_y1
lassign [tpf_core] core_x0 core_y0 core_x1 core_y1
set pins [tpf_ports {clk rst_n scan_en scan_in* scan_out* st_* upd_* op_* rd_*}]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $pins} {
    utl::error FLW 910 "port [$bterm getName] has no place in the pin order"
  }
}
set middle [tpf_um [expr {($die_y0 + $die_y1) / 2}]]
tpf_place_edge_pins $pins right M4 $middle [expr {[tpf_um $core_y0] + 1.0}]

# clock pin
# the pin reaches across the core margin to the port buffer, so that the
# clock's M4 wire from the die edge lies within the pin.
set clock_box [[[ord::get_db_block] findBTerm clk] getBBox]
set clock_y [tpf_um [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]]
set clock_depth [expr {[tpf_um [expr {$die_x1 - $core_x1}]] + 0.12}]
set m4_width [tpf_um [[[ord::get_db_tech] findLayer M4] getWidth]]
place_pin -pin_name clk -layer M4 -location [list [expr {[tpf_um $die_x1] - $clock_depth / 2}] $clock_y] \
  -pin_size [list $clock_depth $m4_width]
