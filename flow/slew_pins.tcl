# ============================================================================
# slew_pins.tcl  Pins over the slew limit, from the timer's own report
# ============================================================================

# Every pin that report_check_types lists as over its maximum slew, as one
# STA pin each; a name that is not one pin stops the session.
proc pfa_slew_violators {} {
  sta::with_output_to_variable text { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {[llength $pin] != 1} {
        utl::error FLW 533 "slew report names $name, which is not one pin"
      }
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
