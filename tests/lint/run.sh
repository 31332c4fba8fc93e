#!/bin/sh
# Verilator lint of vpu_top: fails on any undriven or multiply driven signal.
# Usage: tests/lint/run.sh [project root]; the RTL list comes from designs/vpu_top.json.
set -eu

root=$(cd "${1:-$(dirname "$0")/../..}" && pwd)
out="${LINT_OUT:-$root/build/lint}"
mkdir -p "$out"
log="$out/lint.log"

files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$root/designs/vpu_top.json")
cd "$root"
status=0
verilator --lint-only -Wall -Wno-fatal --top-module vpu_top \
  $files macros/fakeregfile_64x64.sv tests/unit/ICGx2_ASAP7_75t_L.sv > "$log" 2>&1 || status=$?

# a run that stopped on an error, rather than finishing with warnings, judged nothing
if [ "$status" -ne 0 ] || grep -q "^%Error" "$log"; then
  grep "^%Error" "$log" | head -20
  echo "LINT FAIL: verilator stopped (exit $status), see $log"
  exit 1
fi

faults=$(grep -c "^%Warning-\(UNDRIVEN\|MULTIDRIVEN\)" "$log" || true)
if [ "$faults" -ne 0 ]; then
  grep -A1 "^%Warning-\(UNDRIVEN\|MULTIDRIVEN\)" "$log"
  echo "LINT FAIL: $faults undriven or multiply driven signals"
  exit 1
fi

modules=$(echo "$files" | wc -w)
echo "LINT PASS: $modules RTL files, no undriven or multiply driven signal"
