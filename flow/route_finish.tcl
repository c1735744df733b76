# ============================================================================
# route_finish.tcl  Steps after an ECO's detailed route
# ============================================================================
# Sourced by flow/eco_route.tcl and eco/late_route.tcl.

# Detailed routing skips a net without a global route and reports no
# violation for it (run 014: four gated clock nets of the split left open).
# Every signal net with two or more connections must have wires.
proc unrouted_nets {block} {
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  return $unrouted
}

# Antenna repair, with a second route (route_command) where the check finds
# a violation, then fill and supply connections; the result is written as
# 6_1_fill.odb and .sdc, from which the flow's final report extracts the new
# wires and times the result.
proc finish_route {route_command} {
  set block [ord::get_db_block]
  if {[check_antennas]} {
    repair_antennas
    uplevel #0 $route_command
    set unrouted [unrouted_nets $block]
    if {[llength $unrouted] > 0} {
      utl::error FLW 541 "[llength $unrouted] nets have no wires after the antenna repair: [lrange $unrouted 0 9]"
    }
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
