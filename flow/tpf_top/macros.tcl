source $::env(TPF_ROOT)/flow/common/procs.tcl

# lookup ways
# the two ways stand from the north margin down, mirrored so that their pin
# edges face the 15 um selector column between them. A 15 um strip of rows
# separates the back of each way from the slice pin edges.
set ways [tpf_macros fakeram7_2048x39]
if {[llength $ways] != 2} {
  utl::error FLW 921 "expected 2 fakeram7_2048x39 ways, found [llength $ways]"
}
set slices [tpf_macros tpf_slice]
set west_edge 0
set east_edge [lindex [tpf_die] 2]
foreach slice $slices {
  set box [$slice getBBox]
  if {[$slice getName] eq "u_slice_nw"} {
    set west_edge [$box xMax]
  }
  if {[$slice getName] eq "u_slice_ne"} {
    set east_edge [$box xMin]
  }
}
set master [[lindex $ways 0] getMaster]
set way_width [tpf_um [$master getWidth]]
set way_height [tpf_um [$master getHeight]]
set strip 15.0
set margin 5.0
set track [tpf_um [lindex [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] 2]]
set top [expr {floor(([tpf_um [lindex [tpf_die] 3]] - $margin - $way_height) / $track) * $track}]
place_macro -macro_name [[lindex $ways 0] getName] -location [list [expr {[tpf_um $west_edge] + $strip}] $top] -orientation MY
place_macro -macro_name [[lindex $ways 1] getName] -location [list [expr {[tpf_um $east_edge] - $strip - $way_width}] $top] -orientation R0
