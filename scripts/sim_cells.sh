#!/usr/bin/env bash
# ============================================================================
# sim_cells.sh  ASAP7 cell models of every flavour for Icarus
# ============================================================================
# Usage: sim_cells.sh OUTPUT.v

set -euo pipefail
output=$1
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
sources=(
  asap7sc7p5t_AO_RVT_TT_201020.v
  asap7sc7p5t_INVBUF_RVT_TT_201020.v
  asap7sc7p5t_OA_RVT_TT_201020.v
  asap7sc7p5t_SEQ_RVT_TT_220101.v
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  empty.v
)

for source in "${sources[@]}"; do
  if [ ! -f "$models/$source" ]; then
    echo "ERROR: could not run, no cell model $models/$source" >&2
    exit 2
  fi
done

# The kit models only the R flavour. L and SL share its function and get
# renamed copies. Flop and latch outputs get 20 ps, so that a value launched
# at a clock edge never reaches a flop whose clock comes later in the same
# time step through the zero-delay clock tree.
#
# The sequential functions read their pins directly instead of the delayed
# copies of the timing checks, which Icarus 12 leaves undriven. The gates
# that feed only timing-check conditions are dropped, because Icarus skips
# the checks but still evaluates those gates, at about half of the run time.
mkdir -p "$(dirname "$output")"
: > "$output.tmp"
for flavour in R L SL; do
  for source in "${sources[@]}"; do
    sed -e "s/_ASAP7_75t_R\\b/_ASAP7_75t_$flavour/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_\(IQN\?\));/\1buf #(0.02) (\2, int_fwire_\3);/' \
        -e '/\/\/ Function/,/\/\/ Timing/s/\bdelayed_\(CLK\|D\|ENA\|RESETN\|SE\|SETN\|SI\)\b/\1/g' \
        -e '/\/\/ Additional timing gates/,/^\s*specify/{/^\s*specify/!d}' \
        "$models/$source" >> "$output.tmp"
  done
done

delayed=$(grep -c 'buf #(0.02)' "$output.tmp" || true)
if [ "$delayed" -ne 69 ]; then
  echo "ERROR: could not run, $delayed flop and latch outputs delayed instead of 69" >&2
  exit 2
fi
if sed -n '/\/\/ Function/,/\/\/ Timing/p' "$output.tmp" | grep -qE '\bdelayed_(CLK|D|ENA|RESETN|SE|SETN|SI)\b'; then
  echo "ERROR: could not run, a cell function still reads a delayed pin" >&2
  exit 2
fi
mv "$output.tmp" "$output"
