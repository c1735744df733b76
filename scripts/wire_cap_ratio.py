#!/usr/bin/env python3
# ============================================================================
# wire_cap_ratio.py  Extracted against estimated wire capacitance, by net
# ============================================================================
# A study, not a check. Reads two files of scripts/wire_caps.tcl, the first
# from a global route's estimate and the second from the routed block's
# extraction, and prints for nets in bands of estimated wire capacitance the
# ratio of their sums and the quartiles of the ratio per net. Clock nets
# (names with clk) are left out. Fails on an unparsed line or on files that
# share no nets.
import sys


def load(path):
    caps = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: not 'net wire pin': {line.rstrip()}")
            try:
                caps[fields[0]] = float(fields[1])
            except ValueError:
                sys.exit(f"{path}:{number}: capacitance is not a number: {line.rstrip()}")
    return caps


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: wire_cap_ratio.py ESTIMATE EXTRACTED")
    estimate, extracted = load(sys.argv[1]), load(sys.argv[2])
    nets = [net for net in estimate if net in extracted and "clk" not in net]
    if not nets:
        sys.exit("the two files share no signal nets")
    print(f"{len(nets)} signal nets in both files")
    bands = [(0, 1), (1, 2), (2, 5), (5, 10), (10, 20), (20, 50), (50, 1e9), (5, 1e9)]
    print(f"{'estimate, fF':>14} {'nets':>7} {'sum ratio':>10} {'q1':>6} {'median':>7} {'q3':>6} {'p90':>6}")
    for low, high in bands:
        band = [net for net in nets if low <= estimate[net] < high and estimate[net] > 0]
        if not band:
            continue
        ratios = sorted(extracted[net] / estimate[net] for net in band)
        total = sum(extracted[net] for net in band) / sum(estimate[net] for net in band)
        q = [ratios[int(f * (len(ratios) - 1))] for f in (0.25, 0.5, 0.75, 0.9)]
        label = f"{low:g} and more" if high > 1e8 else f"{low:g} to {high:g}"
        print(f"{label:>14} {len(band):>7} {total:>10.3f} {q[0]:>6.3f} {q[1]:>7.3f} {q[2]:>6.3f} {q[3]:>6.3f}")


if __name__ == "__main__":
    main()
