# ============================================================================
# open_rail.tcl  VDD rails removed from the lower half of the core
# ============================================================================
# expect: VDD grid does not reach every instance

set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box yMax] < $middle && ([$box isVia] || [[$box getTechLayer] getName] in {M1 M2})} {
      odb::dbSBox_destroy $box
    }
  }
}
