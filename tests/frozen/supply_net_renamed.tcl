# ============================================================================
# supply_net_renamed.tcl  VSS renamed, so that the ground net is missing
# ============================================================================
# exit: 2
# expect: has no GROUND net VSS

[[ord::get_db_block] findNet VSS] rename VSS_CORE
