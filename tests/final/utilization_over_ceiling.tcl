# ============================================================================
# utilization_over_ceiling.tcl  Buffers worth 15% of the row area added
# ============================================================================
# check: final
# expect: FAIL utilization

set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
set core [$block getCoreArea]
for {set index 0} {$index * $cell_area < 0.15 * $row_area} {incr index} {
  set inst [odb::dbInst_create $block $master case_filler_buffer_$index]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
