# ============================================================================
# base_without_macros.tcl  Every SRAM deleted from the base
# ============================================================================
# edit: base
# exit: 2
# expect: the base database has no macros

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
