# ============================================================================
# check_floorplan.tcl  Placed pfa against floorplan, pin and scan targets
# ============================================================================
# Run with openroad -exit. Exits 1 when a target is missed and 2 when the
# check cannot run.

set failures {}
set results {}

proc fail {text} {
  lappend ::failures $text
  lappend ::results "FAIL $text"
}

proc pass {text} {
  lappend ::results "ok   $text"
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Simple assignments of config.mk; anything computed there is left out
proc read_config {path} {
  set settings {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*([^$#]*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $file
  return $settings
}

proc setting {name} {
  if {![dict exists $::settings $name] || [dict get $::settings $name] eq ""} {
    error "config has no value for $name"
  }
  return [dict get $::settings $name]
}

# ============================================================================
# Netlist walks
# ============================================================================
proc is_buffer {inst} {
  return [regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]]
}

# Input pins and output ports reached from a net through buffers
proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend found {*}[loads_of [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

# The clock port behind a clock pin, through buffers, inverters and gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The flop whose D a synchronizer's first stage reaches through its reset gating
proc second_stage {first} {
  set nets [list [[$first findITerm QN] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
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
            if {[$output getIoType] eq "OUTPUT"} {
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

# ============================================================================
# Checks
# ============================================================================
proc check_outline {block} {
  set core [$block getCoreArea]
  if {[$core dx] != [$core dy]} {
    fail "core is [um [$core dx]] x [um [$core dy]] um, not square"
  } else {
    pass "core is square, [um [$core dx]] um"
  }

  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
  }
  if {$row_area == 0} {
    fail "design has no rows"
    return
  }

  # Rows cover exactly the area that macros and halos leave free
  set target [setting PFA_UTILIZATION]
  set utilization [expr {$cell_area / $row_area}]
  set text [format "utilization %.1f%% of %.0f um2 free area (%.0f um2 of cells), target %.0f%% +- %.0f" \
    [expr {100 * $utilization}] $row_area $cell_area [expr {100 * $target}] [expr {100 * $::utilization_tolerance}]]
  if {abs($utilization - $target) > $::utilization_tolerance} {
    fail $text
  } else {
    pass $text
  }
}

proc check_macros {block arrangement} {
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set m4_pitch [[[[ord::get_db] getTech] findLayer M4] getPitch]
  set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $::dbu)}]
  set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $::dbu)}]
  set banks {}
  set buffers {}
  set macros {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    switch $master {
      fakeram_256x128    { lappend banks $inst }
      fakeregfile_128x64 { lappend buffers $inst }
      default            { fail "unexpected macro $master [$inst getName]" }
    }
  }
  if {[llength $banks] != 8 || [llength $buffers] != 4} {
    fail "[llength $banks] banks and [llength $buffers] buffer SRAMs, expected 8 and 4"
    return
  }

  # Legal places
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "$name is [$inst getPlacementStatus], not fixed"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      fail "$name origin off the manufacturing grid"
    }
    if {[$box yMin] % $m4_pitch} {
      fail "$name pins off the M4 tracks"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "$name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      fail "$name orientation [$inst getOrient], expected R0 or MY"
    }
    foreach other $macros {
      set obox [$other getBBox]
      if {$other ne $inst && [$box xMax] > [$obox xMin] && [$obox xMax] > [$box xMin] &&
          [$box yMax] > [$obox yMin] && [$obox yMax] > [$box yMin]} {
        fail "$name overlaps [$other getName]"
      }
    }
  }

  # Keep-outs: no row and no cell within the halo of a macro edge
  foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y1 [expr {[$box yMax] + $halo_y}]
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      if {[$rbox xMax] > $x0 && [$rbox xMin] < $x1 && [$rbox yMax] > $y0 && [$rbox yMin] < $y1} {
        fail "row [$row getName] enters the halo of [$inst getName]"
        break
      }
    }
  }
  set crowded 0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} {
      continue
    }
    set cbox [$cell getBBox]
    foreach inst $macros {
      set box [$inst getBBox]
      if {[$cbox xMax] > [$box xMin] - $halo_x && [$cbox xMin] < [$box xMax] + $halo_x &&
          [$cbox yMax] > [$box yMin] - $halo_y && [$cbox yMin] < [$box yMax] + $halo_y} {
        incr crowded
      }
    }
  }
  if {$crowded} {
    fail "$crowded cells inside macro halos"
  } else {
    pass "no cell or row inside the [um $halo_x] x [um $halo_y] um macro halos"
  }

  # Arrangement: banks in face-to-face pairs, back to back between pairs
  set by_x {}
  foreach inst $banks {
    lappend by_x [list [[$inst getBBox] yMin] [[$inst getBBox] xMin] $inst]
  }
  set rows {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $by_x]] {
    dict lappend rows [lindex $entry 0] [lindex $entry 2]
  }
  set expected_rows [expr {$arrangement eq "south" ? 1 : 2}]
  if {[dict size $rows] != $expected_rows} {
    fail "banks stand in [dict size $rows] rows, expected $expected_rows for $arrangement"
    return
  }
  dict for {row_y row_banks} $rows {
    set row_banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row_banks]
    set first [lindex $row_banks 0]
    set last [lindex $row_banks end]
    if {[[$last getBBox] xMax] != [$core xMax]} {
      fail "bank row at [um $row_y] um does not end on the east core edge"
    }
    if {$arrangement eq "south" && [[$first getBBox] xMin] != [$core xMin]} {
      fail "bank row does not start on the west core edge"
    }
    if {$row_y != [$core yMin] && ![dict exists $rows [expr {$row_y - [[$first getBBox] getDY]}]]} {
      fail "bank row at [um $row_y] um stands neither on the south core edge nor on the other row"
    }
    for {set index 0} {$index < [llength $row_banks]} {incr index} {
      set inst [lindex $row_banks $index]
      set orient [expr {$index % 2 ? "R0" : "MY"}]
      if {[$inst getOrient] ne $orient} {
        fail "[$inst getName] is [$inst getOrient]; its pins must face its pair's channel ($orient)"
      }
      if {$index % 2} {
        set channel [um [expr {[[$inst getBBox] xMin] - [[[lindex $row_banks [expr {$index - 1}]] getBBox] xMax]}]]
        set wanted [setting PFA_BANK_CHANNEL]
        if {$channel < $wanted - 1.0 || $channel > $wanted + 2.0} {
          fail "bank channel of $channel um, expected about $wanted"
        }
      } elseif {$index > 0} {
        set gap [expr {[[$inst getBBox] xMin] - [[[lindex $row_banks [expr {$index - 1}]] getBBox] xMax]}]
        if {$gap != 0} {
          fail "banks [[lindex $row_banks [expr {$index - 1}]] getName] and [$inst getName] are not back to back"
        }
      }
    }
  }
  pass "banks: $arrangement arrangement, face-to-face pairs, back to back, flush with the core edge"

  # Data buffer: two face-to-face pairs west of the centre of the logic band
  set buffers [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $buffers]
  set bank_top [$core yMin]
  set bank_west [$core xMax]
  foreach inst $banks {
    if {[[$inst getBBox] yMin] == [$core yMin]} {
      set bank_top [expr {max($bank_top, [[$inst getBBox] yMax])}]
    }
    set bank_west [expr {min($bank_west, [[$inst getBBox] xMin])}]
  }
  set band_east [expr {$arrangement eq "south" ? [$core xMax] : $bank_west}]
  set band_centre [expr {([$core xMin] + $band_east) / 2}]
  for {set index 0} {$index < 4} {incr index} {
    set inst [lindex $buffers $index]
    set box [$inst getBBox]
    set orient [expr {$index % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $orient} {
      fail "[$inst getName] is [$inst getOrient]; its pins must face its pair's channel ($orient)"
    }
    if {$arrangement eq "south" && [$box yMin] < $bank_top} {
      fail "[$inst getName] is not above the bank row"
    }
  }
  set group_centre [expr {([[[lindex $buffers 0] getBBox] xMin] + [[[lindex $buffers 3] getBBox] xMax]) / 2}]
  if {$group_centre >= $band_centre} {
    fail "data buffer centre [um $group_centre] um is not west of the logic band centre [um $band_centre] um"
  } else {
    pass "data buffer: two face-to-face pairs west of the band centre"
  }
}

proc check_pins {block} {
  set die [$block getDieArea]
  set bus_positions {}
  set misplaced 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      fail "port $name has no pin"
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      if {$layer ne "M9"} {
        fail "supply pin $name on $layer, not M9"
      }
      continue
    }
    if {[$box xMin] == [$die xMin]} {
      set side W
      set along [$box yMin]
    } elseif {[$box xMax] == [$die xMax]} {
      set side E
      set along [$box yMin]
    } elseif {[$box yMin] == [$die yMin]} {
      set side S
      set along [$box xMin]
    } elseif {[$box yMax] == [$die yMax]} {
      set side N
      set along [$box xMin]
    } else {
      fail "port $name is not on the die edge"
      continue
    }
    switch -regexp -- $name {
      {^(req|rsp)_}                     { set wanted W }
      {^(snp|fwd)_}                     { set wanted S }
      {^(home|ring)_|^clk_ring$|^rst_ring_n$} { set wanted N }
      {^clk_core$}                      { set wanted NE }
      {^(rst_core_n|scan_)}             { set wanted E }
      default                           { set wanted ? }
    }
    if {$wanted eq "NE"} {
      set corner_distance [expr {$side eq "N" ? [$die xMax] - [$box xMax] : ($side eq "E" ? [$die yMax] - [$box yMax] : -1)}]
      if {$corner_distance < 0 || $corner_distance > 10 * $::dbu} {
        fail "clk_core is not at the north-east corner"
      }
    } elseif {$side ne $wanted} {
      fail "port $name on side $side, expected $wanted"
      incr misplaced
    }
    set layers [expr {$side in {W E} ? {M4 M6} : {M5 M7}}]
    if {$layer ni $layers} {
      fail "port $name on $layer, expected one of $layers"
    }
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend bus_positions $bus [list $bit $along]
    }
  }

  # Bits of each bus in one direction along their edge
  set crossed 0
  dict for {bus entries} $bus_positions {
    set positions {}
    foreach entry [lsort -integer -index 0 $entries] {
      lappend positions [lindex $entry 1]
    }
    set rising [lsort -integer $positions]
    if {$positions ne $rising && $positions ne [lreverse $rising]} {
      fail "bits of $bus are out of order along their edge"
      incr crossed
    }
  }
  if {!$misplaced && !$crossed} {
    pass "pins on their sides and layers, bus bits in order"
  }
}

proc check_scan {block} {
  set chains [setting PFA_SCAN_CHAINS]
  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      dict set flops [$inst getName] $inst
    } elseif {[regexp {^(DFF|DHL|SDFL)} $master]} {
      fail "register [$inst getName] ($master) is not a scan flop"
    }
  }

  # Walk each chain from scan_in to scan_out
  set seen {}
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      fail "chain $chain has no scan ports"
      continue
    }
    set net [$in_port getNet]
    set members {}
    set domains {}
    set latches 0
    set ended 0
    for {set step 0} {$step <= [dict size $flops] + 2} {incr step} {
      set next {}
      foreach load [loads_of $net] {
        if {[string match *dbBTerm* $load]} {
          lappend next $load
        } elseif {[[$load getMTerm] getName] eq "SI" || [string match DLL* [[[$load getInst] getMaster] getName]]} {
          lappend next $load
        }
      }
      if {[llength $next] != 1} {
        fail "chain $chain branches or breaks after [llength $members] flops ([llength $next] scan loads)"
        break
      }
      set load [lindex $next 0]
      if {[string match *dbBTerm* $load]} {
        if {$load ne $out_port} {
          fail "chain $chain ends on [$load getName]"
        }
        set ended 1
        break
      }
      set inst [$load getInst]
      if {[string match DLL* [[$inst getMaster] getName]]} {
        incr latches
        lappend domains LATCH
        set net [[$inst findITerm Q] getNet]
        continue
      }
      lappend members $inst
      lappend domains [clock_root [$inst findITerm CLK]]
      if {[dict exists $seen [$inst getName]]} {
        fail "[$inst getName] is on two chains"
      }
      dict set seen [$inst getName] $chain
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        fail "chain $chain stops at [$inst getName], whose QN is open"
        break
      }
    }
    if {!$ended} {
      continue
    }
    lappend lengths [llength $members]

    # Ring-domain flops only at the end of the last chain, behind one latch
    set expected [expr {$chain == $chains - 1 ? "clk_core,LATCH,clk_ring" : "clk_core"}]
    set runs {}
    foreach domain $domains {
      if {[lindex $runs end] ne $domain} {
        lappend runs $domain
      }
    }
    set order [join $runs ,]
    if {$order ne $expected} {
      fail "chain $chain clock order is $order, expected $expected"
    }

    # Synchronizer first stages: never last, always followed by their own second stage
    for {set index 0} {$index < [llength $members]} {incr index} {
      set inst [lindex $members $index]
      if {![string match *stage1_q* [$inst getName]]} {
        continue
      }
      if {$index == [llength $members] - 1} {
        fail "chain $chain ends on synchronizer first stage [$inst getName]"
      } elseif {[lindex $members [expr {$index + 1}]] ne [second_stage $inst]} {
        fail "synchronizer first stage [$inst getName] feeds a flop other than its second stage"
      }
    }
  }

  if {[llength $lengths] == $chains} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > 1} {
      fail "chain lengths $lengths differ by $spread"
    } else {
      pass "$chains chains of $lengths flops"
    }
  }
  set missing [expr {[dict size $flops] - [dict size $seen]}]
  if {$missing} {
    fail "$missing scan flops are on no chain"
  }

  # scan_en reaches every SE pin through buffers only
  set enabled {}
  foreach load [loads_of [[$block findBTerm scan_en] getNet]] {
    if {![string match *dbBTerm* $load]} {
      dict set enabled [[$load getInst] getName]/[[$load getMTerm] getName] 1
    }
  }
  set open 0
  foreach inst [$block getInsts] {
    if {[regexp {^(SDFH|ICG)} [[$inst getMaster] getName]] && ![dict exists $enabled [$inst getName]/SE]} {
      incr open
    }
  }
  if {$open} {
    fail "$open scan flops or clock gates have SE off scan_en"
  } else {
    pass "scan_en drives every SE pin"
  }
}

# Wires above M7 on the routed database are judged by the sign-off's routing
# check. Here the flow's settings are held to the layers.
proc check_layers {block} {
  if {[setting MIN_ROUTING_LAYER] ne "M2" || [setting MAX_ROUTING_LAYER] ne "M7"} {
    fail "routing layers [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER], expected M2-M7"
  } else {
    pass "flow routes signals on M2-M7"
  }
}

proc check_supplies {block} {
  source $::env(PFA_FLOW)/layer_rc.tcl
  foreach net_name {VDD VSS} {
    if {[$block findNet $net_name] eq "NULL"} {
      fail "no $net_name net"
      continue
    }
    set ::check_log ""
    set failed [catch {tee -quiet -variable ::check_log [list check_power_grid -net $net_name]} result]
    if {$failed || !$result} {
      set count [regexp -all {PSM-0039} $::check_log]
      fail "$net_name grid does not reach every instance ($count unconnected)"
    } else {
      pass "$net_name reaches every instance"
    }
  }
}

proc check_constraints {sdc_files} {
  foreach sdc $sdc_files {
    if {![file exists $sdc]} {
      error "no SDC $sdc"
    }
    tee -quiet -variable ::check_log [list read_sdc $sdc]
    set log $::check_log
    set unmatched [regexp -all -line {^.*(not found|no valid objects).*$} $log]
    if {$unmatched} {
      fail "[file tail $sdc]: $unmatched constraints match nothing"
      lappend ::results [string trim $log]
    } else {
      pass "[file tail $sdc]: every constraint matches"
    }
    tee -quiet -variable ::check_log {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
    set log $::check_log
    if {[regexp -line {^.*Warning.*$} $log line]} {
      fail "[file tail $sdc]: $line"
      lappend ::results [string trim $log]
    } else {
      pass "[file tail $sdc]: every endpoint constrained and clocked"
    }
  }
}

# ============================================================================
# Run
# ============================================================================
set utilization_tolerance 0.04

if {[catch {
  foreach name {PFA_ODB PFA_CONFIG PFA_FLOW PFA_ARRANGEMENT FLOW_HOME} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  foreach path [list $::env(PFA_ODB) $::env(PFA_CONFIG)] {
    if {![file exists $path]} {
      error "$path does not exist"
    }
  }
  set settings [read_config $::env(PFA_CONFIG)]

  # Slow-corner views for the constraint checks
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt [setting ASAP7_USE_VT] {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach path [glob -nocomplain $library/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
        read_liberty $path
      }
    }
  }
  foreach macro {fakeram_256x128 fakeregfile_128x64} {
    read_liberty $library/$macro.lib
  }
  read_db $::env(PFA_ODB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  check_outline $block
  check_macros $block $::env(PFA_ARRANGEMENT)
  check_pins $block
  check_scan $block
  check_layers $block
  check_supplies $block
  set sdc $::env(PFA_FLOW)/pfa_func.sdc
  if {[info exists ::env(PFA_SDC)]} {
    set sdc $::env(PFA_SDC)
  }
  check_constraints [list $sdc]
} message]} {
  puts "ERROR: check could not run: $message"
  puts $::errorInfo
  exit 2
}

set text [join $results "\n"]
puts $text
if {[info exists ::env(PFA_REPORT)]} {
  file mkdir [file dirname $::env(PFA_REPORT)]
  set file [open $::env(PFA_REPORT) w]
  puts $file $text
  close $file
}
if {[llength $failures]} {
  puts "FLOORPLAN CHECK FAILED: [llength $failures] findings"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
