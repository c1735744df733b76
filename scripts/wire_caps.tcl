# ============================================================================
# wire_caps.tcl  Wire capacitance of every net, estimated or extracted
# ============================================================================
# A study, not a check. Run with openroad -exit from the project's root:
#   ODB    database: a global-routed 5_1_grt.odb, or a routed 6_final.odb
#   SPEF   extraction of ODB; unset, the global route's estimate is used
#   SCALE  with the estimate, PFA_RC_CAP_SCALE for flow/rc_scale.tcl
#   OUT    file written: net name, wire and pin capacitance at the slow
#          corner in fF, one net a line
# scripts/wire_cap_ratio.py compares two such files. Run 013 used both on
# run 010's 5_1_grt.odb and 6_final.odb.
set P $::env(FLOW_HOME)/platforms/asap7
foreach vt {L R SL} {
  foreach t {AO_%_X_nldm_211120.lib.gz INVBUF_%_X_nldm_220122.lib.gz OA_%_X_nldm_211120.lib.gz SIMPLE_%_X_nldm_211120.lib.gz SEQ_%_X_nldm_220123.lib} {
    read_liberty $P/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}VT X SS] $t]
  }
}
read_liberty $P/lib/NLDM/fakeram_256x128.lib
read_liberty $P/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(ODB)
read_sdc [file rootname $::env(ODB)].sdc
source $P/setRC.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  if {[info exists ::env(SCALE)]} {
    proc env_var_exists_and_non_empty {name} {
      return [expr {[info exists ::env($name)] && $::env($name) ne ""}]
    }
    set ::env(PLATFORM_DIR) $P
    set ::env(PFA_RC_CAP_SCALE) $::env(SCALE)
    source [file dirname [info script]]/../flow/rc_scale.tcl
  }
  set_wire_rc -clock -layer M5
  estimate_parasitics -global_routing
}
set_propagated_clock [all_clocks]
report_worst_slack -max
set scene [sta::cmd_scene]
set file [open $::env(OUT) w]
set count 0
foreach net [get_nets *] {
  puts $file [format "%s %.3f %.3f" [get_full_name $net] \
    [expr {[$net wire_capacitance $scene max] * 1e15}] [expr {[$net pin_capacitance $scene max] * 1e15}]]
  incr count
}
close $file
if {$count == 0} {
  error "no nets written"
}
puts "RESULT $count nets written to $::env(OUT)"
