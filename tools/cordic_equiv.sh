#!/bin/sh
# Sequential equivalence of two CORDIC sources under the 25-bit bound
#
# Usage: cordic_equiv.sh GOLDEN.sv CANDIDATE.sv WORK_DIR
# Exit 0 equivalent, 1 not equivalent, 2 no answer or a step that failed.
set -u

golden=$1
candidate=$2
work=$3
root=$(cd "$(dirname "$0")/.." && pwd)
bounded=$root/tests/formal/cordic_bounded.sv

rm -rf "$work" && mkdir -p "$work/in" || exit 2
work=$(cd "$work" && pwd -P)

# Write the golden as a word-level reference
echo "equiv: reference of $(basename "$golden")"
gatesyn ref --top cordic_bounded --findings "$work/in/golden.found" \
  -o "$work/in/golden.v" "$bounded" "$golden" > "$work/ref.log" 2>&1 || {
  tail -5 "$work/ref.log"; echo "equiv: reference failed, see $work/ref.log"; exit 2; }

# Lower the candidate to Yosys gate cells, the form the checker takes for a
# second design. Bits of the flattened stage arrays that no stage holds (words
# past the last stage, unused turn bits) come out as x, which the checker
# refuses, so they are tied to zero. Nothing reads them.
echo "equiv: gate cells of $(basename "$candidate")"
TMPDIR=/tmp yosys -q -l "$work/lower.log" -p "
  read_slang $bounded $candidate --top cordic_bounded
  proc
  flatten
  memory -nomap
  memory_map
  opt
  techmap
  opt_clean
  dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFF_PN0_ 01
  opt_clean -purge
  setundef -zero
  opt_clean -purge
  write_verilog -noexpr -noattr $work/in/candidate.v
" > /dev/null 2>&1 || { tail -5 "$work/lower.log"; echo "equiv: lowering failed, see $work/lower.log"; exit 2; }

cp "$root/tools/cordic_equiv.yaml" "$work/job.yaml"

# Run on four cores. The certificate check runs beside the search, which is
# given two threads: four took more time and 70% more CPU.
echo "equiv: proving, up to 480 s"
cd "$work" || exit 2
status=0
taskset -c 0-3 eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Found difference for PO|Verdict:' run.log | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] /equiv: /' | cut -c1-400
case $status in
  0) exit 0 ;;
  1) exit 1 ;;
  *) echo "equiv: no answer (checker exit $status), see $work/run.log"; exit 2 ;;
esac
