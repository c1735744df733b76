# ============================================================================
# netlist_edit.py  Scan input edits shared by the flush cases
# ============================================================================

import os
import re
import sys


def read_inputs(work):
    os.makedirs(work, exist_ok=True)
    return open(os.environ["NETLIST"]).read(), open(os.environ["CHAINS"]).read().splitlines()


def chain_flops(lines, chain):
    start = lines.index(next(line for line in lines if line.startswith(f"chain {chain} ")))
    count = int(lines[start].split()[2])
    return [re.sub(r"\\(.)", r"\1", line.strip()) for line in lines[start + 1:start + 1 + count]]


def scan_input(flop):
    return re.compile(r"(\\?" + re.escape(flop) + r"\s*\((?:[^;]*?))\.SI\(([^()]*)\)", re.S)


def set_scan_input(text, flop, net):
    text, edits = scan_input(flop).subn(lambda match: match.group(1) + f".SI({net})", text, count=1)
    if edits != 1:
        sys.exit(f"no SI pin of {flop} found")
    return text


def write_netlist(work, text, lags):
    open(os.path.join(work, "pfa.v"), "w").write(text)
    print(f"--netlist {work}/pfa.v --chains {os.environ['CHAINS']} --lags {lags}")
