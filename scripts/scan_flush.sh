#!/usr/bin/env bash
# ============================================================================
# scan_flush.sh  Flush simulation of every scan chain of pfa
# ============================================================================
# Usage: scan_flush.sh --netlist FILE --chains scan_chains.rpt [--out DIR]
#                      [--lags 0,3] [--seed N]
# Exits 1 when a chain misses and 2 when the check cannot run.

set -uo pipefail
here=$(cd "$(dirname "$0")/.." && pwd)
netlist=
chains=
out=$here/build/scan_flush/run
lags=0,3
seed=1
source "$here/scripts/sim_common.sh" \
  || { echo "ERROR: could not run, no $here/scripts/sim_common.sh"; exit 2; }

while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --chains)  chains=$2; shift 2 ;;
    --out)     out=$2; shift 2 ;;
    --lags)    lags=$2; shift 2 ;;
    --seed)    seed=$2; shift 2 ;;
    *)         cannot_run "unknown option $1" ;;
  esac
done

# ============================================================================
# Inputs and tools
# ============================================================================
check_simulator
[ -n "$netlist" ] && [ -f "$netlist" ] || cannot_run "no netlist ${netlist:-given}"
[ -n "$chains" ] && [ -f "$chains" ] || cannot_run "no chain report ${chains:-given}"
check_bench scan_flush
mkdir -p "$out"
rm -f "$out"/*.trace "$out/scan_flush.rpt"

"$here/scripts/sim_cells.sh" "$out/cells.v" || exit 2

# ============================================================================
# Expected chains
# ============================================================================
python3 "$here/scripts/scan_flush.py" expect "$netlist" "$chains" "$out/expect.json" | tee "$out/expect.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || exit 2

# Fill and flush the longest chain, with margin for the length search
longest=$(python3 -c 'import json, sys; print(max(c["length"] for c in json.load(open(sys.argv[1]))["chains"]))' "$out/expect.json")
cycles=$((2 * longest + 100))

# ============================================================================
# Simulation
# ============================================================================
compile_bench scan_flush "$netlist"

# One simulation for each ring lag, side by side
start=$(date +%s)
pids=()
traces=()
# a simulation still running when the check gives up is ended
trap 'running=$(jobs -p); [ -z "$running" ] || kill $running 2> /dev/null' EXIT
for lag in ${lags//,/ }; do
  trace=$out/lag_$lag.trace
  traces+=("$trace")
  timeout 1800 vvp -n "$out/scan_flush.vvp" +cycles=$cycles +seed=$seed +ring_lag_ns=$lag \
    +trace="$trace" > "$out/sim_lag_$lag.log" 2>&1 &
  pids+=($!)
done
for index in "${!pids[@]}"; do
  wait "${pids[$index]}"
  status=$?
  log=$out/sim_lag_$(echo "$lags" | cut -d, -f$((index + 1))).log
  [ $status -eq 0 ] || cannot_run "simulation ended with status $status, see $log"
  grep -q "^end of run" "$log" || cannot_run "simulation did not finish, see $log"
done
echo "simulated $cycles shift cycles at ring lags of ${lags//,/ and } ns in $(( $(date +%s) - start )) s"

# ============================================================================
# Verdict
# ============================================================================
python3 "$here/scripts/scan_flush.py" judge "$out/expect.json" "$out/scan_flush.rpt" \
  "$(iverilog -V 2>&1 | head -1)" "${traces[@]}"
