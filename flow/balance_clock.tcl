# ============================================================================
# balance_clock.tcl  Early register groups delayed to the latest
# ============================================================================
# Sourced after flatten_gates.tcl. Removing the tree builder's levels under
# the gates also removes its balancing, and the builder hangs some gates on
# a level above the leaves: in run 013 the registers of
# u_lookup.g_bank[4].u_bank.u_write_gate.u_icg_clone15 hung on a third-level
# buffer and arrived at 246.9 ps, those behind clkbuf_leaf_27 at 349.7 ps
# (slow corner, extracted). Each round times the tree with placement
# parasitics, groups the registers by the cell that drives their clock (a
# clock gate or a leaf buffer), and puts one buffer ahead of every group whose
# earliest register is more than window_ps ahead of the latest register.

proc pfa_clock_driver {pin} {
  set net [$pin getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc pfa_balance_clock {window_ps master_name rounds} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 440 "no cell $master_name for clock balancing"
  }
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set earliest [dict create]
    set latest -1e30
    set latest_pin ""
    foreach pin [all_registers -clock clk_core -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set driver [pfa_clock_driver $iterm]
      if {$driver eq ""} {
        continue
      }
      if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
      }
      set name [$driver getName]
      if {![dict exists $earliest $name] || $arrival < [dict get $earliest $name]} {
        dict set earliest $name $arrival
      }
    }
    set early {}
    dict for {name arrival} $earliest {
      if {$arrival < $latest - $window_ps} {
        lappend early $name
      }
    }
    utl::info FLW 441 [format "clock balancing round %d: latest register %.1f ps (%s), %d of %d groups earlier than %.1f ps" \
      $round $latest $latest_pin [llength $early] [dict size $earliest] [expr {$latest - $window_ps}]]
    if {[llength $early] == 0} {
      break
    }
    foreach name $early {
      set cell [$block findInst $name]
      set input ""
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set input $iterm
        }
      }
      if {$input eq ""} {
        utl::error FLW 442 "$name has no clock input"
      }
      set upstream [$input getNet]
      # Net and cell names differ: a Verilog netlist cannot hold both
      set buffer [odb::dbInst_create $block $master "clkbal_$added"]
      set net [odb::dbNet_create $block "clkbal_net_$added"]
      $net setSigType CLOCK
      $input disconnect
      $input connect $net
      [$buffer findITerm A] connect $upstream
      [$buffer findITerm Y] connect $net
      $buffer setLocation {*}[$cell getLocation]
      $buffer setPlacementStatus PLACED
      incr added
    }
    detailed_placement
  }
  utl::info FLW 443 "$added clock balancing buffers ($master_name) added"
}
