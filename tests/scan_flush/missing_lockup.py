#!/usr/bin/env python3
# ============================================================================
# missing_lockup.py  First ring flop of chain 7 fed around the latch
# ============================================================================
# expect: ^ +7 .*no lockup latch.*lag 3 ns: .*shifts as [0-9]+
# Usage: missing_lockup.py WORK_DIR, with NETLIST and CHAINS set; prints the
# options of scan_flush.sh

import os
import re
import sys

work = sys.argv[1]
os.makedirs(work, exist_ok=True)
text = open(os.environ["NETLIST"]).read()

# The latch's D net goes straight to the flop that its Q net feeds
latch = re.search(r"DLLx\w+\s+(\\?scan_lockup_latch)\s*\(([^;]*?)\)\s*;", text, re.S)
if not latch:
    sys.exit("no scan_lockup_latch found")
pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", latch.group(2)))
text, edits = re.subn(r"\.SI\(" + re.escape(pins["Q"]) + r"\)", f".SI({pins['D']})", text)
if edits != 1:
    sys.exit(f"{edits} scan inputs on {pins['Q']} instead of one")
open(os.path.join(work, "pfa.v"), "w").write(text)
print(f"--netlist {work}/pfa.v --chains {os.environ['CHAINS']} --lags 0,3")
