# ============================================================================
# pin_on_wrong_side.tcl  A snoop message bit moved to the west edge
# ============================================================================
# check: final
# expect: port snp_msg[3] on side W, expected S

set block [ord::get_db_block]
set die [$block getDieArea]
set pin [lindex [[$block findBTerm {snp_msg[3]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [[[ord::get_db] getTech] findLayer M4]
set width [expr {[$box yMax] - [$box yMin]}]
set height [$layer getWidth]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [$die xMin] $y [expr {[$die xMin] + $width}] [expr {$y + $height}]
