#!/bin/sh
# Build and run the ring unit test
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-/var/cache/gallego_build/ring}
rtl=${RTL_DIR:-$root/rtl}
windows_list=${WINDOWS:-8 12}

mkdir -p "$build"
for windows in $windows_list; do
  echo "ring_tb: building with NUM_WINDOWS=$windows"
  verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
    -GNUM_WINDOWS=$windows --top-module ring_tb \
    --Mdir "$build/obj_w$windows" -o ring_tb \
    "$rtl/ssw_sync.sv" "$rtl/ssw_clock_gate.sv" "$root/tb/models/sg13g2_slgcp_1.v" \
    "$rtl/ssw_ring_node.sv" "$rtl/ssw_regs.sv" \
    "$rtl/ssw_smp_config.sv" "$rtl/ssw_core_config.sv" "$rtl/ssw_snapshot.sv" \
    "$root/tb/unit/ring_tb.sv" > "$build/build_w$windows.log" 2>&1 || {
      tail -40 "$build/build_w$windows.log"
      echo "FAIL: ring_tb build"
      exit 1
    }
  echo "ring_tb: running with NUM_WINDOWS=$windows"
  timeout 600 "$build/obj_w$windows/ring_tb" > "$build/run_w$windows.log" 2>&1 || true
  grep -E "^(test|ERROR|PASS|FAIL)" "$build/run_w$windows.log" | head -200
  grep -q "^PASS" "$build/run_w$windows.log" || { echo "FAIL: ring_tb with NUM_WINDOWS=$windows"; exit 1; }
done
