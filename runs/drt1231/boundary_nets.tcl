# wires that the detailed router stops on with DRT-1231
# A wire end written without extension (a truncated end) that lies on a
# gcell line and inside a pin of its own net makes a worker whose edge is
# that line take the pin, and the worker stops when none of the pin's access
# points lies inside it. SDFHx1's SI, D and SE pins reach 2 nm to 20 nm past
# their last access point on M2, so a cell whose pin straddles a line keeps
# the hazard as long as its wire does. Such wires are destroyed so that the
# router lays them again from the guides; returns the nets. The slices' pins
# are left alone: their M4 track, and so their access point, lies on the
# line itself, inside the workers on both sides.
proc tpf_boundary_pin_nets {block} {
  set grid [$block getGCellGrid]
  set lines_x [dict create]
  foreach x [$grid getGridX] {
    dict set lines_x $x 1
  }
  set lines_y [dict create]
  foreach y [$grid getGridY] {
    dict set lines_y $y 1
  }

  set nets {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set ends {}
    $decoder begin [$net getWire]
    for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
      if {$op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y ext
        if {$ext == 0 && ([dict exists $lines_x $x] || [dict exists $lines_y $y])} {
          lappend ends $x $y
        }
      }
    }
    if {$ends eq {}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set box [$iterm getBBox]
      foreach {x y} $ends {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          lappend nets $net
          utl::info FLW 991 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]: wire end ($x $y) on a gcell line"
        }
      }
    }
  }
  return [lsort -unique $nets]
}
