#!/usr/bin/env python3
# ============================================================================
# broken_chain.py  Scan input of a chain 3 flop tied low
# ============================================================================
# expect: ^ +3 .*reaches the constant 1'b0.*lag 0 ns: [0-9]+ wrong bits
# Usage: broken_chain.py WORK_DIR, with NETLIST and CHAINS set; prints the
# options of scan_flush.sh

import sys

# A __pycache__ folder beside the cases would be run as one
sys.dont_write_bytecode = True
from netlist_edit import chain_flops, read_inputs, set_scan_input, write_netlist

work = sys.argv[1]
text, lines = read_inputs(work)

# the middle flop of chain 3
flops = chain_flops(lines, 3)
write_netlist(work, set_scan_input(text, flops[len(flops) // 2], "1'b0"), "0")
