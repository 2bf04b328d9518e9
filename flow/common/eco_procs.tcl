proc tpf_eco_report {stage} {
  utl::info FLW 980 "$stage"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -digits 2
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay max -group_path_count 12 -format end
}

# clock cells
# the tree must come out of an ECO as it went in, apart from the clock
# buffers that the top's ECO adds itself
proc tpf_tree_cells {block} {
  set cells {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match tpf_clock_split_* [$inst getName]] || [string match tpf_clock_skew_* [$inst getName]]} {
        continue
      }
      dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
  }
  return [lsort -stride 2 -index 0 $cells]
}

proc tpf_masters {block} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# SLVT twin of an RVT or LVT master, with the same footprint and pins
proc tpf_slvt_master {master} {
  if {[regsub {_ASAP7_75t_(R|L)$} [$master getName] {_ASAP7_75t_SL} name]} {
    return [[ord::get_db] findMaster $name]
  }
  return NULL
}

# a buffer at the centroid of the ITERMS, which it then drives from NET
proc tpf_centroid_buffer {net iterms buffer name} {
  set um [[ord::get_db_block] getDbUnitsPerMicron]
  set x 0
  set y 0
  set pins {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set n [llength $iterms]
  set inst [insert_buffer -buffer_cell $buffer -net $net -load_pins $pins \
    -location [list [expr {$x / $n / $um}] [expr {$y / $n / $um}]] \
    -buffer_name $name -net_name ${name}_net]
  return [sta::sta_to_db_inst $inst]
}

# pins over the slew limit, by the loaded parasitics
proc tpf_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -no_line_splits
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# loads over the slew limit by extraction
# repair_design judges a net by its own estimate from placement, which reads
# the far loads of a long, heavily loaded net faster than extraction does: in
# run slice_freeze_1, net6189 (a BUFx10 driving 65 loads) was left at 382 ps
# at SS against the limit of 320 ps. Each such net's loads over the limit get
# a buffer of their own at their centroid. Clock nets are left alone.
proc tpf_split_slew_loads {block buffer} {
  set loads {}
  foreach name [tpf_slew_pins] {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    dict lappend loads [$net getName] $iterm
  }
  set count 0
  dict for {net iterms} $loads {
    set inst [tpf_centroid_buffer $net $iterms $buffer tpf_slew_buffer_$count]
    utl::info FLW 985 "net $net: [llength $iterms] loads over the slew limit moved to [$inst getName]"
    incr count
  }
  return $count
}

# hold buffers beside the pins
# Each endpoint under MARGIN gets a buffer beside its pin, driven from the
# pin's net, in up to three rounds. An endpoint with under SETUP_FLOOR ps of
# setup slack is left with a warning, since the buffer would cost it that.
# The endpoints are read at once, since a change leaves the path ends
# invalid. Returns the buffers and the endpoints left.
proc tpf_hold_buffers {margin setup_floor buffer prefix} {
  set count 0
  set buffers {}
  set left {}
  for {set round 0} {$round < 3} {incr round} {
    set ends {}
    foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_full_name [$end pin]]
      if {![dict exists $left $pin]} {
        lappend ends [list $pin [get_property $end slack]]
      }
    }
    if {![llength $ends]} {
      break
    }
    foreach end $ends {
      lassign $end pin slack
      set iterm [sta::sta_to_db_pin [get_pins -quiet $pin]]
      set setup [get_property [get_pins -quiet $pin] slack_max]
      if {$iterm eq "NULL" || $iterm eq "" || $setup < $setup_floor} {
        utl::warn FLW 940 [format "%s: hold slack %.2f ps, setup slack %.2f ps, left as it is" $pin $slack $setup]
        dict set left $pin 1
        continue
      }
      set net [$iterm getNet]
      set inst [tpf_centroid_buffer [$net getName] [list $iterm] $buffer ${prefix}_$count]
      utl::info FLW 942 [format "round %d: %s, hold slack %.2f ps, setup %.2f ps: %s" \
        $round $pin $slack $setup [$inst getName]]
      lappend buffers $inst
      incr count
    }
  }
  utl::info FLW 943 "$count hold buffers beside their pins, [dict size $left] endpoints left"
  return [list $buffers [dict keys $left]]
}

# legal placement of new and resized cells alone
# Every other cell is locked around detailed_placement and placed again after
# it, so that the placer moves no cell that the repair left alone. Returns
# the changed cells.
proc tpf_legalize_changed {block masters clock_cells} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  utl::info FLW 981 "[llength $changed] new or resized cells"
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  if {[tpf_tree_cells $block] ne $clock_cells} {
    utl::error FLW 982 "the ECO moved or resized a clock cell"
  }
  return $changed
}

# detailed route, fill and supply, then the database
proc tpf_eco_finish {} {
  set arguments {}
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
    {*}$arguments -verbose 1
  if {![design_is_routed]} {
    utl::error FLW 984 "unrouted nets after the ECO"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect

  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
