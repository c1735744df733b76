#!/usr/bin/env python3
# ============================================================================
# open_scan_input.py  Scan input of a chain 6 flop left open
# ============================================================================
# expect: ^ +6 .*has no driver.*lag 0 ns: .*[0-9]+ unknown bits after the flush
# Usage: open_scan_input.py WORK_DIR, with NETLIST and CHAINS set; prints the
# options of scan_flush.sh

import sys

# A __pycache__ folder beside the cases would be run as one
sys.dont_write_bytecode = True
from netlist_edit import chain_flops, read_inputs, set_scan_input, write_netlist

work = sys.argv[1]
text, lines = read_inputs(work)

# a flop a quarter of the way along chain 6
flops = chain_flops(lines, 6)
write_netlist(work, set_scan_input(text, flops[len(flops) // 4], ""), "0")
