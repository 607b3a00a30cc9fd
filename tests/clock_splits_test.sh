#!/usr/bin/env bash
# ==============================================================================
# clock_splits_test.sh: where the base revision's clock splits take their
# loads and put their buffers
# ==============================================================================
# Runs tests/clock_splits_test.tcl in OpenROAD's Tcl interpreter, without a
# design, on the procedures of flow/clock_splits.tcl, and once more on the
# rules that they replaced (CLOCK_SPLITS_MUTANT=1), which must fail.
set -uo pipefail
cd "$(dirname "$0")/.."
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
status=0
openroad -no_init -no_splash -exit tests/clock_splits_test.tcl > "$scratch/log" 2>&1 || status=$?
cat "$scratch/log"
if [ "$status" -ne 0 ] || ! grep -q "^clock splits test: passed" "$scratch/log"; then
  echo "clock splits test failed (exit $status)"
  exit 1
fi
mutant=0
CLOCK_SPLITS_MUTANT=1 openroad -no_init -no_splash -exit tests/clock_splits_test.tcl > "$scratch/mutant" 2>&1 || mutant=$?
if [ "$mutant" -eq 0 ] || ! grep -q "^clock splits test: [0-9]* failed" "$scratch/mutant"; then
  cat "$scratch/mutant"
  echo "clock splits test failed: the replaced rules passed it (exit $mutant)"
  exit 1
fi
echo "clock splits test: the replaced rules fail it ($(grep -c '^FAIL' "$scratch/mutant") checks)"
