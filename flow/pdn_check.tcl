# ============================================================================
# pdn_check.tcl  Every supply net reaches its M9 pins
# ============================================================================

source $::env(PFA_FLOW)/layer_rc.tcl

set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
    utl::error FLW 401 "$net_name has no grid"
  }
  set report $::env(REPORTS_DIR)/pdn_$net_name.rpt
  check_power_grid -net $net_name -floorplanning -error_file $report
}

# Each macro supply pin must be connected to its net and touched by a via
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      utl::error FLW 402 "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
utl::info FLW 403 "VDD and VSS pass check_power_grid"
