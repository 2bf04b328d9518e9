# procedures of the top's ECO stages

# detailed route of an ECO pass, again after DRT-1231
# The router can stop with DRT-1231, a pin without access point, on a cell
# that the pass did not touch (run clean_signoff_2, second pass, at the scan
# input of u_link.u_in_buffer.tail[123]). The wires of every net on the cells
# within 2 um of that pin are then destroyed and the route runs again from
# the guides. On a second stop every signal net is routed again. The log
# names the cell as odb does, with its brackets escaped; a name without the
# escapes is tried as well.
rename detailed_route tpf_stock_detailed_route

proc tpf_destroy_wires {nets} {
  set destroyed 0
  foreach net $nets {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}

proc detailed_route {args} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    # the error's text reaches the log alone
    utl::teeStringBegin
    set failed [catch {tpf_stock_detailed_route {*}$args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {$attempt > 2 || ![string match *DRT-1231* $message]} {
      error $message
    }

    set inst NULL
    if {$attempt == 1 && [regexp {DRT-1231\] Pin (\S+)/[^/ ]+ does not have access point} $log -> name]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
    }
    if {$inst eq "NULL"} {
      set nets [$block getNets]
    } else {
      set box [$inst getBBox]
      set margin [$block micronsToDbu 2.0]
      set left [expr {[$box xMin] - $margin}]
      set bottom [expr {[$box yMin] - $margin}]
      set right [expr {[$box xMax] + $margin}]
      set top [expr {[$box yMax] + $margin}]
      set nets {}
      foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] >= $left && [$other_box xMin] <= $right && [$other_box yMax] >= $bottom && [$other_box yMin] <= $top} {
          foreach iterm [$other getITerms] {
            if {[$iterm getNet] ne "NULL"} {
              lappend nets [$iterm getNet]
            }
          }
        }
      }
      set nets [lsort -unique $nets]
    }
    utl::warn FLW 990 "detailed route stopped on DRT-1231, attempt $attempt: [tpf_destroy_wires $nets] nets to route again"
  }
}

# wires of every signal net on the given cells destroyed, so that the
# incremental global route and the detailed route lay them again; returns
# how many
proc tpf_reroute_insts {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  set rerouted 0
  foreach net [lsort -unique $nets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  return $rerouted
}

# later clock for the registers whose names match one of the patterns: each
# leaf net's group of them gets a chain of STAGES clock buffers of its own at
# the group's centroid, named PREFIX, the group's number and the stage's
# letter after the first; returns the number of groups
proc tpf_delay_clock_pins {block buffer patterns prefix {stages 1}} {
  set groups {}
  foreach inst [$block getInsts] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict lappend groups [[$iterm getNet] getName] $iterm
    }
  }
  set count 0
  dict for {net iterms} $groups {
    set names {}
    for {set stage 0} {$stage < $stages} {incr stage} {
      set name $prefix$count[lindex {{} b c d} $stage]
      set inst [tpf_centroid_buffer $net $iterms $buffer $name]
      set net [[$inst findITerm Y] getNet]
      $net setSigType CLOCK
      set net [$net getName]
      lappend names [$inst getName]
    }
    utl::info FLW 988 "[llength $iterms] clock pins moved behind [join $names { and }]"
    incr count
  }
  return $count
}
