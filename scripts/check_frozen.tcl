# ============================================================================
# check_frozen.tcl  ECO database's macros and lower supply grid against base
# ============================================================================
# Run with openroad -exit. Exits 1 when the ECO database differs from its
# base and 2 when the check cannot run.

source [file join [file dirname [info script]] check_procs.tcl]

set failures {}
set results {}

# Layers from M1 up to the top layer, and the cut layers among them
proc layer_stack {tech} {
  set stack {}
  set cuts {}
  foreach layer [$tech getLayers] {
    set type [$layer getType]
    if {$type eq "ROUTING" && [$layer getRoutingLevel] >= 1} {
      lappend stack [$layer getName]
    } elseif {$type eq "CUT" && [llength $stack]} {
      lappend stack [$layer getName]
      lappend cuts [$layer getName]
    }
    if {[$layer getName] eq $::top_layer} {
      return [list $stack $cuts]
    }
  }
  error "technology has no layer $::top_layer"
}

proc via_shapes {via} {
  set shapes {}
  foreach box [$via getBoxes] {
    lappend shapes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  return [lsort $shapes]
}

# Macros and supply shapes of one database. Each database gets its own
# session object, dropped before the next is read, so that only one routed
# block is held in memory at a time.
proc read_layout {path} {
  if {![file isfile $path]} {
    error "$path does not exist"
  }
  if {![file readable $path]} {
    error "$path cannot be read"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    odb::dbDatabase_destroy $db
    error "$path cannot be read: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    odb::dbDatabase_destroy $db
    error "$path holds no block"
  }
  set block [$chip getBlock]
  lassign [layer_stack [$db getTech]] stack cuts
  set layout [dict create dbu [$block getDbUnitsPerMicron] stack $stack cuts $cuts macros {} nets {} \
    shapes {} counts {} vias {}]

  # Macros
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    dict set layout macros [$inst getName] [list [$master getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }

  # Supply shapes
  set shapes {}
  set counts {}
  set vias {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    dict set layout nets $name [$net getSigType]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {[[$via getTopLayer] getName] ni $stack} {
            continue
          }
          set layer [[[$via getBottomLayer] getUpperLayer] getName]
          set via_name [$via getName]
          if {![dict exists $vias $via_name]} {
            dict set vias $via_name [via_shapes $via]
          }
          set key "$layer $name $via_name [join [$box getViaXY]]"
        } else {
          set layer [[$box getTechLayer] getName]
          if {$layer ni $stack} {
            continue
          }
          set key "$layer $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
        dict incr shapes $key
        dict incr counts $layer
      }
    }
  }
  dict set layout shapes $shapes
  dict set layout counts $counts
  dict set layout vias $vias
  odb::dbDatabase_destroy $db
  return $layout
}

# Strap layers and the cut layers of each connection, as far up the stack
# as it goes
proc grid_layers {path stack cuts} {
  set file [open $path]
  set text [read $file]
  close $file
  set layers {}
  foreach {match layer} [regexp -all -inline -line {^\s*add_pdn_stripe\s.*-layer\s+(\w+)} $text] {
    if {$layer in $stack} {
      dict set layers $layer 1
    }
  }
  foreach {match low high} [regexp -all -inline -line {^\s*add_pdn_connect\s.*-layers\s+\{(\w+)\s+(\w+)\}} $text] {
    set first [lsearch -exact $stack $low]
    set last [lsearch -exact $stack $high]
    if {$first < 0 || $last < 0} {
      continue
    }
    foreach layer [lrange $stack [expr {min($first, $last) + 1}] [expr {max($first, $last) - 1}]] {
      if {$layer in $cuts} {
        dict set layers $layer 1
      }
    }
  }
  if {![dict size $layers]} {
    error "$path builds no grid at or below $::top_layer"
  }
  return [dict keys $layers]
}

proc location {point} {
  return "([um [lindex $point 0]] [um [lindex $point 1]])"
}

# Shape key in microns for the report
proc shape_text {key} {
  if {[llength $key] == 5} {
    lassign $key layer net via x y
    return "$net via $via at ([um $x] [um $y])"
  }
  lassign $key layer net x1 y1 x2 y2
  return "$net ([um $x1] [um $y1]) ([um $x2] [um $y2])"
}

proc detail {text} {
  lappend ::results "     $text"
}

# ============================================================================
# Checks
# ============================================================================
proc check_macros {base eco} {
  set base_macros [dict get $base macros]
  set eco_macros [dict get $eco macros]
  set masters {}
  dict for {name macro} $base_macros {
    dict incr masters [lindex $macro 0]
  }
  set summary {}
  dict for {master count} $masters {
    lappend summary "$count $master"
  }

  set differences {}
  dict for {name macro} $base_macros {
    if {![dict exists $eco_macros $name]} {
      lappend differences "$name ([lindex $macro 0]) missing"
      continue
    }
    lassign $macro master point orient status
    lassign [dict get $eco_macros $name] eco_master eco_point eco_orient eco_status
    if {$eco_master ne $master} {
      lappend differences "$name master $eco_master, base $master"
    }
    if {$eco_point ne $point} {
      lappend differences "$name at [location $eco_point], base [location $point]"
    }
    if {$eco_orient ne $orient} {
      lappend differences "$name orientation $eco_orient, base $orient"
    }
    if {$eco_status ne $status} {
      lappend differences "$name status $eco_status, base $status"
    }
  }
  dict for {name macro} $eco_macros {
    if {![dict exists $base_macros $name]} {
      lappend differences "$name ([lindex $macro 0]) added"
    }
  }

  set text "[dict size $base_macros] macros in the base ([join $summary {, }]), [dict size $eco_macros] in the ECO database"
  if {[llength $differences]} {
    fail "$text; differences: [llength $differences]"
    foreach difference [lrange $differences 0 [expr {$::shown - 1}]] {
      detail $difference
    }
  } else {
    pass "$text, with masters, locations, orientations and placement status as in the base"
  }
}

proc check_supply {base eco} {
  set base_shapes [dict get $base shapes]
  set eco_shapes [dict get $eco shapes]
  set base_counts [dict get $base counts]
  set eco_counts [dict get $eco counts]

  # Removed and added shapes by layer
  set removed {}
  set added {}
  dict for {key count} $base_shapes {
    set extra [expr {$count - ([dict exists $eco_shapes $key] ? [dict get $eco_shapes $key] : 0)}]
    for {set index 0} {$index < $extra} {incr index} {
      dict lappend removed [lindex $key 0] $key
    }
  }
  dict for {key count} $eco_shapes {
    set extra [expr {$count - ([dict exists $base_shapes $key] ? [dict get $base_shapes $key] : 0)}]
    for {set index 0} {$index < $extra} {incr index} {
      dict lappend added [lindex $key 0] $key
    }
  }

  foreach layer [dict get $base stack] {
    set base_count [expr {[dict exists $base_counts $layer] ? [dict get $base_counts $layer] : 0}]
    set eco_count [expr {[dict exists $eco_counts $layer] ? [dict get $eco_counts $layer] : 0}]
    if {!$base_count && !$eco_count} {
      continue
    }
    set gone [expr {[dict exists $removed $layer] ? [dict get $removed $layer] : {}}]
    set new [expr {[dict exists $added $layer] ? [dict get $added $layer] : {}}]
    set kind [expr {$layer in [dict get $base cuts] ? "vias" : "shapes"}]
    set text "$layer supply $kind: $base_count in the base, $eco_count in the ECO database"
    if {![llength $gone] && ![llength $new]} {
      pass "$text, all as in the base"
      continue
    }
    fail "$text, [llength $gone] removed and [llength $new] added"
    set listed 0
    foreach key $gone {
      if {[incr listed] > $::shown} {
        break
      }
      detail "removed $layer [shape_text $key]"
    }
    foreach key $new {
      if {[incr listed] > $::shown} {
        break
      }
      detail "added $layer [shape_text $key]"
    }
  }

  # Via definitions that both databases use under one name
  set base_vias [dict get $base vias]
  set eco_vias [dict get $eco vias]
  set changed 0
  dict for {name shapes} $eco_vias {
    if {[dict exists $base_vias $name] && [dict get $base_vias $name] ne $shapes} {
      fail "via $name is drawn differently from the base's"
      incr changed
    }
  }
  if {!$changed} {
    pass "[dict size $eco_vias] supply via definitions, none changed from the base"
  }
}

# ============================================================================
# Run
# ============================================================================
# The sign-off configuration's frozen table keeps the grid from V7 up; this
# check takes M1 to M7 and the vias between them.
set top_layer M7
set supplies {VDD POWER VSS GROUND}
set shown 20

if {[catch {
  foreach name {PFA_BASE_ODB PFA_ODB PFA_FLOW} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  if {![file exists $::env(PFA_FLOW)/pdn.tcl]} {
    error "$::env(PFA_FLOW)/pdn.tcl does not exist"
  }
  set base [read_layout $::env(PFA_BASE_ODB)]
  set eco [read_layout $::env(PFA_ODB)]
  set dbu [dict get $base dbu]

  if {[dict get $eco dbu] != $dbu || [dict get $eco stack] ne [dict get $base stack]} {
    error "the databases differ in units or layers"
  }
  if {![dict size [dict get $base macros]]} {
    error "the base database has no macros"
  }
  foreach layout [list $base $eco] path [list $::env(PFA_BASE_ODB) $::env(PFA_ODB)] {
    dict for {net type} $supplies {
      if {![dict exists $layout nets $net] || [dict get $layout nets $net] ne $type} {
        error "$path has no $type net $net"
      }
    }
  }
  set grid [grid_layers $::env(PFA_FLOW)/pdn.tcl [dict get $base stack] [dict get $base cuts]]
  foreach layer $grid {
    if {![dict exists $base counts $layer]} {
      error "the base database has no supply shapes on $layer"
    }
  }

  lappend results "base database $::env(PFA_BASE_ODB)"
  lappend results "ECO database $::env(PFA_ODB)"
  check_macros $base $eco
  check_supply $base $eco
} message]} {
  write_report "ERROR: check could not run: $message"
  puts $::errorInfo
  exit 2
}

if {[llength $failures]} {
  lappend results "FROZEN CHECK FAILED: [llength $failures] findings"
} else {
  lappend results "FROZEN CHECK PASSED"
}
write_report [join $results "\n"]
exit [expr {[llength $failures] ? 1 : 0}]
