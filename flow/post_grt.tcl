# ============================================================================
# post_grt.tcl  Slew repair on the final global route
# ============================================================================

# The flow's last incremental reroutes, after timing repair and power
# recovery, detour some long nets around the bank row, and no repair sees
# them afterwards. Run 013's 5_1_grt.odb already held its worst extracted
# slew misses with the scaled estimate (wire19584/A 469.7 ps against 479.6 ps
# extracted), on two-pin nets of about 100 um half perimeter routed over
# 250 um. Each round repairs slew and capacitance on the current route and
# reroutes what changed. The first round runs whatever the count, since
# repair aims below the limit by SLEW_MARGIN.
set rounds $::env(PFA_GRT_SLEW_ROUNDS)
estimate_parasitics -global_routing
for {set round 1} {$round <= $rounds} {incr round} {
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  utl::info FLW 450 "slew repair round $round: $slews slew and $caps capacitance violations"
  if {$round > 1 && $slews == 0 && $caps == 0} {
    break
  }
  repair_design_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_$round.rpt
  estimate_parasitics -global_routing
}

report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
utl::info FLW 451 "after slew repair: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
