# ============================================================================
# flatten_gates.tcl  Small gated nets driven by their clock gate alone
# ============================================================================
# Sourced right after the clock tree is built. The tree builder puts at
# least a root and a leaf buffer under every clock gate, however few its
# registers, and then delays the ungated registers with delay buffers to
# match those gated branches. Once the gates are cloned to groups of at most
# PFA_GATE_MAX_SINKS registers within PFA_GATE_SPAN_UM (clone_gates.tcl),
# each gate can drive its group itself: for every gate with at most
# PFA_GATE_DIRECT_SINKS registers below it, the tree buffers under it are
# removed, its registers hang on its output, and it becomes the stronger
# gate that the caller names. The delay buffers that balanced the
# removed levels are taken out too. The function is unchanged: only clock
# buffers go. Study of run 009 (scripts/clock_arrivals_grt.tcl, AFTER_CTS):
# latest register 344.8 ps and register spread 60.6 ps at global route,
# against 390.8 ps and 67.4 ps with the tree builder's levels.

proc pfa_is_clock_buffer {inst} {
  set name [$inst getName]
  return [expr {[string match clkbuf* $name] || [string match delaybuf* $name]}]
}

proc pfa_flatten_gates {max_sinks master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 430 "no cell $master_name for the clock gates"
  }
  set gates 0
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    # The gate's tree: its buffers and the registers at its leaves
    set buffers {}
    set sinks {}
    set frontier [list $gated]
    while {[llength $frontier] > 0} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[pfa_is_clock_buffer $load]} {
          lappend buffers $load
          lappend frontier [[$load findITerm Y] getNet]
        } else {
          lappend sinks $iterm
        }
      }
    }
    if {[llength $sinks] > $max_sinks || [llength $buffers] == 0} {
      continue
    }
    $inst swapMaster $master
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $gated
    }
    foreach buffer $buffers {
      set out [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      if {[llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
        odb::dbNet_destroy $out
      }
    }
    incr gates
    incr removed [llength $buffers]
  }
  # Delay buffers only balanced the gated branches against the rest
  set delays 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf* [$inst getName]]} {
      continue
    }
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    foreach iterm [$out getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $in
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    incr delays
  }
  utl::info FLW 431 "$gates clock gates of at most $max_sinks registers drive them directly as $master_name: $removed tree buffers and $delays delay buffers removed"
}
