# ============================================================================
# scan_stitch.tcl  Scan chains stitched by placed location
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(PFA_SCAN_CHAINS)
set last_chain [expr {$chains - 1}]

# ============================================================================
# Scan flops by domain
# ============================================================================
set ring_flops {}
foreach inst [all_registers -clock clk_ring -cells] {
  dict set ring_flops [[sta::sta_to_db_inst $inst] getName] 1
}

set core_units {}
set ring_units {}
set first_stages {}
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set name [$inst getName]
    dict set flops $name $inst
    if {[string match *stage1_q* $name]} {
      lappend first_stages $inst
    }
  }
}

# A synchronizer's first stage is followed in its chain by its own second
# stage, so that it feeds nothing but that flop and never ends a chain. The
# second stage is found through the reset gating between the two.
proc second_stage {first} {
  set nets [list [[$first findITerm QN] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
          return $inst
        }
        if {![regexp {^(SDF|DFF|DLL|DHL|ICG)} $master] && ![[$inst getMaster] isBlock]} {
          foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

set paired {}
foreach first $first_stages {
  set second [second_stage $first]
  if {$second eq ""} {
    utl::error FLW 501 "no second stage found after [$first getName]"
  }
  dict set paired [$first getName] [list $first $second]
  dict set paired [$second getName] {}
}

foreach {name inst} $flops {
  if {[dict exists $paired $name]} {
    set unit [dict get $paired $name]
    if {![llength $unit]} {
      continue
    }
  } else {
    set unit [list $inst]
  }
  if {[dict exists $ring_flops $name]} {
    lappend ring_units $unit
  } else {
    lappend core_units $unit
  }
}

# ============================================================================
# Order by location and clock gate
# ============================================================================
# Units follow a snake over horizontal bands from south to north, so each
# chain covers a compact strip and chain numbers rise to the north, where
# the ring flops close the last chain. The registers behind one clock gate
# stay together in the snake, at the place of their centre: a chain link
# between two branches of the tree sees their skew as hold, which cost
# about 4,000 hold buffers on the shift paths when the gated registers were
# interleaved with the rest.
set die [$block getDieArea]
set bands [expr {4 * $chains}]
set band_height [expr {double([$die dy]) / $bands}]

proc snake_key {x y band_height} {
  set band [expr {int($y / $band_height)}]
  return [list $band [expr {$band % 2 ? -$x : $x}]]
}

proc snake {units band_height} {
  set keyed {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    lappend keyed [concat [snake_key $x $y $band_height] [list $unit]]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Units clocked by a gate's output form a group; units on the clock net
# itself stand alone
proc gate_of {unit} {
  set net [[[lindex $unit 0] findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [$net getName]
    }
  }
  return ""
}

proc gated_snake {units band_height} {
  set groups {}
  set blocks {}
  foreach unit $units {
    set gate [gate_of $unit]
    if {$gate eq ""} {
      lappend blocks [list $unit]
    } else {
      dict lappend groups $gate $unit
    }
  }
  dict for {gate members} $groups {
    lappend blocks [snake $members $band_height]
  }
  set keyed {}
  foreach block_units $blocks {
    set sum_x 0.0
    set sum_y 0.0
    foreach unit $block_units {
      lassign [[lindex $unit 0] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $block_units]
    lappend keyed [concat [snake_key [expr {$sum_x / $count}] [expr {$sum_y / $count}] $band_height] \
      [list $block_units]]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered {*}[lindex $entry 2]
  }
  return $ordered
}

set core_units [gated_snake $core_units $band_height]
set ring_units [snake $ring_units $band_height]

# ============================================================================
# Chain lengths
# ============================================================================
set ring_count 0
foreach unit $ring_units {
  incr ring_count [llength $unit]
}
set core_count 0
foreach unit $core_units {
  incr core_count [llength $unit]
}
set total [expr {$core_count + $ring_count}]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend lengths [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
}
set lengths [lsort -integer -decreasing $lengths]
if {$ring_count >= [lindex $lengths end]} {
  utl::error FLW 502 "$ring_count ring flops do not fit in one chain of [lindex $lengths end]"
}

# Cut the core sequence into chains. A pair that would straddle a cut swaps
# places with the next single flop.
set members {}
set chain 0
set target [lindex $lengths 0]
set count 0
set current {}
set pending $core_units
while {[llength $pending]} {
  set unit [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$chain == $last_chain} {
    set target [expr {[lindex $lengths $chain] - $ring_count}]
  }
  if {$count + [llength $unit] > $target && $chain < $last_chain} {
    set single [lsearch -exact -index 0 [lmap item $pending {list [llength $item]}] 1]
    if {$single < 0} {
      utl::error FLW 503 "no single flop left to balance chain $chain"
    }
    set swap [lindex $pending $single]
    set pending [lreplace $pending $single $single $unit]
    set unit $swap
  }
  lappend current {*}$unit
  incr count [llength $unit]
  if {$count == $target && $chain < $last_chain} {
    lappend members $current
    set current {}
    set count 0
    incr chain
    set target [lindex $lengths $chain]
  }
}
set core_tail [llength $current]
foreach unit $ring_units {
  lappend current {*}$unit
}
lappend members $current
if {[llength $members] != $chains} {
  utl::error FLW 504 "cut [llength $members] chains of $chains"
}

# ============================================================================
# Stitching
# ============================================================================
proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Remove the tie cell, or port buffers down to it, that drive a net
proc clear_driver {block net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIE|BUF)} $master]} {
      utl::error FLW 507 "[$net getName] is driven by $master [$inst getName], not by a tie"
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin getIoType] eq "INPUT" && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
        clear_driver $block $input
        odb::dbNet_destroy $input
      }
    }
  }
}

proc place_near {inst anchor} {
  lassign [$anchor getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]

for {set chain 0} {$chain < $chains} {incr chain} {
  set flops_of_chain [lindex $members $chain]
  # A buffer beside the port takes the chain's input, so that no port meets a
  # flop directly (runs/008: hold repair had buffered six of the eight
  # inputs, and scan_in[3] and scan_in[7] still met their first flop).
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  foreach iterm [$in_net getITerms] {
    utl::error FLW 508 "scan_in\[$chain\] already drives [[$iterm getInst] getName]"
  }
  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block scan_in_net_$chain]
  [$in_buffer findITerm Y] connect $previous
  set pin_box [$in_port getBBox]
  set core [$block getCoreArea]
  set px [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [[$in_buffer getMaster] getWidth])}]
  set py [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [[$in_buffer getMaster] getHeight])}]
  $in_buffer setLocation $px $py
  $in_buffer setPlacementStatus PLACED

  for {set index 0} {$index < [llength $flops_of_chain]} {incr index} {
    set flop [lindex $flops_of_chain $index]

    # The last chain changes from clk_core to clk_ring behind a latch that
    # is open while the core clock is low, so the ring flop takes the value
    # that the core flop held before its last rising edge.
    if {$chain == $last_chain && $index == $core_tail && $core_tail > 0} {
      set core_flop [lindex $flops_of_chain [expr {$index - 1}]]
      set latch [odb::dbInst_create $block $latch_master scan_lockup_latch]
      [$latch findITerm CLK] connect [[$core_flop findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block scan_lockup_net]
      [$latch findITerm Q] connect $previous
      place_near $latch $flop
    }

    [$flop findITerm SI] connect $previous
    set previous [net_of $block [$flop findITerm QN] scan_net_${chain}_$index]
  }

  # scan_out is tied low in the RTL. The tie and any port buffer behind it
  # go, and a buffer drives the port from the chain's last flop, which keeps
  # the port load off the flop.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  clear_driver $block $out_net
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  place_near $buffer [lindex $flops_of_chain end]

  puts $report "chain $chain [llength $flops_of_chain]"
  foreach flop $flops_of_chain {
    puts $report "  [$flop getName]"
  }
  utl::info FLW 505 [format "chain %d: %5d flops" $chain [llength $flops_of_chain]]
}
close $report
utl::info FLW 506 "$total scan flops in $chains chains, $ring_count ring flops after the lockup latch"
