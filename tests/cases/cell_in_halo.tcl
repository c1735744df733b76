# ============================================================================
# cell_in_halo.tcl  One cell moved against a data-buffer SRAM
# ============================================================================
# expect: cells inside macro halos

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set box [$inst getBBox]
    break
  }
}
foreach cell [$block getInsts] {
  if {[string match SDFH* [[$cell getMaster] getName]]} {
    $cell setLocation [expr {[$box xMax] + 100}] [$box yMin]
    break
  }
}
