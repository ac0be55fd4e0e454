#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# check_xstate.sh : four-state reset simulation in Icarus
# -----------------------------------------------------------------------------
# Run from the project root: scripts/check_xstate.sh [output folder]
set -euo pipefail

out=${1:-build/checks/xstate}
bench=tb/reset_xcheck_tb.sv
time_limit=60

fail() {
  echo "check_xstate: FAIL $*"
  exit 1
}

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
test -f design.json || fail "design.json not found, run from the project root"
test -f "$bench" || fail "$bench not found"

# =============================================================================
# Sources
# =============================================================================
rtl=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json has no list of files"
test -n "$rtl" || fail "design.json lists no RTL"
models=(tb/models/*.sv)
test -f "${models[0]}" || fail "no cell or macro models in tb/models"
sources=()
while read -r file; do
  test -f "$file" || fail "$file is listed in design.json but missing"
  sources+=("$file")
done <<< "$rtl"

# =============================================================================
# Compile
# =============================================================================
# Icarus runs no $past, $stable or $rose, so the RTL's assertions are left
# out here and stay with the Verilator testbench.
mkdir -p "$out"
if ! timeout "$time_limit" iverilog -g2012 -gno-assertions -s reset_xcheck_tb -o "$out/reset_xcheck.vvp" \
     "${sources[@]}" "${models[@]}" "$bench" > "$out/compile.log" 2>&1; then
  grep -E 'error|assert|Abort' "$out/compile.log" | head -40 || true
  fail "Icarus cannot compile the RTL (see $out/compile.log)"
fi

# =============================================================================
# Simulate
# =============================================================================
status=0
timeout "$time_limit" vvp -n "$out/reset_xcheck.vvp" > "$out/simulation.log" 2>&1 || status=$?
grep '^reset_xcheck:' "$out/simulation.log" || true
if [ "$status" -eq 124 ]; then
  fail "the simulation ran past $time_limit s"
fi
if [ "$status" -ne 0 ]; then
  grep -v '^reset_xcheck:' "$out/simulation.log" | sort -u | head -20 || true
  fail "the simulation stopped with status $status (see $out/simulation.log)"
fi
grep -q '^reset_xcheck: PASS$' "$out/simulation.log" || fail "no pass line in $out/simulation.log"
echo "check_xstate: pass"
