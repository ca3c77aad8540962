#!/usr/bin/env bash
# Sample path unit tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-/var/cache/gallego_build/sample}
cases=$root/tests/cases/sample_path.json
rtl="ssw_sync ssw_clock_gate ssw_csa_tree ssw_sine_rom ssw_prefix_sum ssw_corr_lane ssw_correlator ssw_frontend"
failures=0
runs=0

run_width() {
  local width=$1
  shift
  local obj=$build/obj_w$width
  local sources=("$root/tb/models/sg13g2_slgcp_1.v")
  for name in $rtl; do
    sources+=("$root/rtl/$name.sv")
  done
  echo "building the testbench with NUM_WINDOWS=$width"
  verilator --binary --timing --timescale 1ns/1ps -j 2 --build-jobs 2 \
    -GNUM_WINDOWS="$width" --top-module sample_path_tb -Mdir "$obj" \
    "${sources[@]}" "$root/tb/unit/sample_path_tb.sv" > "$build/build_w$width.log" 2>&1 \
    || { echo "build failed, see $build/build_w$width.log"; exit 1; }
  for name in "$@"; do
    local dir=$build/cases/w${width}_$name
    python3 "$root/tb/unit/sample_path_model.py" "$cases" "$name" "$width" "$dir"
    runs=$((runs + 1))
    if "$obj/Vsample_path_tb" +case="$dir" > "$dir/run.log" 2>&1; then
      echo "PASS w$width $name: $(grep -E "^words" "$dir/run.log")"
      grep -E "^cover" "$dir/run.log"
    else
      failures=$((failures + 1))
      echo "FAIL w$width $name"
      grep -E 'FAIL|passed' "$dir/run.log" | head -n 12 || tail -n 12 "$dir/run.log"
    fi
  done
}

mkdir -p "$build"
run_width 8 basic short minimum long aborts stops full tail_8 tail_13 tail_21 tail_29
run_width 6 basic short aborts stops tail_8 tail_21
run_width 12 basic minimum long aborts tail_13 tail_29

# The testbench must reject a wrong expectation
control=$build/cases/w8_control
rm -rf "$control"
cp -r "$build/cases/w8_basic" "$control"
python3 - "$control/expected.txt" <<'PY'
import sys
lines = open(sys.argv[1]).read().splitlines()
fields = lines[2].split()
fields[0] = f"{int(fields[0], 16) ^ 1:08x}"
lines[2] = " ".join(fields)
open(sys.argv[1], "w").write("\n".join(lines) + "\n")
PY
runs=$((runs + 1))
if "$build/obj_w8/Vsample_path_tb" +case="$control" > "$control/run.log" 2>&1; then
  failures=$((failures + 1))
  echo "FAIL control: a corrupted expected word was accepted"
else
  echo "PASS control: a corrupted expected word was rejected"
fi

# The testbench must reject a take allowed while a crossing still has a word
# to come: each crossing of the control ends one word later than it does
control=$build/cases/w8_late_end
rm -rf "$control"
cp -r "$build/cases/w8_basic" "$control"
python3 - "$control/crossings.txt" <<'PY'
import sys
lines = open(sys.argv[1]).read().splitlines()
spans = [line.split() for line in lines[1:]]
lines[1:] = [f"{first} {int(last) + 1}" for first, last in spans]
open(sys.argv[1], "w").write("\n".join(lines) + "\n")
PY
runs=$((runs + 1))
if "$build/obj_w8/Vsample_path_tb" +case="$control" > "$control/run.log" 2>&1; then
  failures=$((failures + 1))
  echo "FAIL control: a take allowed inside a crossing was accepted"
elif grep -q "set allowed while a word of an admitted crossing" "$control/run.log"; then
  echo "PASS control: a take allowed inside a crossing was rejected"
else
  failures=$((failures + 1))
  echo "FAIL control: the late-end case failed on another line"
  grep -m3 FAIL "$control/run.log"
fi

echo "$((runs - failures)) passed, $failures failed"
[ "$failures" -eq 0 ]
