#!/bin/sh
# Build and run the burst buffer unit test
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-/var/cache/gallego_build/fifo}
rtl=${RTL_DIR:-$root/rtl}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for model in "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
  [ -f "$model" ] || { echo "FAIL: missing SRAM model $model"; exit 1; }
done
mkdir -p "$build"

echo "burst_fifo_tb: building"
verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
  +define+FUNCTIONAL --top-module burst_fifo_tb \
  --Mdir "$build/obj" -o burst_fifo_tb \
  "$rtl/ssw_sync.sv" "$rtl/ssw_flag_sync.sv" "$rtl/ssw_reset_sync.sv" \
  "$rtl/ssw_clock_gate.sv" "$root/tb/models/sg13g2_slgcp_1.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$rtl/ssw_sram_2p_256x32.sv" "$rtl/ssw_burst_fifo.sv" "$rtl/ssw_clocks.sv" \
  "$root/tb/unit/burst_fifo_tb.sv" > "$build/build.log" 2>&1 || {
    tail -40 "$build/build.log"
    echo "FAIL: burst_fifo_tb build"
    exit 1
  }

echo "burst_fifo_tb: running"
"$build/obj/burst_fifo_tb" > "$build/run.log" 2>&1 || true
grep -E "^(test|ERROR|PASS|FAIL|burst_fifo_tb)" "$build/run.log" | head -300
grep -q "^PASS" "$build/run.log" || { echo "FAIL: burst_fifo_tb"; exit 1; }
