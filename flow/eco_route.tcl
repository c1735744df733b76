# ============================================================================
# eco_route.tcl  Detailed routing, antenna repair and fill of the timing ECO
# ============================================================================
# flow/eco_hold.tcl sources this file once its incremental global route is
# written as 6_0_eco_grt.odb. Run alone (make run), it loads that database.
#
# A pin without an access point stops the router (DRT-1231), often on a net
# that the ECO did not touch. The router keeps the state of a stopped run
# within its session: run 026's ECO, routed again in the same session after
# DRT-1231, began its next run at 4,319 violations and stood at 4,395 after
# six iterations, with shorts on every layer from M2 to M7. The net of such a
# pin is therefore added to 6_0_eco_rip.txt and the session ends with an
# error; make eco starts a new session, which loads 6_0_eco_grt.odb, removes
# the wires of every net listed there and routes from the start. The nets
# keep their global-route guides, which the database holds.

source $::env(PFA_FLOW)/route_finish.tcl
if {![info exists ::eco_grt_loaded]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 6_0_eco_grt.odb 6_0_eco_grt.sdc
}
set block [ord::get_db_block]

set rip_file $::env(RESULTS_DIR)/6_0_eco_rip.txt
if {[file exists $rip_file]} {
  set handle [open $rip_file]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  set ripped 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 534 "net $name of $rip_file is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr ripped
    }
  }
  utl::info FLW 535 "$ripped nets of [llength $names] listed without pin access lose their wires"
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
# The flow's routing stops early (DETAILED_ROUTE_END_ITERATION); the ECO
# routes to the router's own limit unless ECO_ROUTE_END_ITERATION says less.
if {[env_var_exists_and_non_empty ECO_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
}
if {[env_var_exists_and_non_empty dbProcessNode]} {
  lappend route_args -db_process_node $::env(dbProcessNode)
}

proc eco_route {route_args rip_file} {
  set block [ord::get_db_block]
  set ::eco_route_log ""
  if {![catch {tee -variable ::eco_route_log [concat detailed_route $route_args]} message]} {
    return
  }
  if {![regexp {Pin (\S+) does not have access point} $::eco_route_log -> pin]} {
    error "detailed routing failed: $message"
  }
  set slash [string last / $pin]
  set inst_name [string range $pin 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "detailed routing failed on $pin, whose cell is not in the database"
  }
  set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
  set handle [open $rip_file a]
  puts $handle [$net getName]
  close $handle
  utl::error FLW 536 "no access to $pin: net [$net getName] is listed in $rip_file for a new session"
}

eco_route $route_args $rip_file
set unrouted [unrouted_nets $block]
if {[llength $unrouted] > 0} {
  utl::error FLW 540 "[llength $unrouted] nets have no wires after detailed routing: [lrange $unrouted 0 9]"
}
# The routed database is kept before the steps that can still fail
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_routed.odb
finish_route [list eco_route $route_args $rip_file]
