#!/usr/bin/env bash
# ============================================================================
# reset_x.sh  Four-state reset simulation of pfa in Icarus
# ============================================================================
# Usage: reset_x.sh [--netlist FILE] [--root DIR] [--out DIR]
#                   [--reset-cycles N] [--run-cycles N]
# Without --netlist the RTL of design.json under --root is simulated.
# Exits 1 when a control output is unknown and 2 when the check cannot run.

set -uo pipefail
here=$(cd "$(dirname "$0")/.." && pwd)
root=$here
netlist=
out=
reset_cycles=4
run_cycles=400
source "$here/scripts/sim_common.sh" \
  || { echo "ERROR: could not run, no $here/scripts/sim_common.sh"; exit 2; }

while [ $# -gt 0 ]; do
  case $1 in
    --netlist)      netlist=$2; shift 2 ;;
    --root)         root=$2; shift 2 ;;
    --out)          out=$2; shift 2 ;;
    --reset-cycles) reset_cycles=$2; shift 2 ;;
    --run-cycles)   run_cycles=$2; shift 2 ;;
    *)              cannot_run "unknown option $1" ;;
  esac
done

# ============================================================================
# Inputs and tools
# ============================================================================
check_simulator
if [ -z "$netlist" ]; then
  command -v yosys > /dev/null || cannot_run "no yosys on PATH"
  [ -f "$root/design.json" ] || cannot_run "no $root/design.json"
  out=${out:-$here/build/reset_x/rtl}
else
  [ -f "$netlist" ] || cannot_run "no netlist $netlist"
  out=${out:-$here/build/reset_x/$(basename "$(dirname "$netlist")")_$(basename "$netlist" .v)}
fi
# The specification sets four cycles as the minimum low time
if [ "$reset_cycles" -lt 4 ]; then
  cannot_run "reset of $reset_cycles cycles is below the minimum of 4"
fi
check_bench reset_x
mkdir -p "$out"
rm -f "$out/reset_x.rpt"

"$here/scripts/sim_cells.sh" "$out/cells.v" || exit 2

# ============================================================================
# RTL elaboration
# ============================================================================
# Icarus does not parse every construct of the RTL, so yosys elaborates it
# and runs its proc pass alone, which keeps every register and its reset.
# Initial values are dropped, as synthesis drops them, so that a register
# without a reset starts unknown. The kit cells and the SRAMs stay black
# boxes and take their models at simulation.
if [ -z "$netlist" ]; then
  lib=$FLOW_HOME/platforms/asap7/lib/NLDM
  for file in asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib fakeram_256x128.lib fakeregfile_128x64.lib; do
    [ -f "$lib/$file" ] || cannot_run "no liberty $lib/$file"
  done
  sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json") \
    || cannot_run "design.json lists no files"
  for source in $sources; do
    [ -f "$root/$source" ] || cannot_run "no RTL file $root/$source"
  done
  cat > "$out/elaborate.ys" <<EOF
read_liberty -lib $lib/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib $lib/fakeram_256x128.lib $lib/fakeregfile_128x64.lib
read_slang --ignore-assertions --top pfa --blackboxed-module fakeram_256x128 --blackboxed-module fakeregfile_128x64 $(for source in $sources; do printf '%s ' "$root/$source"; done)
hierarchy -check -top pfa
proc
setattr -unset init
write_verilog -noattr $out/pfa_rtl.v
EOF
  yosys -q -l "$out/elaborate.log" "$out/elaborate.ys" > /dev/null 2>&1 \
    || cannot_run "yosys did not elaborate the RTL, see $out/elaborate.log"
  design=$out/pfa_rtl.v
else
  design=$netlist
fi

# ============================================================================
# Simulation
# ============================================================================
compile_bench reset_x "$design"

start=$(date +%s)
timeout 900 vvp -n "$out/reset_x.vvp" +reset_cycles=$reset_cycles +run_cycles=$run_cycles > "$out/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ $status -eq 0 ] || cannot_run "simulation ended with status $status, see $out/sim.log"
grep -q "^end of run" "$out/sim.log" || cannot_run "simulation did not finish, see $out/sim.log"

# ============================================================================
# Verdict
# ============================================================================
python3 - "$out/sim.log" "$out/reset_x.rpt" "${netlist:-RTL of $root/design.json}" "$seconds" \
  "$(iverilog -V 2>&1 | head -1)" <<'EOF'
import re
import sys

log, report, design, seconds, simulator = sys.argv[1:]
text = open(log).read()

# Credits that the interface specification returns after every core reset
credits = {"req_credit": 8, "rsp_credit_snp": 4, "rsp_credit_wb": 4}
controls = ["req_credit", "rsp_credit_snp", "rsp_credit_wb", "snp_valid", "fwd_hdr_valid",
            "fwd_data_valid", "home_hdr_valid", "home_data_valid", "ring_out_valid"]

rows = {}
for match in re.finditer(r"^(\w+)\s+(clk_\w+)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\d+)$", text, re.M):
    name, clock, high, unknown, first, bad = match.groups()
    rows[name] = (clock, int(high), int(unknown), first, int(bad))
start = re.search(r"^unknown output bits before the first edge: (\d+)$", text, re.M)
cycles = re.search(r"^checked (\d+) clk_core and (\d+) clk_ring cycles", text, re.M)
if not start or not cycles or set(rows) != set(controls):
    print("ERROR: could not run, the simulation log lacks lines, see " + log)
    sys.exit(2)

lines = [f"design   {design}",
         f"tool     {simulator}",
         f"checked  {cycles.group(1)} clk_core and {cycles.group(2)} clk_ring cycles after release, {seconds} s",
         "",
         f"{'output':16} {'clock':9} {'high':>5} {'unknown':>8} {'first_ns':>9} {'bad_data':>9}  result"]
failed = 0
for name in controls:
    clock, high, unknown, first, bad = rows[name]
    problems = []
    if unknown:
        problems.append(f"unknown in {unknown} cycles")
    if bad:
        problems.append(f"data unknown in {bad} valid cycles")
    if name in credits and not unknown and high != credits[name]:
        problems.append(f"{high} credits instead of {credits[name]}")
    result = "FAIL " + ", ".join(problems) if problems else "ok"
    failed += bool(problems)
    first = first if unknown else "-"
    lines.append(f"{name:16} {clock:9} {high:5d} {unknown:8d} {first:>9} {bad:9d}  {result}")

# A start with every output known means that flops were not left unknown
lines.append("")
if int(start.group(1)) == 0:
    lines.append("FAIL no output bit was unknown before the first edge, so the simulation is not four-state")
    failed += 1
else:
    lines.append(f"ok   {start.group(1)} output bits unknown before the first edge")
lines.append("result   " + ("pass" if not failed else "FAIL, 1 miss" if failed == 1 else f"FAIL, {failed} misses"))

open(report, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
EOF
