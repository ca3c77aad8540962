#!/bin/sh
# Build and run the CORDIC unit testbench
set -eu

seed=${1:-1}
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/unit/cordic}

mkdir -p "$build"

echo "cordic: generating stimulus and expected results (seed $seed, RTL from $rtl)"
python3 "$root/tb/unit/cordic_ref.py" "$build" "$seed" || { echo "FAIL: cordic stimulus generation"; exit 1; }

echo "cordic: building"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module cordic_tb --Mdir "$build/obj" -o cordic_tb \
  "$rtl/ssw_cordic.sv" \
  "$root/tb/unit/cordic_tb.sv" > "$build/build.log" 2>&1 || {
    tail -40 "$build/build.log"
    echo "FAIL: cordic testbench build, see $build/build.log"
    exit 1
  }

echo "cordic: running"
status=0
timeout 600 "$build/obj/cordic_tb" +dir="$build" > "$build/run.log" 2>&1 || status=$?
grep -E "^(cordic_tb|PASS|FAIL)" "$build/run.log" || true
if [ "$status" -ne 0 ] || ! grep -q "^PASS" "$build/run.log"; then
  grep -q "^FAIL" "$build/run.log" || { tail -5 "$build/run.log"; echo "FAIL: cordic testbench stopped without a verdict (status $status)"; }
  exit 1
fi
