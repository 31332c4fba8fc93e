#!/bin/sh
# Lane-disable crossing of vpu_mgmt with Icarus, from every power-up state of its flags.
# Usage: tests/crossing/run.sh [project root]
root=$(cd "${1:-$(dirname "$0")/../..}" && pwd)
out="${CROSSING_OUT:-$root/build/crossing}"
mkdir -p "$out"
log="$out/crossing.log"
cd "$root"

if iverilog -g2012 -o "$out/crossing.vvp" -s vpu_crossing_tb \
     rtl/vpu_sync.sv rtl/vpu_reset_sync.sv rtl/vpu_mgmt_port.sv rtl/vpu_mgmt_core.sv rtl/vpu_mgmt.sv \
     tests/crossing/vpu_crossing_tb.sv > "$log" 2>&1; then
  timeout 300 vvp -n "$out/crossing.vvp" >> "$log" 2>&1
fi
cat "$log"

# a missing tool, a crash or a time-out leaves no pass line
if [ "$(tail -n 1 "$log")" = "CROSSING PASS" ]; then
  exit 0
fi
if [ "$(tail -n 1 "$log")" != "CROSSING FAIL" ]; then
  echo "CROSSING FAIL"
fi
exit 1
