# ============================================================================
# supply_strap_on_m3.tcl  A VDD strap drawn on M3, which the grid never uses
# ============================================================================
# check: final
# expect: supply shapes off the grid layers (M3 stripe)

set block [ord::get_db_block]
set core [$block getCoreArea]
set layer [[[ord::get_db] getTech] findLayer M3]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
odb::dbSBox_create $swire $layer $x [$core yMin] [expr {$x + [$layer getWidth]}] [$core yMax] STRIPE
