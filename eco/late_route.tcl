# ============================================================================
# late_route.tcl  Detailed routing and fill of the late-change ECO
# ============================================================================
# Runs inside ORFS (make run) on the global route of eco/late_repair.tcl,
# where no net has wires left: the router routes the whole block, as the
# flow does.

# With LATE_ROUTE_CONTINUE=1 the router starts from the wires of an earlier
# session that stopped at LATE_ROUTE_END_ITERATION with violations left
# (6_0_late_routed.odb), so that a long route can run in parts.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PFA_FLOW)/route_finish.tcl
if {[env_var_exists_and_non_empty LATE_ROUTE_CONTINUE] && $::env(LATE_ROUTE_CONTINUE)} {
  file copy -force $::env(RESULTS_DIR)/6_0_late_routed.odb $::env(RESULTS_DIR)/6_0_late_routed_start.odb
  file copy -force $::env(RESULTS_DIR)/6_0_late_rep.sdc $::env(RESULTS_DIR)/6_0_late_routed_start.sdc
  load_design 6_0_late_routed_start.odb 6_0_late_routed_start.sdc
} else {
  load_design 6_0_late_rep.odb 6_0_late_rep.sdc
}
set block [ord::get_db_block]
# Hard placement blockages, which eco/late_eco.tcl (LATE_BLOCK_DENSITY)
# removes after its legalization, go if any is left; the base's own are
# soft, over the mouths of the SRAM channels, and stay
set removed 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
utl::info FLW 555 "$removed placement blockages of the ECO removed"

# ============================================================================
# Detailed routing
# ============================================================================
# A violation report after every iteration, so that a route that does not
# converge shows where it stands
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1 -drc_report_iter_step 1]
if {[env_var_exists_and_non_empty LATE_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(LATE_ROUTE_END_ITERATION)
}
if {[env_var_exists_and_non_empty dbProcessNode]} {
  lappend route_args -db_process_node $::env(dbProcessNode)
}

# A pin without access makes the router stop (DRT-1231) on a net that was
# not touched; that net loses its wires and routing starts again, at most
# five times.
proc late_route {route_args} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    set ::late_route_log ""
    if {![catch {tee -variable ::late_route_log [concat detailed_route $route_args]} message]} {
      return
    }
    if {![regexp {Pin (\S+) does not have access point} $::late_route_log -> pin]} {
      error "detailed routing failed: $message"
    }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]]
    }
    if {$inst eq "NULL"} {
      error "detailed routing failed on $pin, whose cell is not in the database"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] eq "NULL"} {
      error "detailed routing failed on $pin, whose net has no wires left"
    }
    utl::warn FLW 727 "no access to $pin: net [$net getName] loses its wires, routing again"
    odb::dbWire_destroy [$net getWire]
  }
  error "detailed routing failed five times on pins without access"
}

late_route $route_args
set unrouted [unrouted_nets $block]
if {[llength $unrouted] > 0} {
  utl::error FLW 728 "[llength $unrouted] nets have no wires after detailed routing: [lrange $unrouted 0 9]"
}
orfs_write_db $::env(RESULTS_DIR)/6_0_late_routed.odb
# A route with violations left stops here, its wires kept for a session
# with LATE_ROUTE_CONTINUE=1
set handle [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
if {$violations > 0} {
  utl::error FLW 558 "$violations routing violations left; 6_0_late_routed.odb keeps the wires for LATE_ROUTE_CONTINUE=1"
}
finish_route [list late_route $route_args]
