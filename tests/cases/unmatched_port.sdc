# ============================================================================
# unmatched_port.sdc  Functional constraints plus a port that does not exist
# ============================================================================
# expect: constraints match nothing

source $::env(PFA_FLOW)/pfa_func.sdc
set_input_delay -clock clk_core -max 450 [get_ports req_header*]
