#!/usr/bin/env python3
# ============================================================================
# hold_pins.py  Endpoints short of hold in a sign-off run's reports
# ============================================================================
"""Print the data pins of every path in a sign-off run's hold reports whose
slack is below the margin, one a line, for the hold ECO (ECO_HOLD_PINS).
Exits 2 when the run has no hold report or a path cannot be read."""

import argparse
import pathlib
import re
import sys

PIN = re.compile(r"^\s+(?:[-\d.]+\s+){2,5}[v^]\s+(\S+/\S+)\s+\(")
SLACK = re.compile(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def endpoints(report):
    pins = []
    last_pin = None
    arrival_pin = None
    for line in report.read_text().splitlines():
        match = PIN.match(line)
        if match:
            last_pin = match.group(1)
            continue
        if line.strip().endswith("data arrival time") and arrival_pin is None:
            if last_pin is None:
                raise ValueError(f"{report}: a path with no data pin")
            arrival_pin = last_pin
            continue
        match = SLACK.match(line)
        if match:
            if arrival_pin is None:
                raise ValueError(f"{report}: a slack with no path")
            pins.append((float(match.group(1)), arrival_pin))
            arrival_pin = None
            last_pin = None
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=pathlib.Path, help="sign-off output folder")
    parser.add_argument("--margin-ns", type=float, default=0.002)
    args = parser.parse_args()

    reports = sorted(args.run.glob("timing/*/*/hold.rpt"))
    if not reports:
        print(f"ERROR: no hold report under {args.run}/timing", file=sys.stderr)
        return 2
    chosen = set()
    for report in reports:
        try:
            paths = endpoints(report)
        except ValueError as error:
            print(f"ERROR: {error}", file=sys.stderr)
            return 2
        if not paths:
            print(f"ERROR: {report} holds no path", file=sys.stderr)
            return 2
        for slack, pin in paths:
            if slack < args.margin_ns:
                chosen.add(pin)
    for pin in sorted(chosen):
        print(pin)
    return 0


if __name__ == "__main__":
    sys.exit(main())
