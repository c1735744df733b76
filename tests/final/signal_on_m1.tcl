# ============================================================================
# signal_on_m1.tcl  An M1 jog added to a routed signal net
# ============================================================================
# check: final
# expect: signal wire shapes on M1, below MIN_ROUTING_LAYER M2

set block [ord::get_db_block]
set core [$block getCoreArea]
set layer [[[ord::get_db] getTech] findLayer M1]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1} {
    break
  }
}

# A placed net gets a new wire, a routed one a second path
set wire [$net getWire]
set encoder [odb::dbWireEncoder]
if {$wire eq "NULL"} {
  set wire [odb::dbWire_create $net]
  $encoder begin $wire
} else {
  $encoder append $wire
}
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 2000}] $y
$encoder end
