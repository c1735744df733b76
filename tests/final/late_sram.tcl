# ============================================================================
# late_sram.tcl  Bank 0 clock delayed behind twelve buffers
# ============================================================================
# check: clock
# expect: FAIL SRAM u_lookup.g_bank[0].u_bank.u_sram.u_macro/clk

set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {g_bank\\?\[0\\?\]} [$inst getName]]} {
    set bank $inst
  }
}
set pin [$bank findITerm clk]
set net [$pin getNet]
set box [$pin getBBox]
$pin disconnect
for {set index 0} {$index < 12} {incr index} {
  set buffer [odb::dbInst_create $block $master case_sram_buffer_$index]
  $buffer setLocation [$box xMin] [$box yMax]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block case_sram_net_$index]
  [$buffer findITerm Y] connect $net
}
$pin connect $net
