# masters of core cells with at least MIN_PINS signal and clock pins, taken
# from the LEFs as loaded
proc rules_padded_masters {{min_pins 5}} {
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isCore]} {
        continue
      }
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
          incr signals
        }
      }
      if {$signals >= $min_pins} {
        lappend found [$master getName]
      }
    }
  }
  return $found
}

# The padding is kept only in the session, so every step that legalizes
# (global and detailed placement, clock tree, global route) must call this.
proc rules_apply_padding {{min_pins 5} {sites 1}} {
  set padded [rules_padded_masters $min_pins]
  set_placement_padding -masters $padded -left $sites -right $sites
  utl::info RUL 1 "padding of $sites site on each side of [llength $padded] masters with $min_pins or more signal pins"
}
