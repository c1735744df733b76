#!/usr/bin/env python3
# ============================================================================
# skipped_flop.py  Chain 2 bypasses one of its flops
# ============================================================================
# expect: ^ +2 .*lag 0 ns: .*shifts as [0-9]+
# Usage: skipped_flop.py WORK_DIR, with NETLIST and CHAINS set; prints the
# options of scan_flush.sh

import sys

# A __pycache__ folder beside the cases would be run as one
sys.dont_write_bytecode = True
from netlist_edit import chain_flops, read_inputs, scan_input, set_scan_input, write_netlist

work = sys.argv[1]
text, lines = read_inputs(work)

flops = chain_flops(lines, 2)
skipped, taker = flops[len(flops) // 2], flops[len(flops) // 2 + 1]

# The flop after the skipped one takes the skipped flop's scan input
found = scan_input(skipped).search(text)
if not found:
    sys.exit(f"no SI pin of {skipped} found")
text = set_scan_input(text, taker, found.group(2))
write_netlist(work, text, "0")
