# ============================================================================
# clock_arrivals_grt.tcl  Clock arrivals of a tree with global-route parasitics
# ============================================================================
# A study, not a check. Run with openroad -exit from the project's root:
#   ODB    database: the flow's 4_cts.odb, or 3_place.odb with CTS set
#   CTS    clock_tree_synthesis arguments: build a tree on ODB first
#   CLKRC  set_wire_rc -clock arguments that replace the M5 clock wire
#   RELOCATE  move clock buffers more than this many um from their sinks'
#          centroid to it, then legalize
#   TAG    name of the sorted arrival list written to build/clock_study
#   SAVE   database to write after global routing
#   GATE_SPAN  clone clock gates whose registers span more than this many um
#          (flow/clone_gates.tcl) before the tree is built
#   PFA_GATE_SPAN_UM, PFA_GATE_MAX_SINKS  read by flow/pre_cts.tcl, which
#          clones the gates itself
#   DIRECT_SINKS  after the tree, gates with at most this many registers
#          drive them directly (flow/flatten_gates.tcl), as DIRECT_MASTER
#          (ICGx4_ASAP7_75t_SL unless set)
# Prints RESULT lines: latest (slow) and earliest (fast) rising arrivals at the
# clk_core register and SRAM clock pins, with placement and with global-route
# parasitics, and the paths to the latest and earliest pin. Runs 007 used it.
set root [pwd]
set P $::env(FLOW_HOME)/platforms/asap7
file mkdir $root/build/clock_study
define_corners slow fast
foreach vt {L R SL} {
  foreach t {AO_%_X_nldm_211120.lib.gz INVBUF_%_X_nldm_220122.lib.gz OA_%_X_nldm_211120.lib.gz SIMPLE_%_X_nldm_211120.lib.gz SEQ_%_X_nldm_220123.lib} {
    read_liberty -corner slow $P/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}VT X SS] $t]
    read_liberty -corner fast $P/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}VT X FF] $t]
  }
}
foreach c {slow fast} {
  read_liberty -corner $c $P/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $c $P/lib/NLDM/fakeregfile_128x64.lib
}
read_db $::env(ODB)
source $P/setRC.tcl
if {[info exists ::env(CTS)]} {
  read_sdc $root/build/flow/results/asap7/pfa/south/3_place.sdc
  set ::env(PFA_FLOW) $root/flow
  source $root/flow/pre_cts.tcl
  if {[info exists ::env(CLKRC)]} { set_wire_rc -clock {*}$::env(CLKRC) }
  if {[info exists ::env(GATE_SPAN)]} {
    source $root/flow/clone_gates.tcl
    pfa_clone_gates $::env(GATE_SPAN)
    detailed_placement
  }
  repair_clock_inverters
  clock_tree_synthesis {*}$::env(CTS)
  if {[info exists ::env(DIRECT_SINKS)]} {
    source $root/flow/flatten_gates.tcl
    pfa_flatten_gates $::env(DIRECT_SINKS) [expr {[info exists ::env(DIRECT_MASTER)] ? $::env(DIRECT_MASTER) : "ICGx4_ASAP7_75t_SL"}]
  }
  set ::clock_tree_built 1
  source $root/flow/pfa_func.sdc
  estimate_parasitics -placement
  source $root/flow/sram_clocks.tcl
  detailed_placement
}
set ::clock_tree_built 1
source $root/flow/pfa_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(RELOCATE)]} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    set m [[$inst getMaster] getName]
    if {![string match BUF* $m]} continue
    if {![string match clkbuf* [$inst getName]]} continue
    set out ""
    foreach it [$inst getITerms] { if {[$it isOutputSignal]} { set out [$it getNet] } }
    if {$out eq "" || $out eq "NULL"} continue
    lassign [$inst getLocation] dx dy
    set sx 0; set sy 0; set n 0
    foreach it [$out getITerms] {
      if {[$it isOutputSignal]} continue
      lassign [[$it getInst] getLocation] x y
      set sx [expr {$sx+$x}]; set sy [expr {$sy+$y}]; incr n
    }
    if {$n == 0} continue
    set cx [expr {round($sx/$n)}]; set cy [expr {round($sy/$n)}]
    if {(abs($cx-$dx)+abs($cy-$dy)) > $::env(RELOCATE)*1000} {
      $inst setLocation $cx $cy
      incr moved
    }
  }
  puts "RESULT relocated $moved clock buffers"
  detailed_placement
}
unset_timing_derate
proc stats {tag} {
  foreach c {slow fast} {
    set vals {}
    foreach p [all_registers -clock clk_core -clock_pins] {
      set a [get_property $p [expr {$c eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]]
      if {$a ne "" && $a ne "INF"} { lappend vals $a }
    }
    set vals [lsort -real $vals]; set n [llength $vals]
    set sum 0; foreach v $vals {set sum [expr {$sum+$v}]}
    puts [format "RESULT %s %s n %d min %.1f q01 %.1f mean %.1f q99 %.1f max %.1f" $tag $c $n [lindex $vals 0] [lindex $vals [expr {int(0.01*$n)}]] [expr {$sum/$n}] [lindex $vals [expr {int(0.99*$n)}]] [lindex $vals end]]
  }
}
estimate_parasitics -placement
stats placement
source $root/flow/pre_grt.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
stats grt
if {[info exists ::env(SAVE)]} { write_db $::env(SAVE) }
set vals {}
foreach p [all_registers -clock clk_core -clock_pins] {
  set a [get_property $p arrival_max_rise]
  if {$a ne "" && $a ne "INF"} { lappend vals [list $a [get_full_name $p]] }
}
set vals [lsort -real -index 0 $vals]
set f [open $root/build/clock_study/sinks_slow_$::env(TAG).txt w]; foreach v $vals { puts $f $v }; close $f
foreach idx {end 0} {
  set pin [lindex $vals $idx 1]
  report_checks -path_delay max -to [get_pins $pin] -unconstrained -format full_clock_expanded -fields {fanout cap slew} -digits 1 -corner slow
}

