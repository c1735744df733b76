# ============================================================================
# rail_shortened.tcl  One VSS rail on M1 cut back by 0.54 um
# ============================================================================
# expect: FAIL M1 supply shapes
# expect: removed M1 VSS
# expect: added M1 VSS

set block [ord::get_db_block]
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M1" && [$box getDX] > 10000} {
      set rail $box
      break
    }
  }
  if {[info exists rail]} {
    break
  }
}
odb::dbSBox_create [$rail getSWire] [$rail getTechLayer] [$rail xMin] [$rail yMin] \
  [expr {[$rail xMax] - 540}] [$rail yMax] [$rail getWireShapeType]
odb::dbSBox_destroy $rail
