# every supply pin must sit on its net, so the flow stops here rather than at
# sign-off. The grid itself is traced once the cells are legal.
set block [ord::get_db_block]
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $open]} {
  utl::error FLW 960 "[llength $open] supply pins are unconnected, first [lrange $open 0 4]"
}
