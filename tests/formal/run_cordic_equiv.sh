#!/bin/sh
# Release 3.1 CORDIC against release 3.0, and a mutant that must differ
#
# Usage: run_cordic_equiv.sh [BUILD_DIR]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/formal_cordic}
reference_commit=90d225b
mutant_stage=12

mkdir -p "$build/src" || { echo "FAIL: cannot make $build"; exit 1; }
build=$(cd "$build" && pwd -P)
start=$(date +%s)

# Take the release 3.0 CORDIC from its commit
echo "cordic equiv: release 3.0 CORDIC from commit $reference_commit"
git -C "$root" show "$reference_commit:rtl/ssw_cordic.sv" > "$build/src/cordic_r30.sv" || {
  echo "FAIL: cannot read rtl/ssw_cordic.sv at $reference_commit"; exit 1; }
cp "$root/rtl/ssw_cordic.sv" "$build/src/cordic_r31.sv" || exit 1

# Change the X shift of one iteration in a copy of release 3.1
echo "cordic equiv: mutant with x >> $((mutant_stage + 1)) in iteration $mutant_stage"
sed "s/\$signed(x\[i\] >> i)/\$signed(x[i] >> (i == $mutant_stage ? $((mutant_stage + 1)) : i))/" \
  "$build/src/cordic_r31.sv" > "$build/src/cordic_mutant.sv"
changed=$(diff "$build/src/cordic_r31.sv" "$build/src/cordic_mutant.sv" | grep -c '^>')
if [ "$changed" -ne 2 ]; then
  echo "FAIL: the mutant changed $changed lines, 2 expected"
  exit 1
fi

# Prove release 3.1 equal to release 3.0
proof=0
"$root/tools/cordic_equiv.sh" "$build/src/cordic_r30.sv" "$build/src/cordic_r31.sv" "$build/proof" || proof=$?
case $proof in
  0) echo "cordic equiv: release 3.1 equals release 3.0" ;;
  1) echo "cordic equiv: release 3.1 differs from release 3.0" ;;
  *) echo "cordic equiv: no answer for release 3.1" ;;
esac

# Expect the same check to find the mutant
mutant=0
"$root/tools/cordic_equiv.sh" "$build/src/cordic_r30.sv" "$build/src/cordic_mutant.sv" "$build/mutant" || mutant=$?
case $mutant in
  0) echo "cordic equiv: the mutant passed as equal" ;;
  1) echo "cordic equiv: the mutant differs, as expected" ;;
  *) echo "cordic equiv: no answer for the mutant" ;;
esac

elapsed=$(( $(date +%s) - start ))
if [ "$proof" -eq 0 ] && [ "$mutant" -eq 1 ]; then
  echo "PASS: CORDIC release 3.1 equals release 3.0 on 25-bit window sums, and the mutant is found ($elapsed s)"
  exit 0
fi
echo "FAIL: CORDIC equivalence (release 3.1 exit $proof, mutant exit $mutant, $elapsed s)"
exit 1
