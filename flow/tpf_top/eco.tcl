source $::env(TPF_ROOT)/flow/common/eco_load.tcl
source $::env(TPF_ROOT)/flow/tpf_top/port_procs.tcl
source $::env(TPF_ROOT)/flow/tpf_top/eco_top_procs.tcl
source $::env(PRE_GLOBAL_ROUTE_TCL)
tpf_eco_report "before the ECO"

set block [ord::get_db_block]
set clock_cells [tpf_tree_cells $block]
set masters [tpf_masters $block]
remove_fillers

# side ports without a repeater
# Timing repair ahead of the ECO took the repeater off 22 side ports' wires
# in run top_freeze_1. Those wires then crossed the channel in one piece,
# and the ones that the router put on M4 read up to 0.438 ns of slew at SS.
# Each such data port gets a repeater in its channel's repeater column
# again, and the repairs below keep every buffer. A control input whose wire
# feeds a buffer tree keeps its single wire: fab_out_ready, which enables
# the 128 registers of the link's output buffer, missed by 57 ps with its
# repeater back in run top_eco_3.
proc tpf_restore_repeaters {block master} {
  set die [$block getDieArea]
  set columns {}
  foreach row [$block getRows] {
    if {[regexp {^repeater_(west|east)_} [$row getName] -> side]} {
      dict lappend columns $side $row
    }
  }
  set group [$block findGroup port_buffers]
  set count 0
  foreach bterm [$block getBTerms] {
    set pin [$bterm getBBox]
    if {[$pin xMin] == [$die xMin]} {
      set side west
    } elseif {[$pin xMax] == [$die xMax]} {
      set side east
    } else {
      continue
    }
    set buffer [tpf_port_buffer_of $bterm]
    if {$buffer eq "NULL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set wire [[$buffer findITerm Y] getNet]
    } else {
      set wire [[$buffer findITerm A] getNet]
    }
    if {$wire eq "NULL"} {
      continue
    }
    set loads {}
    set repeated 0
    foreach iterm [$wire getITerms] {
      set inst [$iterm getInst]
      if {[string match tpf_port_repeater_* [$inst getName]]} {
        set repeated 1
      }
      if {$inst ne $buffer && [$iterm isInputSignal]} {
        lappend loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          set repeated 1
        }
      }
    }
    if {$repeated} {
      continue
    }
    if {[$bterm getIoType] ne "INPUT"} {
      set loads [get_pins [$buffer getName]/A]
    }
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best {}
    foreach row [dict get $columns $side] {
      set distance [expr {abs([[$row getBBox] yMin] - $pin_y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best $row
        set best_distance $distance
      }
    }
    set box [$best getBBox]
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $master -net [$wire getName] -load_pins $loads \
      -buffer_name tpf_port_repeater_eco_$count -net_name tpf_port_repeater_eco_${count}_net]]
    $inst setOrient [$best getOrient]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    $group addInst $inst
    utl::info FLW 987 "[$bterm getName]: repeater [$inst getName] in [$best getName]"
    incr count
  }
  return $count
}
tpf_restore_repeaters $block BUFx4_ASAP7_75t_R

# slew, capacitance and setup, then hold
# The margins are small, since the parasitics are extracted ones and only
# the changed nets are estimates.
repair_design -slew_margin 5 -cap_margin 5 -verbose
tpf_split_slew_loads $block BUFx4f_ASAP7_75t_R

# register clock pins far from their leaf buffer
# A gated branch's leaf can reach a register that placement left far from
# the rest: in run top_signoff_6, u_crossbar.g_dispatch[0].dispatch_reg[1]
# sat 120 um from its leaf buffer and read 111.5 ps at TT against 60, and
# every pin over the limit there was more than 60 um from its driver or read
# over 55 ps at SS. Pins over 60 um or 50 ps are grouped by distance, and
# each group gets a clock buffer of its own at its centroid. Slice clock
# pins are left to their chains.
proc tpf_split_clock_loads {block buffer limit distance reach} {
  set um [[$block getDb] getDbuPerMicron]
  set far {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set driver NULL
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $distance * $um && [get_property $pin slew_max] <= $limit} {
      continue
    }
    dict lappend far [[$iterm getNet] getName] $iterm
  }
  set count 0
  dict for {net iterms} $far {
    while {[llength $iterms] > 0} {
      set seed [[lindex $iterms 0] getInst]
      lassign [$seed getLocation] seed_x seed_y
      set group {}
      set rest {}
      foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach * $um} {
          lappend group $iterm
        } else {
          lappend rest $iterm
        }
      }
      set iterms $rest
      set inst [tpf_centroid_buffer $net $group $buffer tpf_clock_split_$count]
      [[$inst findITerm Y] getNet] setSigType CLOCK
      utl::info FLW 986 "net $net: [llength $group] clock pins over $limit ps moved to [$inst getName]"
      incr count
    }
  }
  return $count
}
tpf_split_clock_loads $block $::env(TPF_MACRO_CLOCK_BUFFER) 50 60 20

# fabric input buffer clocked later
# The link's input buffer registers were clocked 20 ps ahead of the port
# registers' mean and their fabric inputs missed setup by up to 27.0 ps in
# run top_signoff_6, while the paths from them kept 37.2 ps. Each leaf's
# group of them gets a clock buffer of its own, which moves them about
# 20 ps later at SS, within the port register skew of 45.5 ps.
tpf_delay_clock_pins $block $::env(TPF_MACRO_CLOCK_BUFFER) {u_link.u_in_buffer.out_data*} tpf_clock_skew_

repair_timing -setup -setup_margin 5 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 5 -skip_buffer_removal -verbose
tpf_eco_report "after the repair"

tpf_legalize_changed $block $masters $clock_cells

# route again
# An incremental route opened before the repair traced the old wires of
# resized cells and stopped on a pin that had moved (GRT-0703 on the routed
# top), so every signal wire is removed and the top is routed again from new
# guides on the repaired placement. The layers follow each net's slack and
# resistance: in run top_signoff_6, the side ports' channel wires went to M2
# or M6 at random, and the fabric outputs missed by 34.8 ps on M2.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS) -resistance_aware
estimate_parasitics -global_routing
tpf_eco_report "on the new global routes"

# repair on the new global routes
# Sign-off read setup 10 to 12 ps worse after detailed routing than these
# estimates, and hold 6 ps worse, so the margins are wider than above.
set masters [tpf_masters $block]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 15 -skip_buffer_removal
repair_timing -hold -hold_margin 12 -skip_buffer_removal
tpf_legalize_changed $block $masters $clock_cells
global_route -end_incremental -resistance_aware -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_repair.rpt
estimate_parasitics -global_routing
tpf_eco_report "after the repair on the global routes"

tpf_eco_finish
