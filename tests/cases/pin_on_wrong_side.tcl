# ============================================================================
# pin_on_wrong_side.tcl  A request header bit moved to the east edge
# ============================================================================
# expect: port req_hdr[5] on side E, expected W

set block [ord::get_db_block]
set die [$block getDieArea]
set pin [lindex [[$block findBTerm {req_hdr[5]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] [expr {[$die yMax] / 2}] [$die xMax] [expr {[$die yMax] / 2 + $height}]
