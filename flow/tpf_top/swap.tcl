source $::env(TPF_ROOT)/flow/common/eco_load.tcl
tpf_eco_report "before the swaps"
set hold_before [sta::format_time [sta::worst_slack_cmd min] 3]

# SLVT on paths under 20 ps of setup slack
# The ECO's last repair ran on global routes, and the detailed route read up
# to 26 ps worse on the fabric outputs' channel wires in run top_eco_5. An
# SLVT cell has the footprint and pins of its RVT and LVT twins, so a swap
# on the routed top needs no new wire. repair_timing's own VT swap stopped
# with a segmentation fault here, so the cells are swapped path by path. The
# margin covers the port budgets timed flat: with the slices' registers in
# the mean clock arrival, it lies 12 ps later than at the top alone, and the
# inputs read down to -11.1 ps flat after the swaps of run top_swap_1. A cell
# with under 15 ps of hold slack through it keeps its threshold.
set swapped 0
for {set round 0} {$round < 8} {incr round} {
  set candidates {}
  foreach end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 20] {
    foreach pin [[$end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [$iterm getNet] eq "NULL" ||
          [[$iterm getNet] getSigType] eq "CLOCK" || [tpf_slvt_master [$inst getMaster]] eq "NULL"} {
        continue
      }
      dict set candidates [$inst getName] $inst
    }
  }
  set chosen {}
  dict for {name inst} $candidates {
    set hold {}
    foreach output [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      lappend hold [get_property $output slack_min]
    }
    if {[tcl::mathfunc::min {*}$hold] >= 15} {
      lappend chosen $inst
    }
  }
  foreach inst $chosen {
    $inst swapMaster [tpf_slvt_master [$inst getMaster]]
  }
  set count [llength $chosen]
  utl::info FLW 991 "round $round: $count of [dict size $candidates] cells to SLVT"
  incr swapped $count
  if {$count == 0} {
    break
  }
}

# drivers of pins and ports over the slew limit
proc tpf_net_of {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    return [get_nets -of_objects $pin]
  }
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 995 "slew report names $name, which is neither a pin nor a connected port"
  }
  return [get_nets [[$bterm getNet] getName]]
}
foreach name [tpf_slew_pins] {
  foreach driver [get_pins -of_objects [tpf_net_of $name] -filter "direction == output"] {
    set inst [[sta::sta_to_db_pin $driver] getInst]
    set master [tpf_slvt_master [$inst getMaster]]
    if {$master ne "NULL"} {
      utl::info FLW 992 "slew at $name: [$inst getName] to [$master getName]"
      $inst swapMaster $master
      incr swapped
    }
  }
}
utl::info FLW 993 "$swapped cells to SLVT"
tpf_eco_report "after the swaps"

# a swap speeds up its cell's hold paths too. The stage fails where the
# swaps worsen hold by more than 1 ps; a miss that was there before them is
# left to the second ECO pass (flow/tpf_top/eco_second.tcl).
set hold_after [sta::format_time [sta::worst_slack_cmd min] 3]
if {$hold_after < $hold_before - 1.0} {
  utl::error FLW 994 [format "worst hold slack %.2f ps after the swaps, %.2f ps before" $hold_after $hold_before]
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
