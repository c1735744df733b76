# ============================================================================
# late_repair.tcl  Repair of the late-change ECO on its global route
# ============================================================================
# Runs inside ORFS (make run) on the global route of eco/late_grt.tcl: design
# and setup repair, as the flow's global route stage does, with every move
# and no cell held, each followed by legalization and an incremental route.
# Base cells that a repair resizes count against the ECO's limit of moved
# and resized cells; the others stay LOCKED through each legalization, so
# that only new and resized cells move.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_late_grt.odb 6_0_late_grt.sdc
source $::env(LATE_SCRIPTS)/late_common.tcl
estimate_parasitics -global_routing
utl::info FLW 539 "global route, before repair: [slack_line]"

# ============================================================================
# Repair on the global route
# ============================================================================
# On run 022's first global route, new cells that read base nets had
# stretched some of those nets to 60 fF, which left 282 slew violations and
# base paths at -243.6 ps: what the flow's global route stage repairs. No
# cell is held here, since a held cell stops buffering; the base cells that
# the repair resizes are counted below.
set design_args {}
foreach {variable option} {SLEW_MARGIN -slew_margin CAP_MARGIN -cap_margin} {
  if {[env_var_exists_and_non_empty $variable]} {
    lappend design_args $option $::env($variable)
  }
}
repair_design {*}$design_args
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/late_congestion_design.rpt
estimate_parasitics -global_routing
utl::info FLW 547 "global route, after design repair: [slack_line]"

# The slack of the worst path through a cell, from its outputs
proc inst_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      return -1e30
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
      return -1e30
    }
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

# Base cells that a round swapped to a faster threshold flavour go back to
# their start flavour where the worst path through them has the margin and
# LATE_GIVE_BACK_GUARD more: on run 022's first repair, 398 base cells were
# resized, 547 of the 699 sizings being threshold swaps, against the ECO's
# limit of 300 moved and resized. A flavour keeps the cell's footprint and
# pins, and changes its delay by a fifth or so; cells of another size stay,
# since giving those back too left drivers with 460 ps of slew. The slacks
# are read once, before any cell goes back, since timing read between
# single swaps on this parasitic estimate came out wrong by hundreds of
# picoseconds; the next round repairs what a give-back broke.
proc flavourless {name} {
  regsub {_ASAP7_75t_(SL|L|R)$} $name {} name
  return $name
}
proc give_back {margin} {
  global block start
  set back {}
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
      continue
    }
    set master [lindex [dict get $start $name] 0]
    set current [[$inst getMaster] getName]
    if {$master eq $current} {
      continue
    }
    incr count
    if {[flavourless $master] eq [flavourless $current]
        && [inst_slack $inst] >= $margin + $::env(LATE_GIVE_BACK_GUARD)} {
      lappend back $inst
    }
  }
  foreach inst $back {
    $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $start [$inst getName]] 0]]
  }
  utl::info FLW 549 "[llength $back] of $count resized base cells back to their start flavour"
}

# The repair's own estimate of the nets that it changes reads better than
# the estimate after the incremental route (+20.1 ps against -99.9 ps in run
# 022's first repair), so the repair runs in rounds, each judged on the
# route.
set margin $::env(LATE_SETUP_MARGIN)
# LATE_REPAIR_SEQUENCE orders the repair's moves. A base cell that grows is
# counted twice, resized and moved by the legalization: all 57 moved base
# cells of run 022's repair had grown.
set sequence_args {}
if {[env_var_exists_and_non_empty LATE_REPAIR_SEQUENCE]} {
  set sequence_args [list -sequence $::env(LATE_REPAIR_SEQUENCE)]
}
for {set round 1} {$round <= $::env(LATE_GRT_REPAIR_ROUNDS)} {incr round} {
  repair_timing -setup -setup_margin $::env(LATE_SETUP_MARGIN) -skip_last_gasp \
    -max_passes $::env(LATE_REPAIR_PASSES) {*}$sequence_args
  global_route -start_incremental
  give_back $margin
  repair_design {*}$design_args
  legalize
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/late_congestion_timing_$round.rpt
  estimate_parasitics -global_routing
  utl::info FLW 548 "global route, after setup repair round $round: [slack_line]"
  if {[sta::worst_slack -max] >= 0} {
    break
  }
}
# Hold, as the flow's global route stage repairs it, with its margin: the
# buffers are new cells, placed by the legalizer beside their loads
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_last_gasp \
  -max_passes $::env(LATE_REPAIR_PASSES)
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/late_congestion_hold.rpt
estimate_parasitics -global_routing
utl::info FLW 551 "global route, after hold repair: [slack_line]"

report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/late_grt_setup.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/late_grt_hold.rpt
check_placement -verbose

count_base_changes repaired 6_0_late_rep.odb
