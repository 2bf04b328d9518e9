source $::env(TPF_ROOT)/flow/common/procs.tcl

# banks
# two rows of four along the north and south core edges. Each row holds two
# facing pairs, so every pin edge (west in R0) opens onto a 12 um channel and
# the backs of the inner banks meet. The south row is the north row mirrored
# about x.
set banks [tpf_macros fakeram_256x64]
if {[llength $banks] != 8} {
  utl::error FLW 920 "expected 8 fakeram_256x64 banks, found [llength $banks]"
}
lassign [tpf_core] core_x0 core_y0 core_x1 core_y1
set master [[lindex $banks 0] getMaster]
set bank_width [tpf_um [$master getWidth]]
set bank_height [tpf_um [$master getHeight]]
set channel 12.0
set left [tpf_um $core_x0]
set columns [list \
  $left \
  [expr {$left + $bank_width + $channel}] \
  [expr {$left + 2 * $bank_width + $channel}] \
  [expr {$left + 3 * $bank_width + 2 * $channel}]]
# place_macro moves a macro up onto the M4 track grid of its pins, so the
# north row is taken down to that grid first.
set track [tpf_um [lindex [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] 2]]
set north [expr {floor(([tpf_um $core_y1] - $bank_height) / $track) * $track}]
set south [tpf_um $core_y0]

set index 0
foreach bank $banks {
  set column [expr {$index % 4}]
  if {$index < 4} {
    set y $north
    set orient [lindex {MY R0 MY R0} $column]
  } else {
    set y $south
    set orient [lindex {R180 MX R180 MX} $column]
  }
  place_macro -macro_name [$bank getName] -location [list [lindex $columns $column] $y] -orientation $orient
  incr index
}
