# ============================================================================
# late_register.tcl  Twelve buffers in front of one register clock pin
# ============================================================================
# check: clock
# expect: FAIL register skew
# expect: to u_core_reset_sync.sync_out$_DFF_P_/CLK

set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set register [$block findInst {u_core_reset_sync.sync_out$_DFF_P_}]
set pin [$register findITerm CLK]
set net [$pin getNet]
lassign [$register getLocation] x y
$pin disconnect
for {set index 0} {$index < 12} {incr index} {
  set buffer [odb::dbInst_create $block $master case_late_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block case_late_net_$index]
  [$buffer findITerm Y] connect $net
}
$pin connect $net
