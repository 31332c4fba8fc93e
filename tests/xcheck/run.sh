#!/bin/sh
# Four-state check with Icarus: no control output of vpu_top is unknown after reset, and the
# stored FMA results are known and equal to their IEEE binary64 values.
# Usage: tests/xcheck/run.sh [project root]; the RTL list comes from designs/vpu_top.json.
# XCHECK_SEED sets the seed of the crossing's start values (default 1).
set -e

root=$(cd "${1:-$(dirname "$0")/../..}" && pwd)
out="${XCHECK_OUT:-$root/build/xcheck}"
mkdir -p "$out"

files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$root/designs/vpu_top.json")
cd "$root"
iverilog -g2012 -o "$out/xcheck.vvp" -s vpu_xcheck_tb \
  $files macros/fakeregfile_64x64.sv \
  tests/xcheck/vpu_clock_gate_cell.v tests/xcheck/vpu_xcheck_tb.sv
vvp -n "$out/xcheck.vvp" "+seed=${XCHECK_SEED:-1}" | tee "$out/xcheck.log"
grep -q "^XCHECK PASS" "$out/xcheck.log"
