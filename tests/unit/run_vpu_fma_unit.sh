#!/bin/sh
# builds and runs the vpu_fma unit testbench with verilator, from the project root
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/fma/unit"
mkdir -p "$out"

verilator --binary --timing -j 4 -Wno-fatal \
  --top-module vpu_fma_unit_tb \
  --Mdir "$out/obj" \
  "$root/tests/unit/ICGx2_ASAP7_75t_L.sv" \
  "$root/rtl/vpu_clock_gate.sv" \
  "$root"/rtl/vpu_fma*.sv \
  "$root/tb/vpu_fma_unit_tb.sv" > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  echo "BENCH FAIL: build"
  exit 1
}

cd "$root"
"$out/obj/Vvpu_fma_unit_tb" +verilator+quiet "$@" | tee "$out/run.log"
grep "^BENCH" "$out/run.log" | tail -1 | grep -qx "BENCH PASS"
