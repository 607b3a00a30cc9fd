#!/usr/bin/env bash
# ==============================================================================
# closure_met_test.sh: scripts/closure_met.py on closure rounds' figures
# ==============================================================================
# Each case in tests/cases/closure_met is a round's 'closure:' lines (taken
# from runs closure7 and eco5, some edited to a miss or cut short). The
# script must take a met round as met, ask for another round on a setup,
# hold or slew miss, and refuse a log cut short or missing. Given the
# round's repair log, a missing round that changed no cell must stop the
# passes, and a repair log cut short must be refused. A wrong exit code is
# printed and the test fails.
set -uo pipefail
cd "$(dirname "$0")/.."
python=${PYTHON:-python3}
cases=tests/cases/closure_met

failures=0
expect() {
  local want=$1; shift
  "$python" scripts/closure_met.py "$@" > /dev/null
  local got=$?
  if [ "$got" -ne "$want" ]; then
    echo "FAIL closure_met.py $*: exit $got, expected $want"
    failures=$((failures + 1))
  else
    echo "ok   closure_met.py $*: exit $got"
  fi
}

expect 0 --data-slew "$cases/met.log"
expect 0 "$cases/data_slew.log"
expect 1 --data-slew "$cases/data_slew.log"
expect 1 --data-slew "$cases/slew_miss.log"
expect 1 "$cases/slew_miss.log"
expect 1 "$cases/setup_miss.log"
expect 1 "$cases/hold_miss.log"
expect 2 "$cases/truncated.log"
expect 2 "$cases/no_such_round.log"
expect 3 --repair-log "$cases/repair_none.log" "$cases/hold_miss.log"
expect 1 --repair-log "$cases/repair_some.log" "$cases/hold_miss.log"
expect 0 --repair-log "$cases/repair_none.log" "$cases/met.log"
expect 2 --repair-log "$cases/repair_truncated.log" "$cases/hold_miss.log"
expect 2 --repair-log "$cases/no_such_repair.log" "$cases/hold_miss.log"

if [ "$failures" -ne 0 ]; then
  echo "closure met: $failures case(s) failed"
  exit 1
fi
echo "closure met: all cases passed"
