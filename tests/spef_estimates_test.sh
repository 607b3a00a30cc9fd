#!/usr/bin/env bash
# ==============================================================================
# spef_estimates_test.sh: the wireless nets' estimates added to a SPEF
# ==============================================================================
# Runs tests/spef_estimates_test.tcl in OpenROAD's Tcl interpreter, without
# a design: the merge of a placement estimate into an extracted SPEF must
# convert units and keep the extraction as it was, and must refuse a net
# that the extraction routed, a net that the estimate lacks, an unknown
# unit, a different divider, a value that is not a number, a net cut short
# and a header without units.
set -uo pipefail
cd "$(dirname "$0")/.."
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
SPEF_CASES=tests/cases/spef_estimates SPEF_SCRATCH="$scratch" \
  openroad -no_init -no_splash -exit tests/spef_estimates_test.tcl > "$scratch/log" 2>&1
status=$?
cat "$scratch/log"
if [ "$status" -ne 0 ] || ! grep -q "^spef estimates test: passed" "$scratch/log"; then
  echo "spef estimates test failed (exit $status)"
  exit 1
fi
