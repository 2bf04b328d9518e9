# Every EVERY-th track of LAYER in its preferred direction is taken out of
# the routing grid, counted from the track at ORIGIN_UM, or from the grid's
# first track. Returns {axis origin pitch} in um, the figures that the rules
# report takes.
proc rules_reserve_tracks {layer_name every {origin_um {}}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    utl::error RUL 10 "no layer $layer_name"
  }
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    utl::error RUL 11 "no track grid on $layer_name, run make_tracks first"
  }
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set axis [expr {$vertical ? "X" : "Y"}]
  set other [expr {$vertical ? "Y" : "X"}]
  lassign [$grid getGridPattern$axis 0] origin count step
  if {$origin_um ne ""} {
    set origin [expr {round($origin_um * $units)}]
  }
  set kept [$grid getGridPattern$other 0]
  odb::dbTrackGrid_destroy $grid

  set grid [odb::dbTrackGrid_create $block $layer]
  $grid addGridPattern$other {*}$kept
  for {set phase 1} {$phase < $every} {incr phase} {
    set first [expr {$origin + $phase * $step}]
    set number [expr {($count - $phase + $every - 1) / $every}]
    $grid addGridPattern$axis $first $number [expr {$every * $step}]
  }
  set reserved [list $axis [expr {double($origin) / $units}] [expr {double($every * $step) / $units}]]
  utl::info RUL 12 "$layer_name: every $every. track kept free, axis [lindex $reserved 0], from [lindex $reserved 1] um, pitch [lindex $reserved 2] um"
  return $reserved
}
