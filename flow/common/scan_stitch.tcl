source $::env(TPF_ROOT)/flow/common/procs.tcl

# the flop that the first stage of a synchronizer feeds, through at most an
# inverter, or NULL.
proc tpf_sync_partner {inst flops} {
  set nets [list [[$inst findITerm QN] getNet]]
  foreach iterm [[lindex $nets 0] getITerms] {
    if {[string match INV* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal]} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [$iterm getInst] in $flops} {
        return [$iterm getInst]
      }
    }
  }
  return NULL
}

# stitch the scan flops of one clock into chains between the named ports.
# The flops are cut by height into one band per chain, and each band is run
# as a loop that starts and ends at the side of its ports. The second stage
# of a synchronizer follows its first stage on the chain, so that the first
# stage still feeds nothing else.
proc tpf_stitch {flops inputs outputs} {
  set block [ord::get_db_block]
  set chains [llength $inputs]
  set partners {}
  foreach inst $flops {
    if {[string match *.stage1* [$inst getName]]} {
      set partner [tpf_sync_partner $inst $flops]
      if {$partner ne "NULL"} {
        dict set partners $inst $partner
      }
    }
  }
  set placed {}
  foreach inst $flops {
    if {$inst in [dict values $partners]} {
      continue
    }
    set box [$inst getBBox]
    lappend placed [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set placed [lsort -integer -index 2 $placed]
  lassign [tpf_die] die_x0 die_y0 die_x1 die_y1
  set port_box [[lindex [[$block findBTerm [lindex $inputs 0]] getBPins] 0] getBBox]
  set east [expr {[$port_box xMin] > ($die_x0 + $die_x1) / 2}]
  set outward [expr {$east ? "-decreasing" : "-increasing"}]
  set inward [expr {$east ? "-increasing" : "-decreasing"}]

  set count [llength $placed]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $placed [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set half [expr {[llength $band] / 2}]
    set order [concat \
      [lsort -integer $outward -index 1 [lrange $band 0 [expr {$half - 1}]]] \
      [lsort -integer $inward -index 1 [lrange $band $half end]]]

    set stitched {}
    foreach entry $order {
      lappend stitched [lindex $entry 0]
      if {[dict exists $partners [lindex $entry 0]]} {
        lappend stitched [dict get $partners [lindex $entry 0]]
      }
    }

    set net [tpf_port_buffer [lindex $inputs $chain] input]
    foreach inst $stitched {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }
    tpf_port_buffer [lindex $outputs $chain] output $net
    utl::info FLW 941 "chain [lindex $inputs $chain] to [lindex $outputs $chain]: [llength $stitched] flops"
  }
}

# a buffer beside the port, so that the port drives or is driven by one cell.
# An output is taken off the tie cell that held it low, and the tie cell goes
# when nothing else uses it.
proc tpf_port_buffer {port_name direction {source NULL}} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set name [string map {[ _ ] _} $port_name]
  set buffer [odb::dbInst_create $block $buffer_master scan_buffer_$name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED

  set port_net [$bterm getNet]
  if {$direction eq "input"} {
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block $name]
      $bterm connect $port_net
    }
    set inner [odb::dbNet_create $block scan_chain_$name]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner
    return $inner
  }

  if {$port_net ne "NULL"} {
    $bterm disconnect
    foreach iterm [$port_net getITerms] {
      set cell [$iterm getInst]
      if {[string match TIE* [[$cell getMaster] getName]] && [llength [$port_net getITerms]] == 1 && [llength [$port_net getBTerms]] == 0} {
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $port_net
        break
      }
    }
  }
  set port_net [odb::dbNet_create $block scan_out_$name]
  $bterm connect $port_net
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $port_net
  return $port_net
}

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {[info exists ::env(TPF_SCAN_DOMAINS)]} {
  # top: one group of chains for each clock
  foreach {clock inputs outputs} $::env(TPF_SCAN_DOMAINS) {
    set own {}
    foreach cell [all_registers -clock $clock -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst in $flops} {
        lappend own $inst
      }
    }
    tpf_stitch $own $inputs $outputs
  }
} else {
  tpf_stitch $flops [tpf_ports scan_in*] [tpf_ports scan_out*]
}
