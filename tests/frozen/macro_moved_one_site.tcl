# ============================================================================
# macro_moved_one_site.tcl  Bank 3 moved east by one placement site
# ============================================================================
# expect: FAIL 12 macros in the base
# expect: g_bank\[3\].u_bank.u_sram.u_macro at (

set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {g_bank\\?\[3\\?\]} [$inst getName]]} {
    set bank $inst
  }
}

# A firm macro keeps its status through the move
set status [$bank getPlacementStatus]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation [expr {$x + [$site getWidth]}] $y
$bank setPlacementStatus $status
