# ============================================================================
# eco_hold.tcl  Timing ECO on the routed database
# ============================================================================
# Runs inside ORFS (make run) in the ECO variant's results folder, which holds
# a copy of the routed 6_final.odb, its SDC and its extracted SPEF. Slew,
# hold and setup misses that the extracted parasitics show are repaired with
# new buffers, clones and resized cells; only new and resized cells move.
# Nets whose pins changed lose their wires and are routed again
# incrementally, or, with ECO_REROUTE=all, the whole block is routed again.
# The result is written as 6_1_fill.odb and .sdc, from which the flow's final
# report and GDS steps run.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
# Each flow step sets the cells that repair may not use; load_design does
# not. Without it, run 011's repair took HB1xp67 for a wire buffer that then
# drove 50 fF at 809 ps of slew.
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]

set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  utl::error FLW 501 "$spef does not exist: the ECO needs the routed database's extraction"
}
# The kit has one set of extraction rules, so both corners read the same file
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

proc slack_line {tag} {
  utl::info FLW 502 [format "%s: setup WNS %s, hold WNS %s, %d setup and %d hold endpoints failing" $tag \
    [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::worst_slack_cmd min] 1] \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}
slack_line "before the ECO, extracted"

# Connections of every net before the edits
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set before [net_pins $block]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Fill cells leave; start cells are locked so that only new cells move
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

# ECO_REROUTE=all: the whole block is routed again after the edits, global
# and detailed, as the flow routes it. Run 008's ECO routed the whole block
# anyway from its old wires (74,423 violations after iteration 0, more than
# the flow's first route); run 010's incremental global route of 6,580 nets
# ran on one thread for over 16 minutes and was stopped, and run 013 found
# the cause (below).
set reroute_all [expr {[env_var_exists_and_non_empty ECO_REROUTE] && $::env(ECO_REROUTE) eq "all"}]
if {!$reroute_all} {
  # The incremental global route counts the existing wires against the
  # flow's layer capacities, so it gets the flow's adjustments first
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -start_incremental
}
# Every edit from here on, the gate split too, is seen by the incremental
# route. In run 014 the split ran before -start_incremental, the four new
# gated nets that no later step touched got no global route, and detailed
# routing left them open while reporting no violation.

# Clock gates that drive their registers directly (flow/flatten_gates.tcl)
# and whose gated net is slow on the routed wires are split in two by the
# placement of their registers (flow/clone_gates.tcl), where the two halves'
# half perimeters add up least: each half gets a gate at its centre. Run 010
# signed off with a clock slew of 68.2 ps against
# 60 ps at the typical corner on such nets (20 registers behind an ICGx5 over
# about 45 um); an ICGx8DC in place of the ICGx5 brought the worst only to
# 59.5 ps in a timing session on run 010's extraction, since the wire
# dominates. ECO_GATE_SLEW (ps at the slow corner, as this session times)
# selects the gates; unset, no gate is split.
if {[env_var_exists_and_non_empty ECO_GATE_SLEW]} {
  source $::env(PFA_FLOW)/clone_gates.tcl
  set slow_gates {}
  foreach gate [get_cells -hierarchical *] {
    if {![string match ICG* [get_property $gate ref_name]]} {
      continue
    }
    set inst [sta::sta_to_db_inst $gate]
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $gate -filter "direction==output"]] \
                   -filter "direction==input"] {
      set slew [get_property $pin slew_max_rise]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if {$worst > $::env(ECO_GATE_SLEW) && [llength $sinks] >= 2} {
      lappend slow_gates [list $inst $sinks $worst]
    }
  }
  set gate_copies 0
  foreach entry $slow_gates {
    lassign $entry inst sinks worst
    set groups [pfa_cut_sinks $sinks]
    utl::info FLW 510 [format "clock gate %s: %d registers, slew %.1f ps, split in %d" \
      [$inst getName] [llength $sinks] $worst [llength $groups]]
    incr gate_copies [pfa_split_gate $inst $groups _eco]
  }
  utl::info FLW 509 "[llength $slow_gates] clock gates over $::env(ECO_GATE_SLEW) ps split: $gate_copies copies"
}

set margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 2}]
# Routed wires longer than the global route's break slew limits (run 008:
# 499 pins at the slow corner); those are mended first.
# The flow's slew and capacitance margins (SLEW_MARGIN, CAP_MARGIN) hold
# here too. ECO_SETUP_MARGIN (ps, default 0) leaves room for the change that
# new routing brings to the wires that it replaces.
set design_args {}
foreach {variable option} {SLEW_MARGIN -slew_margin CAP_MARGIN -cap_margin} {
  if {[env_var_exists_and_non_empty $variable]} {
    lappend design_args $option $::env($variable)
  }
}
set setup_margin [expr {[env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 0}]
# ECO_HOLD_PINS names the endpoints that sign-off found short of hold:
# ECO_HOLD_BUFFERS buffers of ECO_HOLD_CELL go in front of them, and nothing
# else is repaired. Sign-off and this session time port paths apart
# (sign-off's own driver and load at the ports), so the list comes from
# sign-off's hold figures: south_k missed by 8.4 ps at
# u_snp_out.credit_in_q/D only, from the port snp_credit. The endpoints on
# one net share one chain, at their centre, which drives them all: in run
# 026, 722 endpoints behind input ports sat on far fewer nets (the request
# header bit that feeds place_q of all 8 request places, for one).
if {[env_var_exists_and_non_empty ECO_HOLD_PINS]} {
  set hold_cell [lindex [get_lib_cells */$::env(ECO_HOLD_CELL)] 0]
  set dbu [$block getDbUnitsPerMicron]
  set groups [dict create]
  foreach name $::env(ECO_HOLD_PINS) {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      utl::error FLW 514 "hold endpoint $name not found"
    }
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
  # ECO_HOLD_WHOLE_NET=1: the chain drives every load of each listed net,
  # so that no load keeps the net's driver unloaded and faster. In a timing
  # session on sign-off's fast-corner extraction of run 026, chains before
  # the listed loads alone brought those to +0.3 ps, but 34 other loads of
  # the same nets, 2 ps or more inside hold before, then missed it by up to
  # 3.9 ps.
  if {[env_var_exists_and_non_empty ECO_HOLD_WHOLE_NET] && $::env(ECO_HOLD_WHOLE_NET)} {
    foreach net_name [dict keys $groups] {
      set net [get_nets [string map {[ \\[ ] \\]} $net_name]]
      dict set groups $net_name [get_pins -of_objects $net -filter "direction == input"]
    }
  }
  # ECO_HOLD_DEEP_PINS: endpoints that sign-off found further short of
  # hold (below HOLD_ECO_DEEP_NS); their nets get one buffer more. In the
  # same timing session, two buffers on every listed net left the net of
  # req_hdr[3], -17.9 ps before, at -1.4 ps.
  set deep_nets [dict create]
  if {[env_var_exists_and_non_empty ECO_HOLD_DEEP_PINS]} {
    foreach name $::env(ECO_HOLD_DEEP_PINS) {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {[llength $pin] != 1} {
        utl::error FLW 514 "hold endpoint $name not found"
      }
      dict set deep_nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  set added 0
  dict for {net_name pins} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set location [list [expr {$sum_x / [llength $pins] / $dbu}] [expr {$sum_y / [llength $pins] / $dbu}]]
    set chain [expr {$::env(ECO_HOLD_BUFFERS) + ([dict exists $deep_nets $net_name] ? 1 : 0)}]
    for {set count 0} {$count < $chain} {incr count} {
      insert_buffer -buffer_cell $hold_cell -load_pins $pins -location $location \
        -buffer_name eco_hold_buf_$added -net_name eco_hold_net_$added
      incr added
    }
  }
  set loads 0
  dict for {net_name pins} $groups {
    incr loads [llength $pins]
  }
  utl::info FLW 515 "$added hold buffers ($::env(ECO_HOLD_CELL)) at [llength $::env(ECO_HOLD_PINS)] listed endpoints, $loads loads on [dict size $groups] nets, [dict size $deep_nets] nets with a buffer more"
  report_checks -path_delay min -group_path_count 5 -format end
} elseif {![env_var_exists_and_non_empty ECO_HOLD_ONLY] || !$::env(ECO_HOLD_ONLY)} {
  repair_design -verbose {*}$design_args
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -verbose
  repair_timing -hold -hold_margin $margin -setup_margin 0 -verbose
}
# ECO_SLEW_SPLIT: a net over the slew limit on the routed extraction gets a
# buffer of ECO_SLEW_CELL for the half of its loads farthest from its
# driver, at that half's centre. Run 019's routed database had 19 pins over
# 320 ps at the slow corner, all on one net of 35 loads behind a BUFx6f,
# which a faster flavour of the same buffer did not bring under the limit.
if {[env_var_exists_and_non_empty ECO_SLEW_SPLIT] && $::env(ECO_SLEW_SPLIT)} {
  source $::env(PFA_FLOW)/slew_pins.tcl
  set slew_cell [lindex [get_lib_cells */$::env(ECO_SLEW_CELL)] 0]
  set dbu [$block getDbUnitsPerMicron]
  set slow_nets [dict create]
  foreach pin [pfa_slew_violators] {
    dict set slow_nets [sta::sta_to_db_net [get_nets -of_objects $pin]] 1
  }
  set split 0
  foreach net [dict keys $slow_nets] {
    set net_name [$net getName]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      if {[$iterm isOutputSignal]} {
        set driver [list $x $y]
      } else {
        lappend loads [list $iterm $x $y]
      }
    }
    if {$driver eq "" || [llength $loads] < 2 || [llength [$net getBTerms]] > 0 || [$net getSigType] eq "CLOCK"} {
      utl::warn FLW 517 "net $net_name is over the slew limit but has no driver cell and two loads: not split"
      continue
    }
    lassign $driver dx dy
    set far [lrange [lsort -real -decreasing -index 0 [lmap load $loads {
      lassign $load iterm x y
      list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y
    }]] 0 [expr {([llength $loads] + 1) / 2 - 1}]]
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $far {
      lassign $entry distance iterm x y
      lappend pins [get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set cx [expr {$sum_x / [llength $far] / $dbu}]
    set cy [expr {$sum_y / [llength $far] / $dbu}]
    insert_buffer -buffer_cell $slew_cell -load_pins $pins -location [list $cx $cy] \
      -buffer_name eco_slew_buf_$split -net_name eco_slew_net_$split
    utl::info FLW 518 [format "net %s: %d of %d loads behind eco_slew_buf_%d at (%.1f, %.1f) um" \
      $net_name [llength $far] [llength $loads] $split $cx $cy]
    incr split
  }
  utl::info FLW 519 "$split nets over the slew limit split"
}
slack_line "after repair, new nets estimated"
# A resized cell stays locked from above, and a locked cell that grew
# overlaps its neighbours: detailed placement does not move it (run 010: 25
# overlaps, seen only by check_placement after routing). Resized cells are
# unlocked first, so that only new and resized cells move.
set resized 0
foreach iname $locked {
  set inst [$block findInst $iname]
  if {$inst ne "NULL" && [lindex [dict get $locations $iname] 1] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    incr resized
  }
}
utl::info FLW 508 "$resized resized cells may move in detailed placement"

# Cells at the mouths of the bank channels get ECO_MOUTH_PAD free sites on
# each side and may move, so that detailed placement spreads them out of the
# mouth. Every net of a bank pair's pins turns there from the channel's
# vertical wires to the horizontal ones, over the channel's own cells and
# under the M5 straps' via stacks: run 010's detailed routing ended with 117
# of its 128 violations in the mouth between banks 2 and 3 (x 66 to 69 um,
# y 86 to 95 um), at 59% cell utilization there against 35% beside it. A
# global-route capacity cut over the mouths was tried on run 010's tree
# database instead: with set_global_routing_region_adjustment, the tool
# dropped the layer adjustments everywhere (M2 capacity 1,603,659 against
# 563,174) and overflowed; it was not kept. The mouth spans from
# ECO_MOUTH_BELOW_UM under the banks' top edge to ECO_MOUTH_ABOVE_UM above it.
if {[env_var_exists_and_non_empty ECO_MOUTH_PAD] && $::env(ECO_MOUTH_PAD) > 0} {
  set dbu [$block getDbUnitsPerMicron]
  set below [expr {round(([env_var_exists_and_non_empty ECO_MOUTH_BELOW_UM] ? $::env(ECO_MOUTH_BELOW_UM) : 2) * $dbu)}]
  set above [expr {round(([env_var_exists_and_non_empty ECO_MOUTH_ABOVE_UM] ? $::env(ECO_MOUTH_ABOVE_UM) : 12) * $dbu)}]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      set box [$inst getBBox]
      lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set banks [lsort -integer -index 0 $banks]
  set mouths {}
  for {set i 0} {$i + 1 < [llength $banks]} {incr i} {
    lassign [lindex $banks $i] lx0 ly0 lx1 ly1
    lassign [lindex $banks [expr {$i + 1}]] rx0 ry0 rx1 ry1
    if {$rx0 > $lx1 && $rx0 - $lx1 <= 20 * $dbu && $ly1 == $ry1} {
      lappend mouths [list $lx1 [expr {$ly1 - $below}] $rx0 [expr {$ly1 + $above}]]
    }
  }
  if {[llength $mouths] == 0} {
    utl::error FLW 512 "ECO_MOUTH_PAD is set, but no bank channel was found"
  }
  set padded {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"
        || [$inst getPlacementStatus] ni {PLACED LOCKED}} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach mouth $mouths {
      lassign $mouth x0 y0 x1 y1
      if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
        set sta_inst [sta::find_instance [$inst getName]]
        if {$sta_inst eq "" || $sta_inst eq "NULL"} {
          utl::error FLW 513 "no timing instance for [$inst getName]"
        }
        $inst setPlacementStatus PLACED
        lappend padded $sta_inst
        break
      }
    }
  }
  set_placement_padding -instances $padded -left $::env(ECO_MOUTH_PAD) -right $::env(ECO_MOUTH_PAD)
  foreach mouth $mouths {
    utl::info FLW 511 [format "channel mouth x %.2f to %.2f, y %.2f to %.2f" \
      {*}[lmap v {0 2 1 3} {expr {double([lindex $mouth $v]) / $dbu}}]]
  }
  utl::info FLW 511 "[llength $padded] cells at [llength $mouths] channel mouths get $::env(ECO_MOUTH_PAD) sites each side and may move"
}
# ECO_NEW_CELL_PAD: new cells keep that many free sites on each side, so
# that none abuts a cell whose pins the router must still reach; run 026's
# hold ECO stopped with DRT-1231 on u_ttable.entries[1355]/SI, next to its
# new buffers.
if {[env_var_exists_and_non_empty ECO_NEW_CELL_PAD] && $::env(ECO_NEW_CELL_PAD) > 0} {
  set new_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $locations [$inst getName]]} {
      lappend new_cells [sta::find_instance [$inst getName]]
    }
  }
  if {[llength $new_cells] > 0} {
    set_placement_padding -instances $new_cells -left $::env(ECO_NEW_CELL_PAD) -right $::env(ECO_NEW_CELL_PAD)
  }
  utl::info FLW 520 "[llength $new_cells] new cells keep $::env(ECO_NEW_CELL_PAD) free sites on each side"
}
detailed_placement
check_placement -verbose
foreach iname $locked {
  set inst [$block findInst $iname]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Nets whose pins changed, or whose cells moved, lose their wires
set after [net_pins $block]
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  set changed [expr {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set iname [$inst getName]
      if {![dict exists $locations $iname] || [dict get $locations $iname] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
utl::info FLW 504 "$touched nets lose their wires"

# A cell that an ECO cell now abuts can lose its pin's old access, and the
# router then stops with DRT-1231 on a net that was not touched (run 008:
# the SE pin of u_home_out.home_hdr[22] after the repair). The nets of every
# cell in the same row within 2 um of a new, moved or resized cell therefore
# lose their wires too.
set bin [expr {2 * [$block getDbUnitsPerMicron]}]
set bins [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict lappend bins "$y,[expr {$x / $bin}]" $inst
}
set neighbours 0
foreach inst [$block getInsts] {
  set iname [$inst getName]
  if {[dict exists $locations $iname] && [dict get $locations $iname] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set column [expr {$x / $bin}]
  foreach key [list "$y,[expr {$column - 1}]" "$y,$column" "$y,[expr {$column + 1}]"] {
    if {![dict exists $bins $key]} {
      continue
    }
    foreach other [dict get $bins $key] {
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
          continue
        }
        odb::dbWire_destroy [$net getWire]
        incr neighbours
      }
    }
  }
}
utl::info FLW 505 "$neighbours more nets of neighbouring cells lose their wires"

# ECO_RIP_BOX_UM (x0 y0 x1 y1): every net of a cell that lies in the box
# loses its wires, so that the router starts afresh around a marker that
# its earlier iterations left. Run 028's ECO route ended iteration 24 with
# one M2 short at (83.5, 94.1) um, where run 026's flow route had left 157
# violations; a second route from those wires stood at one violation from
# iteration 5 to 11 and was stopped.
# ECO_RIP_NETS: the named nets lose their wires, for a short between them
# that the router kept.
if {[env_var_exists_and_non_empty ECO_RIP_NETS]} {
  foreach name $::env(ECO_RIP_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 543 "net $name of ECO_RIP_NETS is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 544 "[llength $::env(ECO_RIP_NETS)] nets of ECO_RIP_NETS lose their wires"
}
if {[env_var_exists_and_non_empty ECO_RIP_BOX_UM]} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap v $::env(ECO_RIP_BOX_UM) {expr {round($v * $dbu)}}] x0 y0 x1 y1
  set boxed 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1
        || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr boxed
    }
  }
  utl::info FLW 542 "$boxed nets of cells in the box $::env(ECO_RIP_BOX_UM) um lose their wires"
}
if {$reroute_all} {
  set all 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr all
  }
  utl::info FLW 507 "ECO_REROUTE=all: $all nets lose their wires, the block is routed again"
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  pin_access
  if {[env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS]} {
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  } else {
    global_route -congestion_iterations 30 -verbose
  }
} else {
  # On run 012's database the incremental route of 643 to 691 repaired nets
  # spent over 20 minutes on one thread in maze routing against a few
  # congested spots, with the router's 50 congestion iterations; with 5 and
  # congestion allowed it took 4 minutes and left an overflow of 291 on
  # those nets for detailed routing to settle (runs/013).
  # ECO_GRT_ITERATIONS sets that bound; unset, the router's own holds.
  set incremental_args {}
  if {[env_var_exists_and_non_empty ECO_GRT_ITERATIONS]} {
    lappend incremental_args -congestion_iterations $::env(ECO_GRT_ITERATIONS) -allow_congestion
  }
  global_route -end_incremental {*}$incremental_args
}

# The global route is kept, so that a new session can route from it
# (flow/eco_route.tcl, which routes, repairs antennas and fills)
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_eco_grt.sdc
set ::eco_grt_loaded 1
source $::env(PFA_FLOW)/eco_route.tcl
