# ============================================================================
# eco_vt.tcl  Setup ECO by threshold swaps on the routed database
# ============================================================================
# Runs inside ORFS (make run) in the ECO variant's results folder, which holds
# a copy of the routed 6_final.odb, its SDC and its extracted SPEF. Setup
# misses on the extraction are repaired by swapping cells to a faster
# threshold flavour only. The flavours of a cell share its footprint and
# pins, so no cell moves and no wire changes: the routed wires, fill and
# supply stay as they are. Run 015's buffering ECO detoured its new nets in
# the bank channels and lost 803 ps of setup (runs/015).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]

set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  utl::error FLW 521 "$spef does not exist: the ECO needs the routed database's extraction"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
utl::info FLW 522 [format "before the ECO, extracted: setup WNS %s, hold WNS %s" \
  [sta::format_time $setup_before 1] [sta::format_time $hold_before 1]]

# Footprint of every cell before the swaps
set footprints [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set footprints [$inst getName] [list [$master getName] [$master getWidth] [$master getHeight] \
    [$inst getLocation] [$inst getOrient]]
}

# Cells on the paths under the margin go to SLVT, worst paths first, a
# round at a time. The resizer's own threshold move crashed here on the
# extraction (signal 11 in repair_timing), so the swap is done directly.
proc pfa_faster_master {master} {
  if {![regsub {_ASAP7_75t_[LR]$} [$master getName] {_ASAP7_75t_SL} name]} {
    return ""
  }
  set faster [[ord::get_db] findMaster $name]
  return [expr {$faster eq "NULL" ? "" : $faster}]
}

# ECO_VT_LAUNCH=1: the register that launches such a path goes to SLVT as
# well, where its flavour has one. In run 028 every cell between
# u_lookup.d_pipe[0] and the u_snp_out places was SLVT after the first round
# and setup stood at -10.7 ps; the register, in LVT, was not swapped.
# ECO_VT_HOLD_ONLY=1: no setup or slew round, only the hold swaps below
set hold_only [expr {[env_var_exists_and_non_empty ECO_VT_HOLD_ONLY] && $::env(ECO_VT_HOLD_ONLY)}]
set launch [expr {[env_var_exists_and_non_empty ECO_VT_LAUNCH] && $::env(ECO_VT_LAUNCH)}]
set margin [expr {[env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 0}]
set paths [expr {[env_var_exists_and_non_empty ECO_VT_PATHS] ? $::env(ECO_VT_PATHS) : 50}]
for {set round 1} {$round <= ($hold_only ? 0 : 20)} {incr round} {
  set worst [sta::worst_slack_cmd max]
  if {$worst >= $margin * 1e-12} {
    break
  }
  set changed 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 \
                      -sort_by_slack -slack_max $margin] {
    # Pins run from the endpoint back to the launching register
    foreach pin [lrange [[$path_end path] pins] 1 end] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        break
      }
      if {[$master isSequential]} {
        set faster [expr {$launch ? [pfa_faster_master $master] : ""}]
        if {$faster ne "" && [get_property $pin direction] eq "output"} {
          $inst swapMaster $faster
          incr changed
        }
        break
      }
      set faster [pfa_faster_master $master]
      if {$faster ne ""} {
        $inst swapMaster $faster
        incr changed
      }
    }
  }
  utl::info FLW 529 [format "round %d: setup WNS %s, %d cells to SLVT" $round [sta::format_time $worst 1] $changed]
  if {$changed == 0} {
    break
  }
}

# Drivers of nets over the slew limit go to SLVT too, a round at a time.
# Run 019's routed database had 19 pins over 320 ps at the slow corner, all
# on one net of 35 loads behind a BUFx6f in LVT.
source $::env(PFA_FLOW)/slew_pins.tcl
for {set round 1} {$round <= ($hold_only ? 0 : 3)} {incr round} {
  set drivers [dict create]
  foreach pin [pfa_slew_violators] {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      dict set drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]] 1
    }
  }
  set changed 0
  foreach inst [dict keys $drivers] {
    set faster [pfa_faster_master [$inst getMaster]]
    if {$faster ne ""} {
      $inst swapMaster $faster
      incr changed
    }
  }
  utl::info FLW 531 [format "slew round %d: %d drivers of nets over the limit, %d to SLVT" $round [dict size $drivers] $changed]
  if {$changed == 0} {
    break
  }
}

# ECO_SRAM_LEAD_PS: an SRAM clock driver whose pins lead the register mean
# by more than this at the slow corner (nominal delays) goes to a slower
# flavour. Run 017's data-buffer pair 1 led by 80.7 ps against the bound of
# 80; its driver sram_clkbuf_1 as LVT took 12.7 ps more and left setup as it
# was (10.72 ps against 10.74 ps in a study session).
if {[env_var_exists_and_non_empty ECO_SRAM_LEAD_PS]} {
  unset_timing_derate
  set arrivals {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set arrival [get_property $pin arrival_max_rise]
    if {![[$inst getMaster] isBlock] && [string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  foreach inst [$block getInsts] {
    if {![string match sram_clkbuf_* [$inst getName]]} {
      continue
    }
    foreach flavour {SL L R} slower {L R {}} {
      set net [[$inst findITerm Y] getNet]
      set lead 0.0
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          set lead [expr {max($lead, $mean - [get_property $pin arrival_max_rise])}]
        }
      }
      if {$lead <= $::env(ECO_SRAM_LEAD_PS) || ![string match *_$flavour [[$inst getMaster] getName]] || $slower eq ""} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster [regsub {_[A-Z]+$} [[$inst getMaster] getName] _$slower]]
      utl::info FLW 530 [format "%s led by %.1f ps: now %s" [$inst getName] $lead [[$inst getMaster] getName]]
    }
  }
  read_sdc $::env(RESULTS_DIR)/6_final.sdc
}

# ECO_VT_HOLD_PINS: endpoints that sign-off finds within its hold margin
# (scripts/hold_pins.py). Each cell on the worst hold path to each of them,
# from the endpoint back to the launching register or port, goes one
# flavour slower (SLVT to LVT, LVT to RVT) where the setup slack through
# its output stays above ECO_VT_HOLD_SETUP_GUARD ps (default 50). No cell
# moves and no wire changes. Run 029's ECO route of one net left hold at
# -0.1 ps at sign-off's fast corner, behind req_hdr[26], whose path held one
# LVT buffer (input423); as RVT, a timing session on sign-off's own inputs
# read +2.4 ps there, and setup through it went from 375.7 to 366.6 ps at
# the slow corner.
proc pfa_slower_master {master} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> stem flavour]} {
    set slower [[ord::get_db] findMaster ${stem}[expr {$flavour eq "SL" ? "L" : "R"}]]
    return [expr {$slower eq "NULL" ? "" : $slower}]
  }
  return ""
}
if {[env_var_exists_and_non_empty ECO_VT_HOLD_PINS]} {
  set guard [expr {([env_var_exists_and_non_empty ECO_VT_HOLD_SETUP_GUARD] ? $::env(ECO_VT_HOLD_SETUP_GUARD) : 50) * 1e-12}]
  set slowed [dict create]
  foreach name $::env(ECO_VT_HOLD_PINS) {
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} {
      utl::error FLW 532 "ECO_VT_HOLD_PINS: no pin $name"
    }
    set path_ends [find_timing_paths -path_delay min -to $endpoint -group_path_count 1 -endpoint_path_count 1]
    if {[llength $path_ends] == 0} {
      utl::error FLW 533 "ECO_VT_HOLD_PINS: no hold path to $name"
    }
    foreach pin [lrange [[[lindex $path_ends 0] path] pins] 1 end] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} {
        break
      }
      set inst [sta::sta_to_db_inst $cell]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
        break
      }
      if {[get_property $pin direction] ne "output" || [dict exists $slowed [$inst getName]]} {
        continue
      }
      set slower [pfa_slower_master $master]
      # The property is in the user's time unit; the guard in seconds
      set setup [get_property $pin slack_max]
      if {$slower eq "" || ![string is double -strict $setup] || [sta::time_ui_sta $setup] < $guard} {
        continue
      }
      $inst swapMaster $slower
      dict set slowed [$inst getName] 1
      utl::info FLW 534 [format "hold path to %s: %s from %s to %s, setup slack through it %s" $name \
        [$inst getName] [$master getName] [$slower getName] [sta::format_time [sta::time_ui_sta $setup] 1]]
    }
  }
  utl::info FLW 535 "[dict size $slowed] cells one flavour slower on the hold paths of [llength $::env(ECO_VT_HOLD_PINS)] endpoints"
}

# Only the flavour may change: same cells, size, place and pins
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $footprints $name]} {
    utl::error FLW 523 "the ECO added the cell $name"
  }
  lassign [dict get $footprints $name] master_name width height location orient
  set master [$inst getMaster]
  if {[$master getWidth] != $width || [$master getHeight] != $height
      || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    utl::error FLW 524 "$name changed from $master_name to [$master getName] or moved"
  }
  if {[$master getName] ne $master_name} {
    foreach mterm [$master getMTerms] {
      set old [[[ord::get_db] findMaster $master_name] findMTerm [$mterm getName]]
      if {$old eq "NULL"} {
        utl::error FLW 525 "$name: pin [$mterm getName] of [$master getName] is not on $master_name"
      }
    }
    incr swapped
  }
}
if {[llength [$block getInsts]] != [dict size $footprints]} {
  utl::error FLW 526 "the ECO removed cells: [dict size $footprints] before, [llength [$block getInsts]] after"
}

set setup_after [sta::worst_slack_cmd max]
set hold_after [sta::worst_slack_cmd min]
utl::info FLW 527 [format "after %d swaps, same extraction: setup WNS %s, hold WNS %s" $swapped \
  [sta::format_time $setup_after 1] [sta::format_time $hold_after 1]]

# A round must not lose setup or hold against the extraction it started from
if {$setup_after < $setup_before || $hold_after < $hold_before} {
  utl::error FLW 528 "the ECO made timing worse: setup [sta::format_time $setup_before 1] to [sta::format_time $setup_after 1], hold [sta::format_time $hold_before 1] to [sta::format_time $hold_after 1]"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
