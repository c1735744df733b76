# ============================================================================
# sram_clocks.tcl  SRAM clock pins hung early on the register tree
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set sram_lead_ps   60.0
set driver_delay_ps 40.0
set tap_radius_um  60.0

# Latest arrival in ps of the rising edge at a pin, or an empty string
# where the pin has none. The property needs an up-to-date timing graph.
proc pin_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival < -1e6 || $arrival > 1e6} {
    return ""
  }
  return $arrival
}

proc db_pin {inst_name pin_name} {
  set pin [get_pins -quiet "$inst_name/$pin_name"]
  if {[llength $pin] != 1} {
    utl::error FLW 410 "pin $inst_name/$pin_name not found"
  }
  return $pin
}

# ----------------------------------------------------------------------------
# Register leaves
# ----------------------------------------------------------------------------
worst_slack -max
set sinks [all_registers -clock clk_core -clock_pins]
set count 0
set sum 0.0
set step [expr {max(1, [llength $sinks] / 2000)}]
for {set index 0} {$index < [llength $sinks]} {incr index $step} {
  set arrival [pin_arrival [lindex $sinks $index]]
  if {$arrival ne ""} {
    set sum [expr {$sum + $arrival}]
    incr count
  }
}
if {$count == 0} {
  utl::error FLW 412 "no clk_core arrival at [llength $sinks] register leaves"
}
set leaf_mean [expr {$sum / $count}]
set target [expr {$leaf_mean - $sram_lead_ps - $driver_delay_ps}]
utl::info FLW 413 [format "register leaves: mean arrival %.1f ps over %d pins; SRAM taps aimed at %.1f ps" \
  $leaf_mean $count $target]

# ----------------------------------------------------------------------------
# Tree buffers as taps
# ----------------------------------------------------------------------------
set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set arrival [pin_arrival [db_pin [$inst getName] Y]]
  if {$arrival eq ""} {
    continue
  }
  set box [$inst getBBox]
  lappend taps [list [$inst getName] [$output getNet] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    $arrival]
}
if {[llength $taps] == 0} {
  utl::error FLW 414 "no clock tree buffers"
}

# ----------------------------------------------------------------------------
# Pins grouped by SRAM pair
# ----------------------------------------------------------------------------
# A pair's clock pins face each other across its channel, so they lie within
# a few um of each other and share one driver.
set groups {}
foreach entry $::pfa_sram_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set placed 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] group_x group_y members
    if {abs($group_x - $x) < 25.0 && abs($group_y - $y) < 5.0} {
      lappend members $iterm
      set size [llength $members]
      set group_x [expr {$group_x + ($x - $group_x) / $size}]
      set group_y [expr {$group_y + ($y - $group_y) / $size}]
      lset groups $index [list $group_x $group_y $members]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend groups [list $x $y [list $iterm]]
  }
}

# ----------------------------------------------------------------------------
# One driver for each group
# ----------------------------------------------------------------------------
# The tap nearest in arrival to the aim is taken first. The driver and its
# wire then add a delay that depends on the tap's distance, so the aim is
# corrected by the measured error and the tap chosen again, up to three times.
proc best_tap {taps group_x group_y aim radius} {
  set best {}
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap name net tap_x tap_y arrival
    set distance [expr {abs($tap_x - $group_x) + abs($tap_y - $group_y)}]
    if {$distance > $radius} {
      continue
    }
    set cost [expr {abs($arrival - $aim) + 0.1 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tap
    }
  }
  return $best
}

set driver_master [$db findMaster BUFx12_ASAP7_75t_SL]
set driver_trim_masters {BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_R}
set wanted [expr {$leaf_mean - $sram_lead_ps}]
set group_index 0
foreach group $groups {
  lassign $group group_x group_y members
  set driver [odb::dbInst_create $block $driver_master sram_clkbuf_$group_index]
  set net [odb::dbNet_create $block sram_clk_$group_index]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach iterm $members {
    $iterm connect $net
  }
  $driver setLocation [expr {round($group_x * $dbu)}] [expr {round(($group_y + 1.0) * $dbu)}]
  $driver setPlacementStatus PLACED
  set first [lindex $members 0]
  set first_pin [db_pin [[$first getInst] getName] [[$first getMTerm] getName]]

  set aim $target
  set best_error 1e9
  set best_net ""
  for {set pass 0} {$pass < 3} {incr pass} {
    set best [best_tap $taps $group_x $group_y $aim $tap_radius_um]
    if {$best eq ""} {
      utl::error FLW 415 [format "no tree buffer within %.0f um of the SRAM clock pins at (%.1f, %.1f)" \
        $tap_radius_um $group_x $group_y]
    }
    lassign $best tap_name tap_net tap_x tap_y tap_arrival
    set input [$driver findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $tap_net
    estimate_parasitics -placement
    worst_slack -max
    set arrival [pin_arrival $first_pin]
    set error [expr {$arrival - $wanted}]
    utl::info FLW 419 [format "SRAM clock group at (%.1f, %.1f) um, %d pins, pass %d: tap %s at %.1f ps, %.1f um away, pins at %.1f ps" \
      $group_x $group_y [llength $members] $pass $tap_name $tap_arrival \
      [expr {abs($tap_x - $group_x) + abs($tap_y - $group_y)}] $arrival]
    if {abs($error) < abs($best_error)} {
      set best_error $error
      set best_net $tap_net
    }
    if {abs($error) < 10.0} {
      break
    }
    set aim [expr {$aim - $error}]
  }
  if {[$input getNet] ne $best_net} {
    $input disconnect
    $input connect $best_net
  }
  # The taps lie 15 to 35 ps apart, so a group can miss the aim by more than
  # the tolerance on every tap: in south_k data-buffer pair 1 took its tap
  # 15.6 ps early and read 80.7 ps of lead at sign-off, against 80. The
  # driver's flavour then trims the arrival: the LVT and RVT buffers of the
  # same size come 10 to 25 ps later than the SLVT one.
  if {abs($best_error) >= 10.0} {
    set best_master $driver_master
    foreach name $driver_trim_masters {
      set master [$db findMaster $name]
      if {$master eq "NULL"} {
        utl::error FLW 409 "SRAM clock driver cell $name not found"
      }
      $driver swapMaster $master
      estimate_parasitics -placement
      worst_slack -max
      set error [expr {[pin_arrival $first_pin] - $wanted}]
      utl::info FLW 411 [format "SRAM clock group at (%.1f, %.1f) um: driver %s, pins %.1f ps off the aim" \
        $group_x $group_y $name $error]
      if {abs($error) < abs($best_error)} {
        set best_error $error
        set best_master $master
      }
    }
    $driver swapMaster $best_master
  }
  incr group_index
}
global_connect
estimate_parasitics -placement
worst_slack -max

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set lead_min 1e9
set lead_max -1e9
foreach entry $::pfa_sram_clock_pins {
  lassign $entry inst_name pin_name
  set arrival [pin_arrival [db_pin $inst_name $pin_name]]
  if {$arrival eq ""} {
    utl::error FLW 418 "no clk_core arrival at $inst_name/$pin_name"
  }
  set lead [expr {$leaf_mean - $arrival}]
  set lead_min [expr {min($lead_min, $lead)}]
  set lead_max [expr {max($lead_max, $lead)}]
  utl::info FLW 416 [format "%-48s %-5s arrival %6.1f ps, %5.1f ps ahead of the register mean" \
    $inst_name $pin_name $arrival $lead]
}
utl::info FLW 417 [format "%d SRAM clock pins on %d drivers, %.1f to %.1f ps ahead of the register mean" \
  [llength $::pfa_sram_clock_pins] $group_index $lead_min $lead_max]
