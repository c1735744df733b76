# ============================================================================
# pre_cts.tcl  Clock wire model and SRAM clock pins off the tree
# ============================================================================

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5,
# which has 19.
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Clock entry
# The clock pin sits on the north-east corner, far from the sinks. A strong
# buffer beside the pin takes every load of the port net, so that the port's
# driver sees only the pin stub and the tree starts from the buffer's output.
set entry_master [$db findMaster BUFx24_ASAP7_75t_SL]
set port [$block findBTerm clk_core]
set port_net [$port getNet]
set entry_loads [$port_net getITerms]
set entry [odb::dbInst_create $block $entry_master clk_core_entry_buffer]
set entry_net [odb::dbNet_create $block clk_core_entry]
$entry_net setSigType CLOCK
foreach iterm $entry_loads {
  $iterm connect $entry_net
}
[$entry findITerm A] connect $port_net
[$entry findITerm Y] connect $entry_net
set pin_box [$port getBBox]
$entry setLocation [expr {[$pin_box xMin] - round(3.0 * $dbu)}] [expr {[$pin_box yMin] - round(3.0 * $dbu)}]
$entry setPlacementStatus PLACED
utl::info FLW 404 "[llength $entry_loads] clk_core loads moved behind [$entry_master getName] at the pin"

# Clock trunk
# The entry buffer sits on the corner, about 150 um of wire from the middle
# of the registers; that one wire took 91 ps of the insertion delay in
# runs/008. A second strong buffer halfway along splits it in two, and the
# tree builder starts from that buffer's output.
set trunk_loads [$entry_net getITerms]
set sx 0.0
set sy 0.0
set n 0
foreach iterm $trunk_loads {
  if {[$iterm isOutputSignal]} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  set sx [expr {$sx + $x}]
  set sy [expr {$sy + $y}]
  incr n
}
if {$n == 0} {
  utl::error FLW 407 "clk_core has no loads behind the entry buffer"
}
lassign [$entry getLocation] ex ey
set trunk [odb::dbInst_create $block $entry_master clk_core_trunk_buffer]
set trunk_net [odb::dbNet_create $block clk_core_trunk]
$trunk_net setSigType CLOCK
foreach iterm $trunk_loads {
  if {![$iterm isOutputSignal]} {
    $iterm connect $trunk_net
  }
}
[$trunk findITerm A] connect $entry_net
[$trunk findITerm Y] connect $trunk_net
$trunk setLocation [expr {round(($ex + $sx / $n) / 2)}] [expr {round(($ey + $sy / $n) / 2)}]
$trunk setPlacementStatus PLACED
utl::info FLW 408 [format "trunk buffer at (%.1f, %.1f) um, halfway to the centre of %d loads" \
  [expr {double([lindex [$trunk getLocation] 0]) / $dbu}] [expr {double([lindex [$trunk getLocation] 1]) / $dbu}] $n]

# Clock gates
# The RTL instantiates the smallest gate. The gates sit at the head of the
# gated branches, so a stronger SLVT gate shortens every gated branch.
set gate_master [$db findMaster ICGx2_ASAP7_75t_SL]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
    incr gates
  }
}
utl::info FLW 406 "$gates clock gates now [$gate_master getName]"

# Gates whose registers spread wider than PFA_GATE_SPAN_UM are cloned, one
# copy for each group of registers (flow/clone_gates.tcl). At 45 um on the
# placement of runs/007, measured at global route, the latest register
# arrived at 386 ps (466 ps with one gate for each enable) and the registers
# spread over 65 ps (runs/008). The copies are legalised before the tree.
source $::env(PFA_FLOW)/clone_gates.tcl
set max_sinks 1000000
if {[info exists ::env(PFA_GATE_MAX_SINKS)] && $::env(PFA_GATE_MAX_SINKS) ne ""} {
  set max_sinks $::env(PFA_GATE_MAX_SINKS)
}
pfa_clone_gates $::env(PFA_GATE_SPAN_UM) $max_sinks
detailed_placement

# SRAM clock pins leave the clock net, so that the tree builder does not put
# them on a macro tree of their own. sram_clocks.tcl hangs them on the
# register tree after it is built.
set ::pfa_sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 401 "[$inst getName]/[[$iterm getMTerm] getName] has no clock net"
    }
    lappend ::pfa_sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
if {[llength $::pfa_sram_clock_pins] != 16} {
  utl::error FLW 402 "expected 16 SRAM clock pins, found [llength $::pfa_sram_clock_pins]"
}
utl::info FLW 403 "[llength $::pfa_sram_clock_pins] SRAM clock pins taken off the clock net for the tree build"
