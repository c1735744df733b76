# ============================================================================
# check_clock_tree.tcl  clk_core insertion delay and skew at one corner
# ============================================================================
# Run with openroad -exit, once per corner (PFA_CORNER). Exits 1 when a limit
# is missed and 2 when the check cannot run.

source [file join [file dirname [info script]] check_procs.tcl]

set failures {}
set results {}

# Platform list of a corner, as config.mk picks it (SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) ...)
proc corner_libraries {corner} {
  set file [open $::env(PFA_CONFIG)]
  set text [read $file]
  close $file
  set variable "[string toupper $corner]_LIB_FILES"
  if {![regexp -line "^\\s*(?:export\\s+)?$variable\\s*\\??=\\s*\\\$\\((\\w+)_LIB_FILES\\)" $text -> list_name]} {
    error "config has no platform list in $variable"
  }

  set platform $::env(FLOW_HOME)/platforms/asap7
  set file [open $platform/config.mk]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  if {![regexp -line "^\\s*export\\s+${list_name}_LIB_FILES_T\\s*\\??=\\s*(.*)$" $text -> templates]} {
    error "platform has no ${list_name}_LIB_FILES_T"
  }

  set paths {}
  foreach vt [setting ASAP7_USE_VT] {
    foreach template $templates {
      lappend paths [string map [list {$(LIB_DIR)} $platform/lib/NLDM PLACEHOLDERVT $vt] $template]
    }
  }
  foreach macro [setting PFA_MACROS] {
    lappend paths $platform/lib/NLDM/$macro.lib
  }
  foreach path $paths {
    if {![file exists $path]} {
      error "$path does not exist"
    }
  }
  return $paths
}

proc statistics {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low [expr {$sum / [llength $values]}] $high]
}

# Late arrival of the rising clock at a pin, ps
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# ============================================================================
# Run
# ============================================================================
set clock_name clk_core
set insertion_limit 350.0
set skew_limit 80.0
set sram_limit 80.0
set sram_target 60.0

if {[catch {
  foreach name {PFA_ODB PFA_CONFIG PFA_FLOW PFA_CORNER FLOW_HOME} {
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
  set corner $::env(PFA_CORNER)
  if {$corner ni [setting CORNERS]} {
    error "corner $corner is not one of [setting CORNERS]"
  }
  set sdc $::env(PFA_FLOW)/pfa_func.sdc
  if {[info exists ::env(PFA_SDC)]} {
    set sdc $::env(PFA_SDC)
  }
  if {![file exists $sdc]} {
    error "$sdc does not exist"
  }

  # A SPEF next to the database is used when there is one
  set spef [file rootname $::env(PFA_ODB)].spef
  if {[info exists ::env(PFA_SPEF)]} {
    set spef $::env(PFA_SPEF)
    if {![file exists $spef]} {
      error "$spef does not exist"
    }
  }

  # One corner per session
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  set libraries [corner_libraries $corner]
  foreach path $libraries {
    read_liberty $path
  }
  if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
    error "library time unit is not 1 ps"
  }
  read_db $::env(PFA_ODB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  if {[file exists $spef]} {
    read_spef $spef
    tee -quiet -variable ::annotation_log report_parasitic_annotation
    if {![regexp {Found (\d+) unannotated drivers} $::annotation_log -> unannotated]} {
      error "report_parasitic_annotation gave no count"
    }
    set parasitics "extracted, [file tail $spef], $unannotated drivers without parasitics"
  } elseif {[info exists ::env(PFA_ESTIMATE)] && $::env(PFA_ESTIMATE) eq "global_route"} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -global_routing
    set parasitics "ESTIMATED from the global route, no SPEF at [file tail $spef]"
  } else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set parasitics "ESTIMATED from placement, no SPEF at [file tail $spef]"
  }

  # Nominal arrivals: the SDC's derates are for the slack checks
  set ::clock_tree_built 1
  read_sdc $sdc
  unset_timing_derate

  # ----------------------------------------------------------------------------
  # Tree
  # ----------------------------------------------------------------------------
  set clock [get_clocks -quiet $clock_name]
  if {$clock eq ""} {
    error "$sdc defines no clock $clock_name"
  }
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "$clock_name has [llength $sources] sources, expected its port"
  }
  set port [$block findBTerm [get_full_name [lindex $sources 0]]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no clock net on [get_full_name [lindex $sources 0]]"
  }
  set clock_net [$port getNet]
  if {![llength [$clock_net getITerms]]} {
    error "clock net [$clock_net getName] drives nothing"
  }

  # Register sinks, with the clock gates taken as part of the tree
  set register_pins {}
  set sram_pins {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master in [setting PFA_MACROS]} {
      dict set sram_pins [get_full_name $pin] $pin
    } elseif {![string match ICG* $master]} {
      lappend register_pins $pin
    }
  }
  set expected 0
  foreach macro [setting PFA_MACROS] {
    set clock_ports 0
    foreach lib_pin [get_lib_pins -quiet */$macro/*] {
      if {[get_property $lib_pin is_clock]} {
        incr clock_ports
      }
    }
    foreach cell [get_cells -quiet -filter "ref_name == $macro" *] {
      incr expected $clock_ports
      foreach pin [get_pins -of_objects $cell] {
        set names [lmap pin_clock [get_property $pin clocks] {get_full_name $pin_clock}]
        if {[get_property $pin direction] eq "input" && $clock_name in $names} {
          dict set sram_pins [get_full_name $pin] $pin
        }
      }
    }
  }
  if {![llength $register_pins]} {
    error "$clock_name reaches no register"
  }

  # Registers and clock gates that the netlist hangs on the tree
  set on_tree 0
  set gates 0
  set gated 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF|DLL|DHL|ICG)} $master] || [clock_root [$inst findITerm CLK]] ne [$port getName]} {
      continue
    }
    if {![string match ICG* $master]} {
      incr on_tree
      continue
    }
    incr gates
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
      continue
    }
    foreach load [loads_of $gated_net] {
      if {![string match *dbBTerm* $load] && [regexp {^(SDF|DFF|DLL|DHL)} [[[$load getInst] getMaster] getName]]} {
        incr gated
      }
    }
  }

  # Every register on the tree must have an arrival
  set times {}
  set unreached 0
  foreach pin $register_pins {
    set time [arrival $pin]
    if {$time eq ""} {
      incr unreached
    } else {
      lappend times [list $time [get_full_name $pin]]
    }
  }
  if {$unreached || [llength $times] != $on_tree} {
    fail "[llength $times] register sinks timed, $on_tree registers on the tree in the netlist, $unreached without arrival"
  }
  if {![llength $times]} {
    error "no register sink has an arrival"
  }

  # ----------------------------------------------------------------------------
  # Registers
  # ----------------------------------------------------------------------------
  set times [lsort -real -index 0 $times]
  lassign [statistics [lsearch -all -inline -index 0 -subindices $times *]] low mean high
  set skew [expr {$high - $low}]
  lappend results [format "%-28s %s" "corner" $corner]
  lappend results [format "%-28s %d files, %s" "libraries" [llength $libraries] [join [setting ASAP7_USE_VT]]]
  lappend results [format "%-28s %s" "parasitics" $parasitics]
  lappend results [format "%-28s %s" "clock net" [$clock_net getName]]
  lappend results [format "%-28s %d (%d behind %d clock gates)" "register sinks" [llength $times] $gated $gates]
  lappend results [format "%-28s %8.1f ps  %s" "earliest register" $low [lindex $times 0 1]]
  lappend results [format "%-28s %8.1f ps" "mean register" $mean]
  lappend results [format "%-28s %8.1f ps  %s" "latest register" $high [lindex $times end 1]]
  lappend results ""

  set text [format "insertion delay %.1f ps, limit %.0f, latest %s" $high $insertion_limit [lindex $times end 1]]
  if {$high > $insertion_limit} {
    fail $text
  } else {
    pass $text
  }
  set text [format "register skew %.1f ps, limit %.0f, from %s to %s" $skew $skew_limit [lindex $times 0 1] [lindex $times end 1]]
  if {$skew > $skew_limit} {
    fail $text
  } else {
    pass $text
  }

  # ----------------------------------------------------------------------------
  # SRAM clock pins
  # ----------------------------------------------------------------------------
  # Each pin must arrive ahead of the register mean, by no more than the
  # skew limit. About 60 ps is intended.
  if {[dict size $sram_pins] != $expected} {
    fail "[dict size $sram_pins] SRAM clock pins on $clock_name, expected $expected"
  }
  set late 0
  foreach pin [dict values [lsort -dictionary -stride 2 $sram_pins]] {
    set time [arrival $pin]
    if {$time eq ""} {
      fail "SRAM clock pin [get_full_name $pin] has no arrival"
      continue
    }
    set ahead [expr {$mean - $time}]
    set text [format "SRAM %-48s %8.1f ps, %6.1f ps %s the register mean" [get_full_name $pin] $time [expr {abs($ahead)}] \
      [expr {$ahead > 0 ? "ahead of" : "behind"}]]
    if {$ahead <= 0 || $ahead > $sram_limit} {
      fail $text
      incr late
    } else {
      pass $text
    }
  }
  if {!$late && [dict size $sram_pins]} {
    pass [format "SRAM clock pins 0 to %.0f ps ahead of the register mean (intended %.0f)" $sram_limit $sram_target]
  }
} message]} {
  write_report "ERROR: check could not run: $message"
  puts $::errorInfo
  exit 2
}

if {[llength $failures]} {
  lappend results "CLOCK TREE CHECK FAILED ($corner): [llength $failures] findings"
} else {
  lappend results "CLOCK TREE CHECK PASSED ($corner)"
}
write_report [join $results "\n"]
exit [expr {[llength $failures] ? 1 : 0}]
