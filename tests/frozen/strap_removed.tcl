# ============================================================================
# strap_removed.tcl  One VDD strap on M6 taken out
# ============================================================================
# expect: FAIL M6 supply shapes
# expect: removed M6 VDD

set block [ord::get_db_block]
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
      set strap $box
    }
  }
}
odb::dbSBox_destroy $strap
