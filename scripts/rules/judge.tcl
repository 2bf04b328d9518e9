set failed 0
set passed 0
proc judge {name ok detail} {
  global failed passed
  if {$ok} {
    incr passed
    puts "pass  $name  $detail"
  } else {
    incr failed
    puts "FAIL  $name  $detail"
  }
}

# a check that cannot be measured fails on its own and ends the session
proc stop {name detail} {
  puts "FAIL  $name  $detail"
  exit 1
}

# the first five items, to close a line
proc some {items} {
  if {![llength $items]} {
    return ""
  }
  set shown [lrange $items 0 4]
  if {[llength $items] > 5} {
    lappend shown ...
  }
  return "; [join $shown ", "]"
}
