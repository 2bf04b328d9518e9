source $::env(TPF_ROOT)/flow/common/procs.tcl

# scan flops
# every plain flop becomes the scan flop of its edge, drive and Vt, with SE on
# scan_en and SI left open until the chains are stitched after placement.
# swapMaster refuses masters with other pins, so each flop is rebuilt under
# its own name. Flops with an asynchronous reset have no scan twin and stay.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive vt]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 930 "no scan flop for [[$inst getMaster] getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 931 "$swapped flops replaced by scan flops"
