# ============================================================================
# check_procs.tcl  Procs of the floorplan check, without its run
# ============================================================================

# Only the proc commands of check_floorplan.tcl are evaluated, so that the
# later checks share its config reader and pin rules without running it.
set floorplan_check [file join [file dirname [info script]] check_floorplan.tcl]
set file [open $floorplan_check]
set command ""
foreach line [split [read $file] "\n"] {
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  if {[regexp {^\s*proc\s} $command]} {
    uplevel #0 $command
  }
  set command ""
}
close $file
foreach name {read_config setting fail pass um clock_root check_pins} {
  if {[info procs $name] eq ""} {
    error "$floorplan_check has no proc $name"
  }
}

# Fill, decap and taps (LEF class CORE SPACER or CORE WELLTAP in ASAP7)
proc physical_only {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]}]
}

proc write_report {text} {
  puts $text
  if {[info exists ::env(PFA_REPORT)]} {
    file mkdir [file dirname $::env(PFA_REPORT)]
    set file [open $::env(PFA_REPORT) w]
    puts $file $text
    close $file
  }
}
