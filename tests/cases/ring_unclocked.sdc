# ============================================================================
# ring_unclocked.sdc  Core clock only; ring registers and ports left open
# ============================================================================
# expect: Warning

create_clock -name clk_core -period 1111 [get_ports clk_core]
set_input_delay -clock clk_core 450 [get_ports {req_* rsp_*} -filter "direction == input"]
