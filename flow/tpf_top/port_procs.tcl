# buffer on a port net that has no other cell, or NULL
proc tpf_port_buffer_of {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return NULL
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return NULL
  }
  return $inst
}
