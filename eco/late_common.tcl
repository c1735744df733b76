# ============================================================================
# late_common.tcl  Procedures shared by the late-change ECO's stages
# ============================================================================
# Sourced by eco/late_grt.tcl and eco/late_repair.tcl after load_design. Reads
# the base cells that eco/late_cells.tcl listed (LATE_CELLS) into ::start.

set block [ord::get_db_block]
# The flow's scaled wire parasitics and routing adjustments
source $::env(PRE_GLOBAL_ROUTE_TCL)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_propagated_clock [all_clocks]

# ============================================================================
# Base cells
# ============================================================================
set start [dict create]
set handle [open $::env(LATE_CELLS)]
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] name master x y
  dict set start $name [list $master $x $y]
}
close $handle
if {[dict size $start] == 0} {
  utl::error FLW 740 "no base cells in $::env(LATE_CELLS)"
}

# Padding of LATE_PAD_SITES sites on each side of the new cells, for
# detailed placement: the ECO's new logic lands in the gaps of a placed
# block, and without it run 022 left 44 of 183 tiles of 10 um at 70 to 90%
# of their rows (the base: 14), and a detailed route that did not converge.
# The padding holds in this session only, so each legalization sets it.
proc pad_new_cells {insts} {
  if {![env_var_exists_and_non_empty LATE_PAD_SITES] || $::env(LATE_PAD_SITES) == 0} {
    return
  }
  set padded [lmap inst $insts {sta::find_instance [$inst getName]}]
  set_placement_padding -instances $padded -left $::env(LATE_PAD_SITES) -right $::env(LATE_PAD_SITES)
}

# Legalization: base cells of their start width are LOCKED around it, so
# that only new cells and base cells that grew move. A threshold swap keeps
# the width; with only the base cells of their start size locked, run 022
# moved 58 base cells, each counted against the ECO's limit.
proc legalize {} {
  global block start
  pad_new_cells [lmap inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} continue
    set inst
  }]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set master [[ord::get_db] findMaster [lindex [dict get $start $name] 0]]
    if {$master ne "NULL" && [$master getWidth] == [[$inst getMaster] getWidth]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc slack_line {} {
  return [format "worst setup slack %.1f ps, total %.1f ns, worst hold slack %.1f ps, %d slew and %d capacitance violations" \
    [sta::worst_slack -max] [expr {[sta::total_negative_slack -max] / 1000.0}] [sta::worst_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Moved and resized base cells, written to the counts report; a database
# over the limit is kept for study under another name
proc count_base_changes {stage odb} {
  global block start
  set moved 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
      continue
    }
    lassign [dict get $start $name] master x y
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    }
    if {[list $x $y] ne [$inst getLocation]} {
      incr moved
    }
  }
  set line [format "late-eco: %s: moved cells %d, resized cells %d, moved and resized %d of %d allowed" \
    $stage $moved $resized [expr {$moved + $resized}] $::env(LATE_MAX_CHANGED)]
  utl::info FLW 745 $line
  set handle [open $::env(REPORTS_DIR)/late_eco_counts.txt a]
  puts $handle $line
  close $handle
  if {$moved + $resized > $::env(LATE_MAX_CHANGED)} {
    orfs_write_db $::env(RESULTS_DIR)/[file rootname $odb]-failed.odb
    utl::error FLW 746 "$moved moved and $resized resized cells exceed the limit of $::env(LATE_MAX_CHANGED)"
  }
  orfs_write_db $::env(RESULTS_DIR)/$odb
  orfs_write_sdc $::env(RESULTS_DIR)/[file rootname $odb].sdc
}
