# ============================================================================
# check_final.tcl  Final pfa database against VT, area, pin and layer rules
# ============================================================================
# Run with openroad -exit. Exits 1 when a target is missed and 2 when the
# check cannot run.

source [file join [file dirname [info script]] check_procs.tcl]

set failures {}
set results {}

# Segments and patches of a net's router wire by layer, without vias
proc wire_layers {wire} {
  set segments {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [[$decoder getLayer] getName]
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      if {$previous eq $layer} {
        dict incr segments $layer
      }
      set previous $layer
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      dict incr segments $layer
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set previous $layer
    } else {
      set previous ""
    }
  }
  return $segments
}

proc routing_level {name} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    error "$name is not a routing layer"
  }
  return [$layer getRoutingLevel]
}

# Strap layers and connection spans of the grid script
proc grid_layers {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set straps {}
  set spans {}
  foreach {match layer} [regexp -all -inline -line {^\s*add_pdn_stripe\s.*-layer\s+(\w+)} $text] {
    dict set straps $layer 1
  }
  foreach {match low high} [regexp -all -inline -line {^\s*add_pdn_connect\s.*-layers\s+\{(\w+)\s+(\w+)\}} $text] {
    lappend spans [lsort -integer [list [routing_level $low] [routing_level $high]]]
  }
  if {![dict size $straps] || ![llength $spans]} {
    error "$path builds no straps or connections"
  }
  return [list [dict keys $straps] $spans]
}

proc in_span {level spans} {
  foreach span $spans {
    if {$level >= [lindex $span 0] && $level <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

# ============================================================================
# Checks
# ============================================================================
# SLVT share of the logic cells
proc check_threshold {block} {
  set logic 0
  set fast 0
  set logic_area 0.0
  set fast_area 0.0
  set physical 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[physical_only $master]} {
      incr physical
      continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    incr logic
    set logic_area [expr {$logic_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr fast
      set fast_area [expr {$fast_area + $area}]
    }
  }
  if {!$logic} {
    error "database has no logic cells"
  }
  set share [expr {double($fast) / $logic}]
  set text [format "SLVT %d of %d logic cells (%.1f%%, %.1f%% of their area), limit %.0f%%, with %d fill, decap and tap cells not counted" \
    $fast $logic [expr {100 * $share}] [expr {100 * $fast_area / $logic_area}] [expr {100 * $::slvt_limit}] $physical]
  if {$share > $::slvt_limit} {
    fail $text
  } else {
    pass $text
  }
}

# Cell and tap area over row area, as the floorplan check takes it. Clock
# tree and repair add cells after the outline was sized for 52%, so the
# figure is held to PLACE_DENSITY, above which global placement refuses to
# spread the cells.
proc check_utilization {block} {
  set cell_area 0.0
  set spacer_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "CORE_SPACER"} {
      set spacer_area [expr {$spacer_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
  }
  if {$row_area == 0} {
    error "design has no rows"
  }
  set target [setting PFA_UTILIZATION]
  set ceiling [setting PLACE_DENSITY]
  set utilization [expr {$cell_area / $row_area}]
  set text [format "utilization %.1f%% of %.0f um2 row area (%.0f um2 of cells and taps, %.0f um2 of fill and decap left out), target %.0f%%, ceiling %.0f%%" \
    [expr {100 * $utilization}] $row_area $cell_area $spacer_area [expr {100 * $target}] [expr {100 * $ceiling}]]
  if {$utilization > $ceiling} {
    fail $text
  } else {
    pass $text
  }
}

proc check_routing {block} {
  set bottom [setting MIN_ROUTING_LAYER]
  set bottom_level [routing_level $bottom]
  lassign [grid_layers $::env(PFA_FLOW)/pdn.tcl] straps spans
  set low_signal {}
  set routed 0
  set off_grid {}
  set supply_layers {}

  # Router wires
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set segments [wire_layers $wire]
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    if {!$supply} {
      incr routed
    }
    dict for {layer count} $segments {
      if {$supply && $layer ni $straps} {
        dict incr off_grid "$layer router wire" $count
      } elseif {!$supply && [routing_level $layer] < $bottom_level} {
        dict incr low_signal $layer $count
      }
    }
  }
  if {!$routed} {
    fail "no signal net is routed"
  } elseif {[dict size $low_signal]} {
    dict for {layer count} $low_signal {
      fail "$count signal wire shapes on $layer, below MIN_ROUTING_LAYER $bottom"
    }
  } else {
    pass "no signal wire below $bottom ($routed routed signal nets, vias down to the pins allowed)"
  }

  # Grid straps and rails on strap layers, vias and via fill within a connection
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          foreach layer $layers {
            if {![in_span [routing_level $layer] $spans]} {
              dict incr off_grid "$layer via"
            }
          }
          continue
        }
        set layer [[$box getTechLayer] getName]
        dict incr supply_layers $layer
        if {[$box getWireShapeType] eq "DRCFILL"} {
          if {![in_span [routing_level $layer] $spans]} {
            dict incr off_grid "$layer fill"
          }
        } elseif {$layer ni $straps} {
          dict incr off_grid "$layer [string tolower [$box getWireShapeType]]"
        }
      }
    }
  }
  if {![dict size $supply_layers]} {
    fail "supply nets have no grid"
  }
  if {[dict size $off_grid]} {
    dict for {kind count} $off_grid {
      fail "$count supply shapes off the grid layers ($kind), grid straps on [join $straps {, }]"
    }
  } else {
    pass "supply shapes on [join [lsort -dictionary [dict keys $supply_layers]] {, }], grid straps on [join $straps {, }]"
  }
}

# ============================================================================
# Run
# ============================================================================
set slvt_limit 0.35

if {[catch {
  foreach name {PFA_ODB PFA_CONFIG PFA_FLOW FLOW_HOME} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  foreach path [list $::env(PFA_ODB) $::env(PFA_CONFIG) $::env(PFA_FLOW)/pdn.tcl] {
    if {![file exists $path]} {
      error "$path does not exist"
    }
  }
  set settings [read_config $::env(PFA_CONFIG)]
  read_db $::env(PFA_ODB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  lappend results "database $::env(PFA_ODB)"
  check_threshold $block
  check_utilization $block
  check_pins $block
  check_routing $block
} message]} {
  write_report "ERROR: check could not run: $message"
  puts $::errorInfo
  exit 2
}

if {[llength $failures]} {
  lappend results "FINAL CHECK FAILED: [llength $failures] findings"
} else {
  lappend results "FINAL CHECK PASSED"
}
write_report [join $results "\n"]
exit [expr {[llength $failures] ? 1 : 0}]
