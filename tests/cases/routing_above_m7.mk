# ============================================================================
# routing_above_m7.mk  Settings that let signals use M8
# ============================================================================
# expect: routing layers M2-M8, expected M2-M7

export ASAP7_USE_VT       = LVT RVT SLVT
export MACRO_ROWS_HALO_X  = 1.08
export MACRO_ROWS_HALO_Y  = 1.08
export PFA_BANK_CHANNEL   = 11.0
export PFA_UTILIZATION    = 0.52
export PFA_SCAN_CHAINS    = 8
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M8
