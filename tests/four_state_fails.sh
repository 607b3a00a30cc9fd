#!/usr/bin/env bash
# ==============================================================================
# four_state_fails.sh: the four-state simulation refuses an unreset register
# ==============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

out="${1:-build/four_state_fails}"
python="${PYTHON_EXE:-python3}"
mkdir -p "$out"

# A copy of the result unit whose credit counter has no reset, so that it
# stays unknown and makes every ended walk's result valid unknown
original="rtl/result_unit.sv"
variant="$out/result_unit.sv"
grep -vE "^\s*reserved\s*<= '0;" "$original" > "$variant"
if cmp -s "$original" "$variant"; then
  echo "the credit counter's reset was not found in $original"
  exit 1
fi

if "$python" scripts/four_state.py --out "$out/run" --replace "$original=$variant" > "$out/four_state.log" 2>&1; then
  cat "$out/four_state.log"
  echo "the four-state simulation passed a result unit without a counter reset"
  exit 1
fi

if ! grep -q "ERROR cycle .*m_axis_res_tvalid is unknown" "$out/four_state.log"; then
  cat "$out/four_state.log"
  echo "the four-state simulation failed, but not on the unknown result valid"
  exit 1
fi

grep -m 1 "ERROR cycle" "$out/four_state.log"
echo "four-state simulation failed as expected"
