# cells that pass a clock on, and clock gates with the name of their clock
# input, as named in ASAP7
set rules_clock_cells {^(BUF|INV|CKINV|HB|ICG)}
set rules_gate_cells {^ICG}
set rules_gate_clock_pin CLK

# {trunk leaf} nets of the clock trees from the ports named, traced through
# buffers, inverters and clock gates. A net that reaches a register, macro
# or clock gate input is a leaf net, every other net of a tree is trunk.
proc rules_clock_nets {ports} {
  global rules_clock_cells rules_gate_cells rules_gate_clock_pin
  set block [ord::get_db_block]
  set waiting {}
  foreach name $ports {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::warn RUL 20 "clock port $name not found or not connected"
      continue
    }
    lappend waiting [$bterm getNet]
  }
  set seen {}
  set trunk {}
  set leaf {}
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp $rules_clock_cells $master]} {
        set is_leaf 1
        continue
      }
      if {[regexp $rules_gate_cells $master]} {
        set is_leaf 1
        if {[[$iterm getMTerm] getName] ne $rules_gate_clock_pin} {
          continue
        }
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend waiting [$out getNet]
        }
      }
    }
    if {$is_leaf} {
      lappend leaf $net
    } else {
      lappend trunk $net
    }
  }
  return [list $trunk $leaf]
}

# Clock trunks go on CLOCK_LAYERS (such as M6-M7) and every other net on
# SIGNAL_LAYERS. Nets that insert_buffer made in a tree are signal nets, so
# every net of the trees is given the clock type first, or the router would
# route those trunks on the signal layers.
proc rules_apply_clock_layers {ports signal_layers clock_layers} {
  lassign [rules_clock_nets $ports] trunk leaf
  set marked 0
  foreach net [concat $trunk $leaf] {
    if {[$net getSigType] ne "CLOCK"} {
      $net setSigType CLOCK
      incr marked
    }
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  utl::info RUL 21 "[llength $trunk] trunk and [llength $leaf] leaf clock nets, $marked given the clock type; trunks on $clock_layers"
}
