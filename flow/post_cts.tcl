# ============================================================================
# post_cts.tcl  Constraints against the built tree, then repair
# ============================================================================

# Small gated nets lose the tree builder's buffers (flow/flatten_gates.tcl).
# Their gates become ICGx5: on run 009's south_d tree, with placement
# parasitics at the typical corner, the worst register clock slew was
# 52.8 ps with ICGx4 and 45.8 ps with ICGx5, against the 60 ps limit.
if {$::env(PFA_GATE_DIRECT_SINKS) > 0} {
  source $::env(PFA_FLOW)/flatten_gates.tcl
  pfa_flatten_gates $::env(PFA_GATE_DIRECT_SINKS) ICGx5_ASAP7_75t_SL
}

# Early register groups wait for the latest (flow/balance_clock.tcl)
if {$::env(PFA_CLOCK_WINDOW_PS) > 0} {
  set ::clock_tree_built 1
  source $::env(PFA_SDC_FILE)
  source $::env(PFA_FLOW)/balance_clock.tcl
  pfa_balance_clock $::env(PFA_CLOCK_WINDOW_PS) $::env(PFA_CLOCK_BALANCE_CELL) $::env(PFA_CLOCK_BALANCE_ROUNDS)
}

# Port budgets count from the registers' mean clock arrival, which exists only
# once the tree is built, so the SDC is read again here. ORFS has dropped
# SDC_FILE by this stage, hence the flow's own name for it.

set ::clock_tree_built 1
source $::env(PFA_SDC_FILE)
# Repair sees the signal wire capacitance of the routed block
source $::env(PFA_FLOW)/rc_scale.tcl
estimate_parasitics -placement

source $::env(PFA_FLOW)/sram_clocks.tcl
estimate_parasitics -placement

# On one placement of run 009 (the mouth blockages of flow/macros.tcl) this
# repair spent over 25 minutes repeating the same two moves at +3.6 ps after
# 440 iterations. PFA_CTS_REPAIR_ITERATIONS, where set, bounds it; run 009
# set 500 there (south_c) and none on the routed variant (south_b).
if {[env_var_exists_and_non_empty PFA_CTS_REPAIR_ITERATIONS]} {
  repair_timing_helper -max_iterations $::env(PFA_CTS_REPAIR_ITERATIONS)
} else {
  repair_timing_helper
}
detailed_placement
