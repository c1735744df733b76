# ============================================================================
# macro_flipped.tcl  Data-buffer SRAM 1 mirrored about its vertical axis
# ============================================================================
# expect: FAIL 12 macros in the base
# expect: g_sram\[1\].u_sram.u_macro orientation

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [regexp {g_sram\\?\[1\\?\]} [$inst getName]]} {
    set sram $inst
  }
}

set status [$sram getPlacementStatus]
set flipped [dict get {R0 MY MY R0 MX R180 R180 MX} [$sram getOrient]]
$sram setPlacementStatus PLACED
$sram setOrient $flipped
$sram setPlacementStatus $status
