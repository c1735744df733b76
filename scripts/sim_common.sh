# ============================================================================
# sim_common.sh  Shared steps of the Icarus simulation checks
# ============================================================================
# Sourced by reset_x.sh and scan_flush.sh once here is set.

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
sram_models=("$here/views/fakeram_256x128.sv" "$here/views/fakeregfile_128x64.sv")

cannot_run() {
  echo "ERROR: could not run, $*"
  exit 2
}

# ============================================================================
# Tools and sources
# ============================================================================
check_simulator() {
  for tool in iverilog vvp python3 timeout; do
    command -v $tool > /dev/null || cannot_run "no $tool on PATH"
  done
}

check_bench() {
  for file in "$here/tb/$1_tb.sv" "${sram_models[@]}"; do
    [ -f "$file" ] || cannot_run "no $file"
  done
}

# ============================================================================
# Compilation
# ============================================================================
# compile_bench NAME DESIGN builds $out/NAME.vvp from tb/NAME_tb.sv.
# The kit's sequential models hold edge-sensitive ifnone paths. Icarus
# reports and skips them, and they carry no function.
compile_bench() {
  iverilog -g2012 -I "$here/tb" -o "$out/$1.vvp" -s "$1_tb" \
    "$here/tb/$1_tb.sv" "$2" "${sram_models[@]}" "$out/cells.v" > "$out/compile.log" 2>&1
  local status=$?
  grep -v "sorry: ifnone with an edge-sensitive path" "$out/compile.log" > "$out/compile_notes.log"
  [ $status -eq 0 ] || { tail -5 "$out/compile_notes.log"; cannot_run "Icarus did not compile, see $out/compile.log"; }
}
