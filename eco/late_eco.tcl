# ============================================================================
# late_eco.tcl  Functional ECO of the late change on the routed base
# ============================================================================
# Runs inside ORFS (make run) in the ECO variant's results folder, on a copy
# of the base's routed database, up to the legalized placement of the new
# logic.
# LATE_PATCH, from eco/late_diff.py, lists the new flops, the removed ones,
# the cone cells taken from the patched netlist and the end points that
# they drive.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(LATE_PATCH)

# ============================================================================
# Start state
# ============================================================================
remove_fillers
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

# The flow's wire parasitics and routing adjustments, for the repair below
# and the global route of eco/late_repair.tcl
source $::env(PRE_GLOBAL_ROUTE_TCL)

# ============================================================================
# Names and nets
# ============================================================================
# Synthesis names carry plain brackets, the database escapes them
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  return $inst
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins $iterm
    }
  }
  return $pins
}

set new_insts {}
set new_count 0
set late_nets [dict create]

proc new_net {name} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    utl::error FLW 701 "net $name exists already"
  }
  return $net
}

# Tie cells are made one for each use, beside their load
proc tie_net {value} {
  global new_insts new_count
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
  set inst [odb::dbInst_create $block $master late_tie_$new_count]
  incr new_count
  lappend new_insts $inst
  set net [new_net late_tie_net_$new_count]
  [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
  return $net
}

# A reference from the patch: a net of the cone, a database net or its
# inverse, a constant, a port or a register, clock gate or macro output
proc ref_net {ref} {
  global late_nets
  set block [ord::get_db_block]
  switch -glob -- $ref {
    net:* {
      if {![dict exists $late_nets $ref]} {
        dict set late_nets $ref [new_net late_[string range $ref 4 end]]
      }
      return [dict get $late_nets $ref]
    }
    db:* {
      set net [$block findNet [string range $ref 3 end]]
      if {$net eq "NULL"} {
        utl::error FLW 718 "no net [string range $ref 3 end] in the database"
      }
      return $net
    }
    dbinv:* {
      if {![dict exists $late_nets $ref]} {
        set net [$block findNet [string range $ref 6 end]]
        if {$net eq "NULL"} {
          utl::error FLW 719 "no net [string range $ref 6 end] in the database"
        }
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] late_inv_$::new_count]
        lappend ::new_insts $inverter
        [$inverter findITerm A] connect $net
        set output [new_net late_inv_net_$::new_count]
        incr ::new_count
        [$inverter findITerm Y] connect $output
        dict set late_nets $ref $output
      }
      return [dict get $late_nets $ref]
    }
    inv:* {
      if {![dict exists $late_nets $ref]} {
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] late_inv_$::new_count]
        lappend ::new_insts $inverter
        [$inverter findITerm A] connect [ref_net [string range $ref 4 end]]
        set output [new_net late_inv_net_$::new_count]
        incr ::new_count
        [$inverter findITerm Y] connect $output
        dict set late_nets $ref $output
      }
      return [dict get $late_nets $ref]
    }
    const0 {
      return [tie_net 0]
    }
    const1 {
      return [tie_net 1]
    }
    port:* {
      set bterm [$block findBTerm [string range $ref 5 end]]
      if {$bterm eq "NULL"} {
        utl::error FLW 702 "no port [string range $ref 5 end] in the database"
      }
      set net [$bterm getNet]
      # Logic reads an input behind its port buffer
      set loads [loads_of $net]
      if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
    default {
      set slash [string last / $ref]
      set inst [find_inst [string range $ref 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 703 "no instance for $ref in the database"
      }
      set iterm [$inst findITerm [string range $ref [expr {$slash + 1}] end]]
      if {$iterm eq "NULL"} {
        utl::error FLW 704 "no pin for $ref in the database"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [new_net late_out_[incr ::new_count]]
        $iterm connect $net
      }
      return $net
    }
  }
}

# A clock gate and its clones (flow/clone_gates.tcl), found by name, since
# repair may have buffered the enable of some clones apart from the rest
proc gate_copies {inst} {
  global gate_groups
  if {![info exists gate_groups]} {
    set gate_groups [dict create]
    foreach other [[ord::get_db_block] getInsts] {
      if {[string match ICG* [[$other getMaster] getName]]} {
        dict lappend gate_groups [regsub {_clone\d+(_eco\d+)?$} [$other getName] {}] $other
      }
    }
  }
  return [dict get $gate_groups [regsub {_clone\d+(_eco\d+)?$} [$inst getName] {}]]
}

# The pins that an end point stands for. Hold and port buffers that serve
# only this pin stay in front of it, so the pin to rewire is the first of
# their chain. A clock gate's pin stands for the same pin of every clone.
proc end_pins {label} {
  set block [ord::get_db_block]
  if {[string match port:* $label]} {
    set bterm [$block findBTerm [string range $label 5 end]]
    if {$bterm eq "NULL"} {
      utl::error FLW 705 "no port [string range $label 5 end] in the database"
    }
    set driver [driver_of [$bterm getNet]]
    if {$driver eq ""} {
      return [list $bterm]
    }
    if {![is_buffer [$driver getInst]]} {
      utl::error FLW 706 "output [$bterm getName] is not driven by a buffer"
    }
    set pins [list [[$driver getInst] findITerm A]]
  } else {
    set slash [string last / $label]
    set inst [find_inst [string range $label 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 707 "no instance for $label in the database"
    }
    set pin [string range $label [expr {$slash + 1}] end]
    set pins [list [$inst findITerm $pin]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set pins {}
      foreach copy [gate_copies $inst] {
        lappend pins [$copy findITerm $pin]
      }
    }
  }
  set heads {}
  foreach iterm $pins {
    while {[$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      set driver [driver_of $net]
      if {$driver eq "" || ![is_buffer [$driver getInst]] || [llength [loads_of $net]] != 1
          || [llength [$net getBTerms]] > 0 || [$net getSigType] eq "CLOCK"} {
        break
      }
      set iterm [[$driver getInst] findITerm A]
    }
    lappend heads $iterm
  }
  return $heads
}

# ============================================================================
# Scan chains of the base
# ============================================================================
set chain_members [dict create]
set chain_of [dict create]
set chain_file [open $::env(RESULTS_DIR)/6_0_base_chains.rpt]
while {[gets $chain_file line] >= 0} {
  if {[regexp {^chain (\d+) (\d+)} $line -> chain length]} {
    dict set chain_members $chain {}
  } elseif {[string trim $line] ne ""} {
    set name [string trim $line]
    dict lappend chain_members $chain $name
    dict set chain_of $name $chain
  }
}
close $chain_file

proc chain_length {chain} {
  return [llength [dict get $::chain_members $chain]]
}

# Root port and first clock gate above a clock net
proc clock_trace {net} {
  global clock_cache
  set name [$net getName]
  if {[info exists clock_cache($name)]} {
    return $clock_cache($name)
  }
  set gate ""
  set current $net
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$current getBTerms]] > 0} {
      set result [list [[lindex [$current getBTerms] 0] getName] $gate]
      set clock_cache($name) $result
      return $result
    }
    set driver [driver_of $current]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate $inst
      }
      set current [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set current [[lindex [input_pins $inst] 0] getNet]
    } else {
      break
    }
  }
  set clock_cache($name) [list "" $gate]
  return $clock_cache($name)
}

# ============================================================================
# Register removal
# ============================================================================
# The chain closes over a removed flop: the pin that took its output in
# the chain takes its scan input instead.
set removed_flops 0
set touched_nets {}
set removed_outputs {}
foreach name $late_removed {
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 708 "removed register $name is not in the database"
  }
  set qn [[$inst findITerm QN] getNet]
  set si [[$inst findITerm SI] getNet]
  set bridged 0
  foreach load [loads_of $qn] {
    set pin [[$load getMTerm] getName]
    set master [[[$load getInst] getMaster] getName]
    if {($pin eq "SI" && [string match SDFH* $master]) || [string match scan_* [[$load getInst] getName]]} {
      $load disconnect
      $load connect $si
      set bridged 1
    }
  }
  if {!$bridged} {
    utl::error FLW 709 "no chain successor found for removed register $name"
  }
  set chain [dict get $chain_of [$inst getName]]
  dict set chain_members $chain [lsearch -all -inline -not -exact [dict get $chain_members $chain] [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend touched_nets [[$iterm getNet] getName]
    }
  }
  lappend removed_outputs [$qn getName]
  odb::dbInst_destroy $inst
  incr removed_flops
}

# ============================================================================
# New flops
# ============================================================================
set flop_clock [dict create]
foreach entry $late_flops {
  lassign $entry name master_name clock
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 710 "no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 711 "instance $name exists already"
  }
  lappend new_insts $inst
  dict set flop_clock $inst $clock
}

# ============================================================================
# Substituted nets
# ============================================================================
# A database net whose logic changes keeps its wire and its loads, and
# loses its driver, which the sweep below takes away with what only it
# read. A new cell of the patch drives it ('cell'), or a buffer from the
# net that the patch names.
set sub_buffers {}
foreach entry $late_subs {
  lassign $entry name ref
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 733 "substituted net $name is not in the database"
  }
  set driver [driver_of $net]
  if {$driver ne ""} {
    $driver disconnect
    set dead [new_net late_dead_[incr new_count]]
    $driver connect $dead
    lappend touched_nets [$dead getName]
  }
  if {$ref ne "cell"} {
    lappend sub_buffers $net $ref
  }
}

# ============================================================================
# Cone cells
# ============================================================================
set cell_number 0
foreach entry $late_cells {
  lassign $entry source master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 712 "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master late_cell_$cell_number]
  incr cell_number
  lappend new_insts $inst
  foreach {pin ref} $pins {
    [$inst findITerm $pin] connect [ref_net $ref]
  }
}

foreach {net ref} $sub_buffers {
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] late_sub_buf_$cell_number]
  incr cell_number
  lappend new_insts $buffer
  [$buffer findITerm A] connect [ref_net $ref]
  [$buffer findITerm Y] connect $net
}
foreach entry $late_subs {
  set net [$block findNet [lindex $entry 0]]
  if {[driver_of $net] eq ""} {
    utl::error FLW 734 "substituted net [$net getName] has no driver after the patch"
  }
}
utl::info FLW 735 "[llength $late_subs] database nets substituted, [expr {[llength $sub_buffers] / 2}] of them by buffers"

# ============================================================================
# End points
# ============================================================================
set rewired 0
foreach entry $late_ends {
  lassign $entry label ref
  set net [ref_net $ref]
  foreach pin [end_pins $label] {
    set old [$pin getNet]
    if {$old ne "NULL"} {
      lappend touched_nets [$old getName]
      $pin disconnect
    }
    $pin connect $net
    incr rewired
  }
}
utl::info FLW 720 "$rewired end point pins rewired to [llength $late_ends] cone outputs"

# ============================================================================
# Dead logic
# ============================================================================
# A cell goes when none of its outputs has a load left. Flops, clock gates,
# macros, clock tree cells and dont_touch cells (the spares) stay.
proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    return 0
  }
  if {[regexp {^(SDF|DFF|DLL|DHL|ICG|TAPCELL|FILLER|DECAP)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[$net getSigType] eq "CLOCK" || [llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0} {
        return 0
      }
    }
  }
  return 1
}

# Nets go by name here, since a net met twice may be gone already. New
# cells can go too: a substituted net that only a replaced driver read.
set swept 0
set swept_new 0
set new_lookup [dict create]
foreach inst $new_insts {
  dict set new_lookup $inst 1
}
set pending [lsort -unique $touched_nets]
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne "" && [removable [$driver getInst]]} {
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [input_pins $inst] {
      if {[$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        lappend outputs [$iterm getNet]
      }
    }
    if {[dict exists $new_lookup $inst]} {
      dict unset new_lookup $inst
      incr swept_new
    } else {
      incr swept
    }
    odb::dbInst_destroy $inst
    foreach output $outputs {
      if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
    }
    lappend pending {*}$inputs
  } elseif {$driver eq "" && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
set new_insts [dict keys $new_lookup]
utl::info FLW 721 "$swept dead cells swept, and $swept_new new cells that nothing reads"
foreach name $removed_outputs {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
    utl::error FLW 716 "$name, output of a removed register, still has [llength [$net getITerms]] loads"
  }
}

# Every net that has a load has a driver. Before this check, 221 nets
# inside the substitutions' cones were read and never driven, since
# eco/late_diff.py wrote the cells that drive database nets under those
# nets' names and their readers under the cone's own (runs 020 and 022):
# the four-state reset simulation of the ECO netlist left three outputs
# unknown.
set undriven {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set drivers 0
  set loads 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$drivers == 0 && $loads > 0} {
    lappend undriven [$net getName]
  }
}
if {[llength $undriven] > 0} {
  utl::error FLW 552 "[llength $undriven] nets have loads and no driver: [lrange $undriven 0 9]"
}

# ============================================================================
# Placement of the new cells
# ============================================================================
# Each new cell starts at the mean of what it connects to, repeated so that
# chains of new cells settle between their placed ends. A net of more than
# 16 pins pulls by its driver alone.
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set is_new [dict create]
foreach inst $new_insts {
  dict set is_new $inst 1
}
proc settle {movers rounds} {
  global is_new estimate
  # What each cell connects to is gathered once: placed pins and ports as a
  # sum, new cells as a list
  foreach inst $movers {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set peers {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set others [$net getITerms]
      if {[llength $others] > 16} {
        set driver [driver_of $net]
        set others [expr {$driver eq "" ? {} : [list $driver]}]
      }
      foreach other $others {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        if {[dict exists $is_new $peer]} {
          lappend peers $peer
        } else {
          lassign [pin_point $other] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    set links($inst) [list $sum_x $sum_y $count $peers]
  }
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $movers {
      lassign $links($inst) sum_x sum_y count peers
      foreach peer $peers {
        if {[info exists estimate($peer)]} {
          lassign $estimate($peer) x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      if {$count > 0} {
        set estimate($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
  }
}
settle $new_insts 30

set core [$block getCoreArea]
foreach inst $new_insts {
  if {![info exists estimate($inst)]} {
    utl::error FLW 713 "new cell [$inst getName] connects to nothing placed"
  }
}

# ============================================================================
# Clock leaves and scan chains of the new flops
# ============================================================================
# A new flop takes the nearest leaf net of its own clock, gated by the same
# gate or one of its clones, and the chain of a flop on that leaf.
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $is_new $inst]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [clock_trace $net] root gate
  set gate_name [expr {$gate eq "" ? "" : [$gate getName]}]
  dict lappend leaves [list $root $gate_name] $inst
}

proc same_gate {gate wanted} {
  set gate [string map {\\ {}} $gate]
  return [expr {$gate eq $wanted || [regexp "^[string map {. \\. [ \\[ ] \\] $ \\$} $wanted]_clone\\d+(_eco\\d+)?\$" $gate]}]
}

# Scan flops by root clock, for the choice of a chain successor
set domain_flops [dict create]
dict for {key flops} $leaves {
  dict lappend domain_flops [lindex $key 0] {*}$flops
}

set inserted 0
foreach inst [dict keys $flop_clock] {
  set clock [dict get $flop_clock $inst]
  if {[string match port:* $clock]} {
    set wanted [list [string range $clock 5 end] ""]
  } elseif {[regexp {^(.*)/GCLK$} $clock -> gate]} {
    set wanted [list "" $gate]
  } else {
    utl::error FLW 714 "clock $clock of new flop [$inst getName] is neither a port nor a clock gate"
  }
  lassign $estimate($inst) x y

  # Nearest leaf of the same port, or of the same gate and its clones
  set leaf ""
  set root ""
  set best_distance 0
  dict for {key flops} $leaves {
    lassign $key flop_root gate_name
    if {[lindex $wanted 1] eq ""} {
      if {$gate_name ne "" || $flop_root ne [lindex $wanted 0]} {
        continue
      }
    } elseif {![same_gate $gate_name [lindex $wanted 1]]} {
      continue
    }
    foreach flop $flops {
      lassign [pin_point [$flop findITerm CLK]] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$leaf eq "" || $distance < $best_distance} {
        set leaf $flop
        set root $flop_root
        set best_distance $distance
      }
    }
  }
  if {$leaf eq ""} {
    utl::error FLW 715 "no clock leaf of $clock for new flop [$inst getName]"
  }
  set leaf_net [[$leaf findITerm CLK] getNet]

  # Chain successor: a flop of the same root clock in a chain at most one
  # flop longer than the shortest, on the same leaf net if one is near.
  # Never the second stage of a synchronizer.
  set shortest [tcl::mathfunc::min {*}[lmap chain [dict keys $chain_members] {chain_length $chain}]]
  set best ""
  set best_distance 0
  foreach flop [dict get $domain_flops $root] {
    set flop_name [$flop getName]
    if {![dict exists $chain_of $flop_name]} {
      continue
    }
    set chain [dict get $chain_of $flop_name]
    if {[chain_length $chain] > $shortest + 1} {
      continue
    }
    set members [dict get $chain_members $chain]
    set position [lsearch -exact $members $flop_name]
    if {$position > 0 && [string match *stage1_q* [lindex $members [expr {$position - 1}]]]} {
      continue
    }
    lassign [pin_point [$flop findITerm CLK]] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {[[$flop findITerm CLK] getNet] ne $leaf_net} {
      set distance [expr {$distance + 20 * $dbu}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 717 "no chain successor on $root for new flop [$inst getName]"
  }

  # Clock from the leaf; scan enable and chain from the successor
  [$inst findITerm CLK] connect $leaf_net
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  set successor_pin [$best findITerm SI]
  set scan_net [$successor_pin getNet]
  $successor_pin disconnect
  [$inst findITerm SI] connect $scan_net
  set qn [[$inst findITerm QN] getNet]
  if {$qn eq "NULL"} {
    set qn [new_net late_scan_[incr new_count]]
    [$inst findITerm QN] connect $qn
  }
  $successor_pin connect $qn
  set chain [dict get $chain_of [$best getName]]
  set members [dict get $chain_members $chain]
  set position [lsearch -exact $members [$best getName]]
  dict set chain_members $chain [linsert $members $position [$inst getName]]
  dict set chain_of [$inst getName] $chain

  # Halfway between its logic and its leaf
  lassign [pin_point [$leaf findITerm CLK]] fx fy
  set estimate($inst) [list [expr {($x + $fx) / 2}] [expr {($y + $fy) / 2}]]
  utl::info FLW 722 "new flop [$inst getName]: clock net [$leaf_net getName], chain $chain before [$best getName]"
  incr inserted
}

# The cone cells settle again around the flops' final places
set cone_insts {}
foreach inst $new_insts {
  if {![dict exists $flop_clock $inst]} {
    lappend cone_insts $inst
  }
}
settle $cone_insts 10

foreach inst $new_insts {
  lassign $estimate($inst) x y
  set master [$inst getMaster]
  set x [expr {min(max(round($x - [$master getWidth] / 2), [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(round($y - [$master getHeight] / 2), [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
global_connect

# ============================================================================
# Global placement of the new cells
# ============================================================================
# The base cells are LOCKED, which the placer takes as fixed, so that only
# the new cells move: from the estimates above, spread by density into the
# free rows and the room of the swept cells. Legalizing the estimates
# directly (run 020) left 16,836 cells crowded at the means of their
# connections, setup at -212.2 ps and a congested global route.
# LATE_GPL=0 keeps the estimates. LATE_GPL_TIMING=1 (make's default) makes
# the placement timing-driven: on run 019's base it left the new logic at
# -62.3 ps on the flow's parasitics before repair, against -361.4 ps
# without (run 022). The placer's routability mode is left off: its congestion
# estimate counts every base net as unrouted, read 45% of the tiles as
# overflowed on a block that routes, and inflated the new cells' area
# fourfold (1,671 to 7,137 um2), so that they spread far from what they
# connect to (run 022).
# ============================================================================
# Placement blockages over crowded tiles
# ============================================================================
# The placer fills a given share of each bin's free room, so that new cells
# raise the tiles that the base already fills most: run 023's detailed route
# left two thirds of its violations in tiles of 10 um at 70 to 88% of their
# rows, where the base stood at 60 to 74%. With LATE_BLOCK_DENSITY, each
# tile of LATE_BLOCK_TILE um whose rows the remaining base cells fill to at
# least that share gets a placement blockage, which the placer and the
# legalizer keep new cells out of, until the new cells are legal (below).
# They are hard, and the base's own are soft.
if {[env_var_exists_and_non_empty LATE_BLOCK_DENSITY]} {
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      utl::error FLW 556 "the base has a hard placement blockage, which this script would remove"
    }
  }
  set tile [expr {round($::env(LATE_BLOCK_TILE) * $dbu)}]
  set row_area [dict create]
  set used [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {set x $next} {
      set next [expr {min(($x / $tile + 1) * $tile, [$box xMax])}]
      dict incr row_area "[expr {$x / $tile}],[expr {[$box yMin] / $tile}]" [expr {($next - $x) * [$box dy]}]
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "LOCKED" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set key "[expr {([$box xMin] + [$box xMax]) / 2 / $tile}],[expr {([$box yMin] + [$box yMax]) / 2 / $tile}]"
    dict incr used $key [expr {[$box getDX] * [$box getDY]}]
  }
  set blocked 0
  dict for {key area} $row_area {
    if {$area < $tile * $tile / 2 || ![dict exists $used $key]} {
      continue
    }
    if {[dict get $used $key] >= $::env(LATE_BLOCK_DENSITY) * $area} {
      lassign [split $key ,] tx ty
      set x1 [expr {min(($tx + 1) * $tile, [$core xMax])}]
      set y1 [expr {min(($ty + 1) * $tile, [$core yMax])}]
      odb::dbBlockage_create $block [expr {$tx * $tile}] [expr {$ty * $tile}] $x1 $y1
      incr blocked
    }
  }
  utl::info FLW 554 "$blocked of [dict size $row_area] tiles of $::env(LATE_BLOCK_TILE) um blocked for new cells, base cells at $::env(LATE_BLOCK_DENSITY) of their rows or more"
}

if {![env_var_exists_and_non_empty LATE_GPL] || $::env(LATE_GPL)} {
  set gpl_args [list -skip_initial_place -density $::env(LATE_PLACE_DENSITY)]
  foreach {variable option} {CELL_PAD_IN_SITES_GLOBAL_PLACEMENT -pad_left
                             CELL_PAD_IN_SITES_GLOBAL_PLACEMENT -pad_right} {
    if {[env_var_exists_and_non_empty $variable]} {
      lappend gpl_args $option $::env($variable)
    }
  }
  if {[env_var_exists_and_non_empty LATE_PAD_SITES] && $::env(LATE_PAD_SITES) > 0} {
    lappend gpl_args -pad_left $::env(LATE_PAD_SITES) -pad_right $::env(LATE_PAD_SITES)
  }
  # LATE_GPL_KEEP_RESIZE=0 drops the buffers that the timing-driven
  # placer's own design repair inserts (4,268 net in run 022), which the
  # repair on the global route redoes on real wires
  if {[env_var_exists_and_non_empty LATE_GPL_KEEP_RESIZE]} {
    lappend gpl_args -keep_resize_below_overflow $::env(LATE_GPL_KEEP_RESIZE)
  }
  if {[env_var_exists_and_non_empty LATE_GPL_TIMING] && $::env(LATE_GPL_TIMING)} {
    if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
      set_dont_use $::env(DONT_USE_CELLS)
    }
    set_propagated_clock [all_clocks]
    lappend gpl_args -timing_driven
  }
  set new_area 0
  foreach inst $new_insts {
    set master [$inst getMaster]
    set new_area [expr {$new_area + [$master getWidth] * [$master getHeight]}]
  }
  utl::info FLW 537 [format "global placement of %d new cells, %.1f um2, at a density of %s" \
    [llength $new_insts] [expr {$new_area / double($dbu * $dbu)}] $::env(LATE_PLACE_DENSITY)]
  global_placement {*}$gpl_args
}

# Scan chain report of the variant
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach chain [lsort -integer [dict keys $chain_members]] {
  puts $report "chain $chain [chain_length $chain]"
  foreach name [dict get $chain_members $chain] {
    puts $report "  $name"
  }
}
close $report
set lengths [lmap chain [dict keys $chain_members] {chain_length $chain}]
utl::info FLW 723 "chain lengths [lsort -integer $lengths]"

# ============================================================================
# Repair of the new logic
# ============================================================================
# With LATE_REPAIR=1, slew, capacitance and setup are repaired on the
# estimated placement. Hold is not: on estimated wires the base shows some
# 580 hold misses that its extraction does not, and their repair would
# buffer start nets all over the block. Nets that reach no new cell are
# dont_touch, and so are the cells that have no pin on any other net, so
# that repair buffers only new or changed nets. The cells on those nets
# stay free: holding them too stopped repair_design on its first such net
# (RSZ-3006, runs/018). Base cells that repair resizes are counted against
# the ECO's limit after it. The spares keep their own flag.
if {[env_var_exists_and_non_empty LATE_REPAIR] && $::env(LATE_REPAIR)} {
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  set held_nets {}
  set free [dict create]
  foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set reaches_new 0
    foreach iterm [$net getITerms] {
      if {[dict exists $is_new [$iterm getInst]]} {
        set reaches_new 1
        break
      }
    }
    if {$reaches_new} {
      foreach iterm [$net getITerms] {
        dict set free [$iterm getInst] 1
      }
    } else {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  set held_insts {}
  foreach inst [$block getInsts] {
    if {![dict exists $free $inst] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_insts $inst
    }
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set design_args {}
  foreach {variable option} {SLEW_MARGIN -slew_margin CAP_MARGIN -cap_margin} {
    if {[env_var_exists_and_non_empty $variable]} {
      lappend design_args $option $::env($variable)
    }
  }
  # A repair that stops on a net whose loads are held (RSZ-3006) leaves
  # what it has done so far, which is kept
  set before_repair [llength [$block getInsts]]
  if {[catch {repair_design {*}$design_args} message]} {
    utl::warn FLW 731 "repair_design stopped: $message"
  }
  if {[catch {repair_timing -setup -skip_last_gasp -max_passes 100} message]} {
    utl::warn FLW 732 "repair_timing stopped: $message"
  }
  foreach inst $held_insts {
    $inst setDoNotTouch 0
  }
  set resized_base 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [lindex [dict get $start $name] 1] ne [[$inst getMaster] getName]} {
      # legalized with the new cells
      $inst setPlacementStatus PLACED
      incr resized_base
    }
  }
  utl::info FLW 736 "repair resized $resized_base base cells"
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]] && ![dict exists $is_new $inst]} {
      dict set is_new $inst 1
      lappend new_insts $inst
    }
  }
  global_connect
  utl::info FLW 730 "repair added [expr {[llength [$block getInsts]] - $before_repair}] cells"
}

# ============================================================================
# Legalization
# ============================================================================
# LATE_PAD_SITES keeps that many free sites on each side of a new cell
# (eco/late_common.tcl, pad_new_cells)
if {[env_var_exists_and_non_empty LATE_PAD_SITES] && $::env(LATE_PAD_SITES) > 0} {
  set padded {}
  foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} {
      lappend padded [sta::find_instance [$inst getName]]
    }
  }
  set_placement_padding -instances $padded -left $::env(LATE_PAD_SITES) -right $::env(LATE_PAD_SITES)
  utl::info FLW 553 "[llength $padded] new cells padded by $::env(LATE_PAD_SITES) sites on each side"
}
detailed_placement
# The placement check reads the cells under a hard blockage as out of their
# rows, so the ECO's blockages go once the new cells are legal; the later
# stages' repairs place their buffers without them
set removed 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
if {$removed > 0} {
  utl::info FLW 557 "$removed placement blockages of the ECO removed after legalization"
}
check_placement -verbose
# Swept cells are gone, so cells are found again by name
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# ============================================================================
# Counts
# ============================================================================
proc count_changes {block start} {
  set new 0
  set moved 0
  set resized 0
  set seen [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    if {![dict exists $start $name]} {
      incr new
      continue
    }
    dict set seen $name 1
    lassign [dict get $start $name] location master
    if {$location ne [$inst getLocation]} {
      incr moved
    }
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  set removed [expr {[dict size $start] - [dict size $seen]}]
  return [list $new $removed $moved $resized]
}

proc report_changes {block start stage} {
  lassign [count_changes $block $start] new removed moved resized
  set line [format "late-eco: %s: new cells %d, removed cells %d, moved cells %d, resized cells %d, moved and resized %d of %d allowed" \
    $stage $new $removed $moved $resized [expr {$moved + $resized}] $::env(LATE_MAX_CHANGED)]
  utl::info FLW 724 $line
  set handle [open $::env(REPORTS_DIR)/late_eco_counts.txt w]
  puts $handle $line
  puts $handle "late-eco: new flops [dict size $::flop_clock], removed flops $::removed_flops, cone cells [llength $::late_cells], swept cells $::swept"
  close $handle
  if {$moved + $resized > $::env(LATE_MAX_CHANGED)} {
    utl::error FLW 725 "$moved moved and $resized resized cells exceed the limit of $::env(LATE_MAX_CHANGED)"
  }
}
report_changes $block $start placed

# ============================================================================
# Result
# ============================================================================
# Global routing follows the sizing of eco/late_repair.tcl, in its session
orfs_write_db $::env(RESULTS_DIR)/6_0_late_place.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_late_place.sdc
