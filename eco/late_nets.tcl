# ============================================================================
# late_nets.tcl  Signal nets of the routed base, for cone reuse
# ============================================================================

read_db $::env(LATE_ODB)
set handle [open $::env(LATE_NETS) w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    puts $handle [$net getName]
  }
}
close $handle
