# ============================================================================
# open_clock_port.tcl  clk_core port cut from its net
# ============================================================================
# check: clock
# expect: no clock net on clk_core

[[ord::get_db_block] findBTerm clk_core] disconnect
