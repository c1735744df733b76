# ============================================================================
# clock_without_registers.sdc  clk_core defined on scan_en, which clocks nothing
# ============================================================================
# check: clock
# expect: clk_core reaches no register

create_clock -name clk_core -period 1111 [get_ports scan_en]
set_propagated_clock [all_clocks]
