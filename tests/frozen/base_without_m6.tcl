# ============================================================================
# base_without_m6.tcl  Every M6 strap deleted from the base
# ============================================================================
# edit: base
# exit: 2
# expect: the base database has no supply shapes on M6

foreach name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
        odb::dbSBox_destroy $box
      }
    }
  }
}
