#!/usr/bin/env python3
# ============================================================================
# wrong_length.py  Chain report one flop short in chain 5
# ============================================================================
# expect: ^ +5 .*lag 0 ns: .*shifts as [0-9]+
# Usage: wrong_length.py WORK_DIR, with NETLIST and CHAINS set; prints the
# options of scan_flush.sh

import os
import sys

work = sys.argv[1]
os.makedirs(work, exist_ok=True)
lines = open(os.environ["CHAINS"]).read().splitlines()

# The header and the list stay consistent, so only the length is wrong
start = lines.index(next(line for line in lines if line.startswith("chain 5 ")))
count = int(lines[start].split()[2])
lines[start] = f"chain 5 {count - 1}"
del lines[start + count // 2]
open(os.path.join(work, "scan_chains.rpt"), "w").write("\n".join(lines) + "\n")
print(f"--netlist {os.environ['NETLIST']} --chains {work}/scan_chains.rpt --lags 0")
