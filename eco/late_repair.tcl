# ============================================================================
# late_repair.tcl  Setup repair of the late-change ECO on its global route
# ============================================================================
# Runs inside ORFS (make run) on the global route that eco/late_eco.tcl
# kept. The repair there ends on its first move that touches a held net
# (ODB-0372), so the new logic leaves it unrepaired: -212.2 ps on placement
# parasitics at the slow corner. Here the base cells that share no net with
# a new cell are dont_touch, and repair_timing only sizes and swaps flavours,
# since pin swaps, clones and buffers before a held cell stop it (ODB-0370,
# RSZ-3006). Base cells that it resizes count against the ECO's limit of
# moved and resized cells; the others keep their places through the
# legalization. Wires are not touched: the sized cells keep their nets, and
# detailed routing takes their pins as they are.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_late_grt.odb 6_0_late_grt.sdc
set block [ord::get_db_block]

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

# ============================================================================
# Repair
# ============================================================================
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
utl::info FLW 742 [format "before repair: worst setup slack %.1f ps" [sta::worst_slack -max]]
if {[catch {repair_timing -setup -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffering \
              -max_passes $::env(LATE_REPAIR_PASSES)} message]} {
  utl::error FLW 743 "repair_timing stopped: $message"
}
utl::info FLW 744 [format "after repair: worst setup slack %.1f ps" [sta::worst_slack -max]]
foreach inst $held {
  $inst setDoNotTouch 0
}

# ============================================================================
# Legalization and counts
# ============================================================================
set resized 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    continue
  }
  if {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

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
set line [format "late-eco: repaired: moved cells %d, resized cells %d, moved and resized %d of %d allowed" \
  $moved $resized [expr {$moved + $resized}] $::env(LATE_MAX_CHANGED)]
utl::info FLW 745 $line
set handle [open $::env(REPORTS_DIR)/late_eco_counts.txt a]
puts $handle $line
close $handle
if {$moved + $resized > $::env(LATE_MAX_CHANGED)} {
  utl::error FLW 746 "$moved moved and $resized resized cells exceed the limit of $::env(LATE_MAX_CHANGED)"
}

orfs_write_db $::env(RESULTS_DIR)/6_0_late_rep.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_late_rep.sdc
