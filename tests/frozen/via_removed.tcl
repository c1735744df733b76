# ============================================================================
# via_removed.tcl  One VDD via array between M5 and M6 taken out
# ============================================================================
# expect: FAIL V5 supply vias
# expect: removed V5 VDD via

set block [ord::get_db_block]
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getBottomLayer] getName] eq "M5"} {
      set via $box
    }
  }
}
odb::dbSBox_destroy $via
