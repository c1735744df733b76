# ============================================================================
# views.tcl  Hand-off views of a routed pfa database
# ============================================================================
# Run once per step (PFA_VIEW_STEP) and, for timing steps, once per corner,
# so that no view takes its timing from another corner's libraries. Every
# session exits 1 on a missing input or a failed write.

proc need {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
}

proc need_files {paths} {
  if {![llength $paths]} {
    error "no input file given"
  }
  foreach path $paths {
    if {![file exists $path]} {
      error "$path does not exist"
    }
  }
}

proc read_corner {} {
  need {PFA_LIBS PFA_ODB PFA_SPEF}
  need_files [concat $::env(PFA_LIBS) $::env(PFA_ODB) $::env(PFA_SPEF)]
  suppress_message STA 1212
  foreach library $::env(PFA_LIBS) {
    read_liberty $library
  }
  read_db $::env(PFA_ODB)
  read_spef $::env(PFA_SPEF)
}

# Worst slack of the paths that the arguments select, ps; "none" if none
proc worst_slack {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.3f $worst]
}

# Slacks that the stand-alone SDC must reproduce
proc write_slacks {path} {
  set inputs [all_inputs -no_clocks]
  set file [open $path w]
  puts $file "setup            [worst_slack -path_delay max]"
  puts $file "hold             [worst_slack -path_delay min]"
  puts $file "input_setup      [worst_slack -path_delay max -from $inputs]"
  puts $file "input_hold       [worst_slack -path_delay min -from $inputs]"
  puts $file "output_setup     [worst_slack -path_delay max -to [all_outputs]]"
  puts $file "output_hold      [worst_slack -path_delay min -to [all_outputs]]"
  close $file
}

proc step_layout {} {
  need {PFA_ODB PFA_OUT}
  need_files $::env(PFA_ODB)
  set out $::env(PFA_OUT)
  read_db $::env(PFA_ODB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # ==========================================================================
  # Abstract
  # ==========================================================================
  # Every occupied layer is blocked whole. The block's mesh takes M8 and M9,
  # so the top routes nothing over it and joins the M9 supply pins only.
  write_abstract_lef -bloat_occupied_layers $out/pfa.lef

  # ==========================================================================
  # Netlists
  # ==========================================================================
  # Masters with supply pins only: fill, taps and decaps
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set signal 1
        }
      }
      if {!$signal} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/pfa.v
  write_verilog -include_pwr_gnd $out/pfa_pg.v

  # ==========================================================================
  # Pin order
  # ==========================================================================
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
      error "port [$bterm getName] has no pin shape"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set distances [list \
      N [expr {[$die yMax] - [$box yMax]}] \
      E [expr {[$die xMax] - [$box xMax]}] \
      S [expr {[$box yMin] - [$die yMin]}] \
      W [expr {[$box xMin] - [$die xMin]}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    set position [expr {$edge in {N S} ? $x : $y}]
    set order [lsearch {N E S W} $edge]
    lappend rows [list $order $position [$bterm getName] [string tolower [$bterm getIoType]] \
      $edge [[$box getTechLayer] getName] $x $y]
  }
  set file [open $out/pfa_pins.csv w]
  puts $file "pin,direction,edge,layer,position_um,x_um,y_um"
  foreach row [lsort -index 0 -integer [lsort -index 1 -real $rows]] {
    lassign $row order position name direction edge layer x y
    puts $file [format "%s,%s,%s,%s,%.3f,%.3f,%.3f" $name $direction $edge $layer $position $x $y]
  }
  close $file
  puts "pins: [llength $rows] signal ports, [llength $physical] physical-only masters left out of pfa.v"
}

proc step_constraints {} {
  need {PFA_SDC PFA_MODE PFA_WORK}
  need_files $::env(PFA_SDC)
  read_corner

  set ::clock_tree_built 1
  source $::env(PFA_SDC)

  set stem $::env(PFA_WORK)/$::env(PFA_MODE)
  write_sdc -no_timestamp -digits 4 $stem.raw.sdc
  write_slacks $stem.slacks

  # ==========================================================================
  # Clock arrival at each reference register
  # ==========================================================================
  set file [open $stem.raw.sdc]
  set text [read $file]
  close $file
  set pins [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
  set file [open $stem.arrivals w]
  foreach words $pins {
    regexp {\{([^\}]+)\}} $words -> name
    set pin [get_pins $name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      error "no clock arrival at the reference pin $name"
    }
    puts $file [format "%s\t%.4f\t%.4f" $name $early $late]
  }
  close $file
}

proc step_model {} {
  need {PFA_MODEL_SDC PFA_CORNER PFA_OUT}
  need_files $::env(PFA_MODEL_SDC)
  read_corner
  read_sdc $::env(PFA_MODEL_SDC)
  write_timing_model -library_name pfa_$::env(PFA_CORNER) -cell_name pfa $::env(PFA_OUT)/pfa_$::env(PFA_CORNER).lib
}

# ============================================================================
# Read-back
# ============================================================================
# The abstract and the three timing views, read into a fresh session with
# the kit's LEFs, must describe the same ports as the pin order.
proc step_readback {} {
  need {PFA_LEFS PFA_OUT}
  set out $::env(PFA_OUT)
  need_files [concat $::env(PFA_LEFS) $out/pfa.lef $out/pfa_pins.csv]
  read_lef -tech [lindex $::env(PFA_LEFS) 0]
  foreach lef [lrange $::env(PFA_LEFS) 1 end] {
    read_lef -library $lef
  }
  read_lef -library $out/pfa.lef

  set file [open $out/pfa_pins.csv]
  set ports {}
  foreach line [lrange [split [string trim [read $file]] \n] 1 end] {
    lappend ports [lindex [split $line ,] 0]
  }
  close $file
  set ports [lsort $ports]
  set buses {}
  foreach port $ports {
    if {[regexp {^(.+)\[\d+\]$} $port -> bus]} {
      dict set buses $bus 1
    }
  }

  set master [[ord::get_db] findMaster pfa]
  if {$master eq "NULL"} {
    error "pfa.lef holds no macro pfa"
  }
  set signal {}
  set supply {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supply [$mterm getName]
    } else {
      lappend signal [$mterm getName]
    }
  }
  if {[lsort $signal] ne $ports} {
    error "pfa.lef has [llength $signal] signal pins, the pin order [llength $ports]"
  }
  puts [format "lef      %.2f x %.2f um, %d signal pins, supply %s" \
    [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] \
    [llength $signal] [lsort $supply]]

  foreach corner {slow typical fast} {
    need_files $out/pfa_$corner.lib
    read_liberty $out/pfa_$corner.lib
    # A bus is listed by its name as well as by its bits
    set names {}
    foreach pin [get_lib_pins pfa_$corner/pfa/*] {
      set name [get_property $pin name]
      if {![dict exists $buses $name]} {
        lappend names $name
      }
    }
    set names [lsort $names]
    if {$names ne $ports} {
      error "pfa_$corner.lib has [llength $names] pins, the pin order [llength $ports]"
    }
    puts "liberty  pfa_$corner/pfa, [llength $names] pins"
  }
}

# ============================================================================
# Stand-alone constraints
# ============================================================================
# Run in sta: the kit's Liberty with the views' netlist, SPEF and SDC only.
# The slacks must match those of the project SDC on the database.
proc step_check {} {
  need {PFA_LIBS PFA_OUT PFA_CORNER PFA_MODE PFA_WORK}
  set out $::env(PFA_OUT)
  set corner $::env(PFA_CORNER)
  set sdc $out/pfa_$::env(PFA_MODE)_$corner.sdc
  need_files [concat $::env(PFA_LIBS) $out/pfa.v $out/pfa_$corner.spef $sdc]
  suppress_msg 1212
  foreach library $::env(PFA_LIBS) {
    read_liberty $library
  }
  read_verilog $out/pfa.v
  link_design pfa
  read_spef $out/pfa_$corner.spef
  read_sdc -echo $sdc

  set stem $::env(PFA_WORK)/$::env(PFA_MODE)
  write_slacks $stem.check.slacks
  set file [open $stem.slacks]
  set expected [read $file]
  close $file
  set file [open $stem.check.slacks]
  set found [read $file]
  close $file
  set missed 0
  foreach {key value} $expected {
    set other [dict get $found $key]
    set status ok
    if {$value ne $other && ("none" in [list $value $other] || abs($value - $other) > 0.01)} {
      set status FAIL
      incr missed
    }
    puts [format "%-4s %-14s project SDC %10s   stand-alone %10s ps" $status $key $value $other]
  }
  if {$missed} {
    error "$missed slacks differ between [file tail $sdc] and the project SDC"
  }
}

# ============================================================================
# Run
# ============================================================================
if {[catch {
  need PFA_VIEW_STEP
  switch -- $::env(PFA_VIEW_STEP) {
    layout      { step_layout }
    constraints { step_constraints }
    model       { step_model }
    readback    { step_readback }
    check       { step_check }
    default     { error "unknown step $::env(PFA_VIEW_STEP)" }
  }
} message]} {
  puts "ERROR: views could not be written: $message"
  exit 1
}
puts "views step $::env(PFA_VIEW_STEP) done"
exit 0
