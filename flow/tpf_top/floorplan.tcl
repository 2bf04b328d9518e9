source $::env(TPF_ROOT)/flow/common/procs.tcl

# tracks
# M6 starts at 0.012 um, as in the slice, and every fourth M7 track is kept
# for the chip's routing across the fuser.
tpf_move_tracks M6 0.012
tpf_reserve_tracks M7 4

# slices
# a 2x2 array around the spine with about 5 um margins to the die edge. The
# west copies are R0 and MX and the east copies mirror them about y, so every
# slice has its pins on the spine side, in the half of its edge nearest the
# die centre. The M4 pins and the reserved M6 tracks of a slice fall on the
# top's tracks when an upright copy starts on a multiple of 0.192 um (both
# pitches) and a copy mirrored about x ends 0.024 um above one (twice the
# common track offset).
lassign [tpf_die] die_x0 die_y0 die_x1 die_y1
set slices [tpf_macros tpf_slice]
set master [[lindex $slices 0] getMaster]
set slice_width [$master getWidth]
set slice_height [$master getHeight]
set grid [tpf_dbu 0.192]
set margin [tpf_dbu 5.0]
set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
set west [expr {(($die_x0 + $margin) / $site) * $site}]
set east [expr {$die_x1 - ($west - $die_x0) - $slice_width}]
set north [expr {(($die_y1 - $margin - $slice_height) / $grid) * $grid}]
set south_end [expr {(($die_y0 + $margin + $slice_height) / $grid) * $grid + [tpf_dbu 0.024]}]
if {$south_end - $slice_height < $die_y0 + $margin} {
  incr south_end $grid
}
set south [expr {$south_end - $slice_height}]
foreach {name x y orient} [list \
  u_slice_nw $west $north R0 \
  u_slice_ne $east $north MY \
  u_slice_sw $west $south MX \
  u_slice_se $east $south R180] {
  set slice [[ord::get_db_block] findInst $name]
  $slice setOrient $orient
  $slice setLocation $x $y
  $slice setPlacementStatus FIRM
}
utl::info FLW 912 "slices at x [tpf_um $west] and [tpf_um $east], y [tpf_um $south] and [tpf_um $north]; channel [tpf_um [expr {$north - $south_end}]] um"

# rows
# cells stand only in the spine, and the channels carry routing only, so
# every row keeps only its part in the spine.
set spine_x0 [expr {$west + $slice_width}]
foreach row [[ord::get_db_block] getRows] {
  lassign [$row getOrigin] row_x row_y
  set site [$row getSite]
  set site_width [$site getWidth]
  set first [expr {($spine_x0 - $row_x + $site_width - 1) / $site_width}]
  set last [expr {($east - $row_x) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create [ord::get_db_block] $name $site [expr {$row_x + $first * $site_width}] $row_y \
    $orient HORIZONTAL [expr {$last - $first}] $site_width
}

# port rows
# the side margins get rows across the pin windows, which hold only the side
# ports' buffers (port_cells.tcl). Each buffer then drives the long wire to
# the spine, in place of the port's own driver.
lassign [tpf_core] core_x0 core_y0 core_x1 core_y1
set port_middle [expr {($south_end + $north) / 2}]
set window [tpf_dbu 32.0]
set port_rows 0
foreach row [[ord::get_db_block] getRows] {
  lassign [$row getOrigin] row_x row_y
  set site [$row getSite]
  set site_width [$site getWidth]
  if {$row_y < $port_middle - $window || $row_y + [$site getHeight] > $port_middle + $window} {
    continue
  }
  set west_sites [expr {($west - $core_x0) / $site_width}]
  set east_first [expr {($east + $slice_width - $core_x0 + $site_width - 1) / $site_width}]
  set east_x [expr {$core_x0 + $east_first * $site_width}]
  set east_sites [expr {($core_x1 - $east_x) / $site_width}]
  odb::dbRow_create [ord::get_db_block] port_west_[incr port_rows] $site $core_x0 $row_y \
    [$row getOrient] HORIZONTAL $west_sites $site_width
  odb::dbRow_create [ord::get_db_block] port_east_$port_rows $site $east_x $row_y \
    [$row getOrient] HORIZONTAL $east_sites $site_width
}
utl::info FLW 917 "$port_rows port rows on each side edge"

# repeater rows
# a column of rows across the middle of each channel holds one repeater for
# each side port's wire, which would otherwise cross the 140 um from the
# port row to the spine unbuffered (port_cells.tcl).
set column [tpf_dbu 10.0]
set repeater_rows 0
foreach row [[ord::get_db_block] getRows] {
  lassign [$row getOrigin] row_x row_y
  set site [$row getSite]
  set site_width [$site getWidth]
  if {[string match port_* [$row getName]] || $row_y < $south_end || $row_y + [$site getHeight] > $north} {
    continue
  }
  set sites [expr {$column / $site_width}]
  incr repeater_rows
  foreach side {west east} middle [list [expr {$west + $slice_width / 2}] [expr {$east + $slice_width / 2}]] {
    set x [expr {$core_x0 + (($middle - $column / 2 - $core_x0) / $site_width) * $site_width}]
    odb::dbRow_create [ord::get_db_block] repeater_${side}_$repeater_rows $site $x $row_y \
      [$row getOrient] HORIZONTAL $sites $site_width
  }
}
utl::info FLW 925 "$repeater_rows repeater rows in each channel"

# pins
# projection pins face the west channel, fabric pins the east channel, and
# the register port, clocks, resets and scan sit at the south end of the
# spine.
set channel_middle [tpf_um [expr {($south_end + $north) / 2}]]
set west [tpf_um $west]
set east [tpf_um $east]
set slice_width [tpf_um $slice_width]
set projection [tpf_ports {prj_upd_valid* prj_upd_ready* prj_upd_data* prj_alloc_* prj_resp_*}]
set fabric [tpf_ports {fab_in_* fab_out_*}]
set south_pins [tpf_ports {scan_out* scan_in* scan_en rst_n clk csr_clk csr_rst_n csr_req csr_ack csr_write csr_addr* csr_wdata* csr_rdata*}]
set placed [concat $projection $fabric $south_pins]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    utl::error FLW 911 "port [$bterm getName] has no place in the pin order"
  }
}
tpf_place_edge_pins $projection left M4 [expr {$channel_middle + 30}] [expr {$channel_middle - 30}]
tpf_place_edge_pins $fabric right M4 [expr {$channel_middle + 30}] [expr {$channel_middle - 30}]
set spine_west [expr {$west + $slice_width + 2.0}]
set spine_east [expr {$east - 2.0}]
tpf_place_edge_pins $south_pins bottom M5 $spine_west $spine_east
