source $::env(TPF_ROOT)/flow/common/check_supply.tcl

# slice M6 blockages
# the M6 cover of each slice gives way to the slice's own M6 wires, which
# stand as routing blockages between the reserved tracks.
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set slices [tpf_macros tpf_slice]
set covers 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m6} {
    continue
  }
  foreach slice $slices {
    set slice_box [$slice getBBox]
    if {[$box xMin] == [$slice_box xMin] && [$box yMin] == [$slice_box yMin]
        && [$box xMax] == [$slice_box xMax] && [$box yMax] == [$slice_box yMax]} {
      odb::dbObstruction_destroy $obstruction
      incr covers
    }
  }
}
if {$covers != [llength $slices]} {
  utl::error FLW 913 "found $covers M6 slice covers for [llength $slices] slices"
}

set in [open $::env(TPF_SLICE_VIEWS)/tpf_slice_m6.txt]
set rects [split [string trim [read $in]] "\n"]
close $in
if {[llength $rects] == 0} {
  utl::warn FLW 914 "the slice views give no M6 shapes"
}
set width [[[lindex $slices 0] getMaster] getWidth]
set height [[[lindex $slices 0] getMaster] getHeight]
foreach slice $slices {
  set box [$slice getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set orient [$slice getOrient]
  foreach rect $rects {
    lassign [lmap value $rect {tpf_dbu $value}] x0 y0 x1 y1
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    if {$orient ni {R0 MX MY R180}} {
      utl::error FLW 915 "[$slice getName] has orientation $orient"
    }
    odb::dbObstruction_create $block $m6 [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
  }
}
utl::info FLW 916 "[llength $rects] M6 blockages on each of [llength $slices] slices"

# port and repeater rows
# a placement blockage over each of these rows keeps the placers' cells out
# of it. The port buffers and repeaters are placed there by port_cells.tcl.
set port_rows 0
foreach row [$block getRows] {
  if {[string match port_* [$row getName]] || [string match repeater_* [$row getName]]} {
    set box [$row getBBox]
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr port_rows
  }
}
utl::info FLW 918 "$port_rows port and repeater rows blocked"
