# ============================================================================
# late_grt.tcl  Sizing and global route of the late-change ECO
# ============================================================================
# Runs inside ORFS (make run) on the placement that eco/late_eco.tcl kept:
#   1. setup repair on placement parasitics, by sizing alone, with the base
#      cells that share no net with a new cell held: pin swaps, clones and
#      buffers before a held cell stop repair_timing (ODB-0370, RSZ-3006);
#   2. the global route of the whole block, with no wire kept.
# Base cells that the sizing resizes count against the ECO's limit of moved
# and resized cells; the others stay LOCKED through the legalization.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_late_place.odb 6_0_late_place.sdc
source $::env(LATE_SCRIPTS)/late_common.tcl

# ============================================================================
# 1. Sizing on placement parasitics
# ============================================================================
set is_new [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} {
    dict set is_new $inst 1
  }
}
set free [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[dict exists $is_new [$iterm getInst]]} {
      foreach other [$net getITerms] {
        dict set free [$other getInst] 1
      }
      break
    }
  }
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $free $inst] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
utl::info FLW 741 "[dict size $is_new] new cells; [llength $held] base cells held"

estimate_parasitics -placement
utl::info FLW 742 "placement, before repair: [slack_line]"
if {[catch {repair_timing -setup -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffering \
              -max_passes $::env(LATE_REPAIR_PASSES)} message]} {
  utl::error FLW 743 "repair_timing stopped: $message"
}
utl::info FLW 744 "placement, after repair: [slack_line]"
foreach inst $held {
  $inst setDoNotTouch 0
}
legalize
check_placement -verbose

# ============================================================================
# 2. Global routing
# ============================================================================
# Every signal net loses its wires and is routed again, as in the flow: an
# incremental route of the 10,636 nets that the change touched took 90
# minutes on one thread and ended congested, and detailed routing from it
# did not converge (run 020), while the flow's global route of the block
# takes about 20 minutes. The clock nets keep their routed wires, which
# detailed routing starts from: the tree keeps its cells and places, and in
# run 022's first repair the global route of its upper nets grew by up to
# 8 fF and moved launch clocks 25 ps later.
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
utl::info FLW 538 "$unwired signal nets lose their wires"
set access_args {}
foreach {variable option} {dbProcessNode -db_process_node VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                           VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[env_var_exists_and_non_empty $variable]} {
    lappend access_args $option $::env($variable)
  }
}
pin_access {*}$access_args
set route_args [list -congestion_report_file $::env(REPORTS_DIR)/late_congestion.rpt]
if {[env_var_exists_and_non_empty LATE_GRT_ITERATIONS]} {
  lappend route_args -congestion_iterations $::env(LATE_GRT_ITERATIONS) -verbose
} else {
  lappend route_args {*}$::env(GLOBAL_ROUTE_ARGS)
}
global_route {*}$route_args
estimate_parasitics -global_routing
utl::info FLW 550 "global route: [slack_line]"

count_base_changes "global route" 6_0_late_grt.odb
