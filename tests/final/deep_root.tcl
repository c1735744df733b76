# ============================================================================
# deep_root.tcl  Forty buffers between clk_core and its tree
# ============================================================================
# check: clock
# corner: fast
# expect: FAIL insertion delay

set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set port [$block findBTerm clk_core]
set tree [$port getNet]
set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set x [expr {[$box xMin] - 4000}]
set y [expr {[$box yMin] - 4000}]

# The port moves to a new net, and the tree keeps its loads
$port disconnect
set net [odb::dbNet_create $block case_root_net]
$port connect $net
for {set index 0} {$index < 40} {incr index} {
  set buffer [odb::dbInst_create $block $master case_root_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  if {$index == 39} {
    set net $tree
  } else {
    set net [odb::dbNet_create $block case_root_net_$index]
  }
  [$buffer findITerm Y] connect $net
}
