#!/bin/sh
# Build and run the core path unit testbench for one window count
set -eu

windows=${1:-8}
seed=${2:-1}
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-/var/cache/gallego_build/core/core_path_w${windows}}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$build"

echo "core_path: generating stimulus and expected results (W = $windows, seed $seed)"
python3 "$root/tb/unit/core_path_ref.py" "$build" "$windows" "$seed"

echo "core_path: building"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  +define+FUNCTIONAL -GNUM_WINDOWS="$windows" \
  --top-module core_path_tb --Mdir "$build/obj" -o core_path_tb \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$root/tb/models/sg13g2_slgcp_1.v" \
  "$rtl/ssw_sync.sv" \
  "$rtl/ssw_clock_gate.sv" \
  "$rtl/ssw_sram_1p_256x64.sv" \
  "$rtl/ssw_sram_1p_256x32.sv" \
  "$rtl/ssw_csa_tree.sv" \
  "$rtl/ssw_cordic.sv" \
  "$rtl/ssw_postime.sv" \
  "$rtl/ssw_loop_filter.sv" \
  "$rtl/ssw_tables.sv" \
  "$root/tb/unit/core_path_tb.sv" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

echo "core_path: running"
"$build/obj/core_path_tb" +dir="$build" | tee "$build/run.log"
grep -q '^PASS$' "$build/run.log"
