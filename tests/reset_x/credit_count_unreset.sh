#!/usr/bin/env bash
# ============================================================================
# credit_count_unreset.sh  Request credit counter without its reset
# ============================================================================
# expect: ^req_credit .*FAIL unknown
# Usage: credit_count_unreset.sh WORK_DIR, prints the options of reset_x.sh

set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$1

mkdir -p "$work"
cp "$root/design.json" "$work/"
for source in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json"); do
  mkdir -p "$work/$(dirname "$source")"
  cp "$root/$source" "$work/$source"
done

# credit_owed_q keeps its value through reset, so req_credit turns unknown
# once the sweep is done
sed -i "/^\s*credit_owed_q <= 4'd8;/d" "$work/rtl/pfa_req_in.sv"
if cmp -s "$root/rtl/pfa_req_in.sv" "$work/rtl/pfa_req_in.sv"; then
  echo "the reset of credit_owed_q was not found" >&2
  exit 1
fi

echo "--root $work"
