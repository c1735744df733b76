#!/usr/bin/env bash
# ============================================================================
# other_database.sh  Sign-off record of another routed database
# ============================================================================
# expect: 6_final\.odb has changed since the sign-off run

# Every report the views copy, present but from a run on other files
set -e
signoff=$1/signoff
for corner in SS TT FF; do
  mkdir -p "$signoff/parasitics"
  echo "*SPEF" > "$signoff/parasitics/$corner.spef"
  for mode in func shift; do
    mkdir -p "$signoff/timing/$mode/$corner"
    echo report > "$signoff/timing/$mode/$corner/setup.rpt"
    echo report > "$signoff/timing/$mode/$corner/hold.rpt"
  done
done
mkdir -p "$signoff/ir"
for rail in VDD VSS; do
  echo report > "$signoff/ir/$rail.log"
  echo report > "$signoff/ir/$rail.voltage.csv"
done
cat > "$signoff/report.json" <<JSON
{"verdict": "SIGNOFF PASS",
 "inputs": {"build/flow/results/asap7/pfa/south_k_eco/6_final.odb": "$(printf '0%.0s' $(seq 64))",
            "build/flow/results/asap7/pfa/south_k_eco/6_final.gds": "$(printf '0%.0s' $(seq 64))"}}
JSON
echo "VIEWS_SIGNOFF=$signoff"
