#!/usr/bin/env python3
# ============================================================================
# hold_pins.py  Endpoints short of hold in a sign-off run's reports
# ============================================================================
"""Print every endpoint whose hold slack in a sign-off run is below the
margin, one a line, for the hold ECO (ECO_HOLD_PINS).

Each mode and corner folder under timing/ holds hold.rpt, the worst paths
written out, and sta.tsv, whose 'slack min hold' rows give every endpoint's
worst hold slack. The report lists ten paths only: run 026's routed database
missed hold at 664 endpoints at the fast corner, all of them behind input
ports. Both files are read, and each must hold at least one path. Exits 2
when a folder lacks either file or a path or row cannot be read."""

import argparse
import pathlib
import re
import sys

PIN = re.compile(r"^\s+(?:[-\d.]+\s+){2,5}[v^]\s+(\S+/\S+)\s+\(")
SLACK = re.compile(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def endpoints(report):
    """(slack, data pin) of each path written out in a hold report."""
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


def table_endpoints(table):
    """(slack, endpoint) of each 'slack min hold' row of a sta.tsv table:
    slack, min, hold, a flag, the slack in ns, the endpoint, the start."""
    pins = []
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[:3] != ["slack", "min", "hold"]:
            continue
        if len(fields) < 6 or "/" not in fields[5]:
            raise ValueError(f"{table}:{number}: a hold row with no endpoint pin")
        try:
            slack = float(fields[4])
        except ValueError:
            raise ValueError(f"{table}:{number}: slack '{fields[4]}' is no number") from None
        pins.append((slack, fields[5]))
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
        table = report.with_name("sta.tsv")
        if not table.is_file():
            print(f"ERROR: {table} does not exist beside {report.name}", file=sys.stderr)
            return 2
        for source, read in ((report, endpoints), (table, table_endpoints)):
            try:
                paths = read(source)
            except ValueError as error:
                print(f"ERROR: {error}", file=sys.stderr)
                return 2
            if not paths:
                print(f"ERROR: {source} holds no hold path", file=sys.stderr)
                return 2
            for slack, pin in paths:
                if slack < args.margin_ns:
                    chosen.add(pin)
    for pin in sorted(chosen):
        print(pin)
    return 0


if __name__ == "__main__":
    sys.exit(main())
