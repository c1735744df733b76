# ============================================================================
# strap_added.tcl  An extra VDD strap on M7 between two pairs
# ============================================================================
# expect: FAIL M7 supply shapes
# expect: added M7 VDD

set block [ord::get_db_block]
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
      set strap $box
    }
  }
}
set x [expr {[$strap xMin] - 5400}]
odb::dbSBox_create [$strap getSWire] [$strap getTechLayer] $x [$strap yMin] \
  [expr {$x + [$strap getDX]}] [$strap yMax] STRIPE
