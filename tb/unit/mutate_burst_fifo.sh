#!/bin/sh
# Run the burst buffer test against mutants of the buffer
# Every mutant must make the test fail. A mutant whose pattern is not
# found in the source counts as a failure of this script. A mutant that
# carries a reason is one that no simulation can tell from the design; it
# is reported with that reason and does not fail the script.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-/var/cache/gallego_build/fifo}/mutants
mkdir -p "$build"

survived=0
equivalent=0
killed=0
index=0

mutate() {
  index=$((index + 1))
  name=$1
  from=$2
  to=$3
  reason=${4:-}
  work="$build/m$index"
  rm -rf "$work"
  mkdir -p "$work/rtl"
  cp "$root"/rtl/*.sv "$work/rtl/"
  if ! python3 - "$work/rtl/ssw_burst_fifo.sv" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
PY
  then
    echo "mutant $index ($name): pattern not found"
    survived=$((survived + 1))
    return
  fi
  if RTL_DIR="$work/rtl" BUILD_DIR="$work" sh "$root/tb/unit/run_burst_fifo_tb.sh" > "$work/result.log" 2>&1; then
    if [ -n "$reason" ]; then
      echo "mutant $index ($name): survived, equivalent in simulation: $reason"
      equivalent=$((equivalent + 1))
    else
      echo "mutant $index ($name): survived"
      survived=$((survived + 1))
    fi
  else
    first=$(grep -h -m 1 -E "^(ERROR|FAIL)" "$work/run.log" "$work/result.log" 2>/dev/null | head -1)
    echo "mutant $index ($name): killed, $first"
    killed=$((killed + 1))
  fi
}

mutate "no hold-off after the gate reopens" \
  "assign stale = ~core_tick | resumed;" "assign stale = 1'b0;"
mutate "hold-off of one edge" \
  "assign stale = ~core_tick | resumed;" "assign stale = ~core_tick;"
mutate "no occupancy range" \
  " & (~occupancy[8] | (occupancy[7:0] == 8'd0));" ";"
mutate "no squash of fetched words" \
  "fetch_valid <= read_en & writer_seen;" "fetch_valid <= read_en;"
mutate "no squash of registered words" \
  "word_valid_q <= fetch_valid & writer_seen;" "word_valid_q <= fetch_valid;"
mutate "no output mask" \
  "assign word_valid = word_valid_q & writer_seen;" "assign word_valid = word_valid_q;"
mutate "boundary taken without two equal samples" \
  " & (boundary_sync == boundary_copy)" ""
mutate "boundary taken without the writer flag" \
  "(core_step == 4'd8) & writer_seen" "(core_step == 4'd8)" \
  "while the reader waits to take the boundary its read pointer is fixed, and the writer always reloads from that pointer, so a value taken before the writer is ready still matches the writer"
mutate "boundary taken during the hold-off" \
  "(core_step == 4'd8) & writer_seen & ~stale" "(core_step == 4'd8) & writer_seen"
mutate "reader ready before the tables are clear" \
  "if (tables_clear_done) begin" "if (1'b1) begin"
mutate "writer loads two edges after reset" \
  "assign smp_load = (smp_step == 4'd8);" "assign smp_load = (smp_step == 4'd2);"
mutate "boundary moves at every word" \
  "if (smp_load || (write_en && write_i[31])) begin" "if (smp_load || write_en) begin"
mutate "free count misses the write in flight" \
  "free_words <= {~read_copy[8], read_copy[7:0]} - write_next;" "free_words <= {~read_copy[8], read_copy[7:0]} - write_pointer;"
mutate "reader ready during the writer handover" \
  "assign reader_ready = reader_seen & writer_flag;" "assign reader_ready = reader_seen;"
mutate "writer flag not cleared by the sample reset" \
  ".remote_rst_n (smp_rst_n)," ".remote_rst_n (1'b1),"
mutate "write copy without Gray decoding" \
  "write_copy <= from_gray(write_gray_sync);" "write_copy <= write_gray_sync;"
mutate "read pointer published in binary" \
  "read_gray <= to_gray(read_next);" "read_gray <= read_next;"
mutate "read address after the increment" \
  "read_addr <= read_pointer[7:0];" "read_addr <= read_next[7:0];"
mutate "read while the writer flag is low" \
  "assign issue = reader_flag & writer_seen & ~stale" "assign issue = reader_flag & ~stale"
mutate "write flag one edge after the load" \
  "if (smp_step == 4'd12) begin" "if (smp_step == 4'd9) begin" \
  "the test skews the pointer bits by at most 7.4 ns, less than one sample period, so the copy settles before a flag raised one edge after the load is seen; the four-edge margin covers delays that the simulation does not model"

echo "mutants: $killed killed, $survived survived, $equivalent equivalent"
[ "$survived" -eq 0 ]
