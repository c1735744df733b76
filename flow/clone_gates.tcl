# ============================================================================
# clone_gates.tcl  Clock gates cloned by the placement of their registers
# ============================================================================
# Sourced before the clock tree is built, on a placed database. A clock gate
# whose registers are spread wider than span_um (half perimeter of their
# bounding box), or are more than max_sinks, is split: its registers are cut
# into groups by halving a group along its longer side until every group
# fits both bounds, and each
# group beyond the first gets a copy of the gate, with the same clock, enable
# and test-enable nets, placed at the group's centre. The first group keeps
# the gate, which moves to its centre. Every copy computes the same gated
# clock, so the netlist's function is unchanged; the tree builder then sees
# short gated nets instead of gated branches that span the table or the
# bank row (runs/007: 76 registers over 120 um behind each table entry's
# gate, 136 over 107 by 85 um behind each bank's write gate).

proc pfa_clone_gates {span_um {max_sinks 1000000}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {round($span_um * $dbu)}]
  set gates 0
  set copies 0
  set gate_insts {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gate_insts $inst
    }
  }
  foreach inst $gate_insts {
    set out [$inst findITerm GCLK]
    set net [$out getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
    if {[llength [$net getBTerms]] > 0} {
      utl::error FLW 420 "[$inst getName] drives a port: it cannot be cloned"
    }
    set groups [pfa_split_sinks $sinks $span $max_sinks]
    if {[llength $groups] < 2} {
      continue
    }
    incr gates
    incr copies [pfa_split_gate $inst $groups _clone]
  }
  utl::info FLW 421 "$gates clock gates with registers wider than $span_um um or more than $max_sinks: $copies copies added"
  return $copies
}

# The first group keeps the gate, which moves to the group's centre; each
# further group gets a copy named after the gate with suffix and its index,
# driving a new net of the same name pattern. Returns the number of copies.
proc pfa_split_gate {inst groups suffix} {
  set block [ord::get_db_block]
  set net [[$inst findITerm GCLK] getNet]
  set master [$inst getMaster]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set sig [[$iterm getNet] getSigType]
    if {$sig eq "POWER" || $sig eq "GROUND"} {
      continue
    }
    lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
  }
  set copies 0
  set index 0
  foreach group $groups {
    lassign [pfa_group_centre $group] cx cy
    if {$index == 0} {
      $inst setPlacementStatus PLACED
      $inst setLocation $cx $cy
    } else {
      set name "[$inst getName]$suffix$index"
      set copy [odb::dbInst_create $block $master $name]
      foreach {pin input_net} $inputs {
        [$copy findITerm $pin] connect $input_net
      }
      set copy_net [odb::dbNet_create $block "[$net getName]$suffix$index"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation $cx $cy
      $copy setPlacementStatus PLACED
      incr copies
    }
    incr index
  }
  return $copies
}

# Halve each group along its longer side, at the median, until every group's
# half perimeter is within span and it holds at most max_sinks registers.
proc pfa_split_sinks {sinks span {max_sinks 1000000}} {
  set done {}
  set todo [list $sinks]
  while {[llength $todo] > 0} {
    set group [lindex $todo 0]
    set todo [lrange $todo 1 end]
    lassign [pfa_group_box $group] x0 y0 x1 y1
    if {(($x1 - $x0) + ($y1 - $y0) <= $span && [llength $group] <= $max_sinks) || [llength $group] < 2} {
      lappend done $group
      continue
    }
    set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 1 : 2}]
    set sorted [lsort -integer -index $axis $group]
    set half [expr {[llength $sorted] / 2}]
    lappend todo [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
  return $done
}

# Two groups of sinks, cut at the place along x or y where the two half
# perimeters add up least. A register apart from a cluster then joins the
# nearer group rather than a half of equal count (run 011: a median cut left
# u_ttable.entries[67] 17 um from the cluster that its new gate served, at
# 109 ps of slew).
proc pfa_cut_sinks {sinks} {
  set best {}
  set best_cost 1e30
  foreach axis {1 2} {
    set sorted [lsort -integer -index $axis $sinks]
    for {set k 1} {$k < [llength $sorted]} {incr k} {
      set left [lrange $sorted 0 [expr {$k - 1}]]
      set right [lrange $sorted $k end]
      lassign [pfa_group_box $left] ax0 ay0 ax1 ay1
      lassign [pfa_group_box $right] bx0 by0 bx1 by1
      set cost [expr {($ax1 - $ax0) + ($ay1 - $ay0) + ($bx1 - $bx0) + ($by1 - $by0)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $left $right]
      }
    }
  }
  return $best
}

proc pfa_group_box {group} {
  set x0 1e18; set y0 1e18; set x1 -1e18; set y1 -1e18
  foreach sink $group {
    lassign $sink iterm x y
    set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
  }
  return [list $x0 $y0 $x1 $y1]
}

proc pfa_group_centre {group} {
  set sx 0; set sy 0
  foreach sink $group {
    lassign $sink iterm x y
    incr sx $x; incr sy $y
  }
  set n [llength $group]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}
