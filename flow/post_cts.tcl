# ============================================================================
# post_cts.tcl  Constraints against the built tree, then repair
# ============================================================================

# Port budgets count from the registers' mean clock arrival, which exists only
# once the tree is built, so the SDC is read again here. ORFS has dropped
# SDC_FILE by this stage, hence the flow's own name for it.
set ::clock_tree_built 1
source $::env(PFA_SDC_FILE)
estimate_parasitics -placement

source $::env(PFA_FLOW)/sram_clocks.tcl
estimate_parasitics -placement

repair_timing_helper
detailed_placement
