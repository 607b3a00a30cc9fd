#!/usr/bin/env bash
# ==============================================================================
# closure_more_test.sh: make closure-stage-more with a stand-in round
# ==============================================================================
# The round (CLOSURE_STAGE_MAKE) is replaced by a script that writes the next
# figures from tests/cases/closure_met as the round's result log and a
# stand-in database naming its base. The target must run the round again on
# its own result while it misses, keep each earlier pass as VARIANT_passN,
# stop once a pass meets its limits or after CLOSURE_MORE_ROUNDS more
# passes or once a pass changes no cell, and fail on figures it cannot read.
# make closure-stage-unless-met must take a base round that met as its own
# result without running the round, run the round when the base round
# misses, and fail when the base round's figures cannot be read. A wrong
# count, base, folder or exit status is printed and the test fails.
set -uo pipefail
cd "$(dirname "$0")/.."
cases=$(pwd)/tests/cases/closure_met
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# The stand-in round: the next case of $scratch/sequence (NAME, or
# NAME:CHANGED for a repair that changed CHANGED cells, else one) becomes
# the result
cat > "$scratch/round.sh" <<'ROUND'
#!/usr/bin/env bash
base=default
for argument in "$@"; do
  case $argument in CLOSURE_BASE=*) base=${argument#CLOSURE_BASE=} ;; esac
done
entry=$(head -n 1 "$SCRATCH/sequence") && sed -i 1d "$SCRATCH/sequence"
next=${entry%%:*}
changed=1
case $entry in *:*) changed=${entry#*:} ;; esac
mkdir -p "$WORK/logs/asap7/ucm_slice/eco" "$WORK/results/asap7/ucm_slice/eco"
cp "$CASES/$next.log" "$WORK/logs/asap7/ucm_slice/eco/6_0_closure_result.log"
printf 'closure: %s cells inserted\nclosure: 0 cells resized\nclosure: 0 base cells moved\nclosure: 0 base cells removed\n' \
  "$changed" > "$WORK/logs/asap7/ucm_slice/eco/6_0_closure.log"
echo "$next from $base" > "$WORK/results/asap7/ucm_slice/eco/6_1_fill.odb"
echo "${base#$WORK/results/asap7/ucm_slice/}" >> "$SCRATCH/bases"
ROUND
chmod +x "$scratch/round.sh"

failures=0
try() {
  local name=$1 more=$2 want_status=$3 want_bases=$4 want_last=$5; shift 5
  export WORK=$scratch/work_$name SCRATCH=$scratch CASES=$cases
  rm -f "$scratch/bases"
  printf '%s\n' "$@" > "$scratch/sequence"
  make --no-print-directory closure-stage-more WORK="$WORK" CLOSURE_VARIANT=eco \
    CLOSURE_STAGE_MAKE="$scratch/round.sh" CLOSURE_MORE_ROUNDS="$more" CLOSURE_MET_ARGS=--data-slew \
    > "$scratch/$name.log" 2>&1
  local status=$? bases last
  bases=$(tr '\n' ' ' < "$scratch/bases" | sed 's/ $//')
  last=$(cat "$WORK/results/asap7/ucm_slice/eco/6_1_fill.odb" 2>/dev/null)
  if [ "$((status != 0))" != "$want_status" ] || [ "$bases" != "$want_bases" ] || [ "$last" != "$want_last" ]; then
    echo "FAIL $name: status $status, bases '$bases', result '$last'"
    echo "     expected status $want_status, bases '$want_bases', result '$want_last'"
    failures=$((failures + 1))
  else
    echo "ok   $name: status $status, bases '$bases', result '$last'"
  fi
}

try met_at_once 2 0 "default" "met from default" met
try met_second_pass 2 0 "default eco_pass1/6_1_fill.odb eco_pass2/6_1_fill.odb" \
  "met from $scratch/work_met_second_pass/results/asap7/ucm_slice/eco_pass2/6_1_fill.odb" \
  slew_miss setup_miss met
try misses_left 1 0 "default eco_pass1/6_1_fill.odb" \
  "hold_miss from $scratch/work_misses_left/results/asap7/ucm_slice/eco_pass1/6_1_fill.odb" \
  slew_miss hold_miss met
try unreadable 2 1 "default" "truncated from default" truncated data_slew met
try unchanged_stops 2 0 "default" "hold_miss from default" hold_miss:0 met
# The earlier passes' results stay where the next pass read them
first=$(cat "$scratch/work_met_second_pass/results/asap7/ucm_slice/eco_pass1/6_1_fill.odb" 2>/dev/null)
if [ "$first" != "slew_miss from default" ]; then
  echo "FAIL first pass kept as eco_pass1: '$first'"
  failures=$((failures + 1))
fi
[ -f "$scratch/work_met_second_pass/logs/asap7/ucm_slice/eco_pass2/6_0_closure_result.log" ] || \
  { echo "FAIL second pass's log not kept as eco_pass2"; failures=$((failures + 1)); }

# A round after a base round (eco_setup) that met, missed or cannot be read
try_after() {
  local name=$1 base_case=$2 want_status=$3 want_bases=$4 want_last=$5; shift 5
  export WORK=$scratch/after_$name SCRATCH=$scratch CASES=$cases
  local base=$WORK/results/asap7/ucm_slice/eco_setup
  rm -f "$scratch/bases"
  touch "$scratch/bases"
  printf '%s\n' "$@" > "$scratch/sequence"
  mkdir -p "$base" "$WORK/logs/asap7/ucm_slice/eco_setup" "$WORK/results/asap7/ucm_slice/eco"
  cp "$cases/$base_case.log" "$WORK/logs/asap7/ucm_slice/eco_setup/6_0_closure_result.log"
  echo "eco_setup's result" > "$base/6_1_fill.odb"
  echo "stale" > "$WORK/results/asap7/ucm_slice/eco/6_1_fill.odb"
  make --no-print-directory closure-stage-unless-met WORK="$WORK" CLOSURE_VARIANT=eco \
    CLOSURE_BASE="$base/6_1_fill.odb" CLOSURE_STAGE_MAKE="$scratch/round.sh" \
    CLOSURE_ROUND_STAGE=closure-stage-more CLOSURE_MET_ARGS=--data-slew > "$scratch/after_$name.log" 2>&1
  local status=$? bases last
  bases=$(tr '\n' ' ' < "$scratch/bases" | sed 's/ $//')
  last=$(cat "$WORK/results/asap7/ucm_slice/eco/6_1_fill.odb" 2>/dev/null)
  if [ "$((status != 0))" != "$want_status" ] || [ "$bases" != "$want_bases" ] || [ "$last" != "$want_last" ]; then
    echo "FAIL after_$name: status $status, bases '$bases', result '$last'"
    echo "     expected status $want_status, bases '$want_bases', result '$want_last'"
    failures=$((failures + 1))
  else
    echo "ok   after_$name: status $status, bases '$bases', result '$last'"
  fi
}

try_after met met 0 "" "eco_setup's result" met
try_after missed hold_miss 0 "default" "met from default" met
try_after unreadable truncated 1 "" "stale" met
[ -f "$scratch/after_met/logs/asap7/ucm_slice/eco/6_0_closure_taken.log" ] || \
  { echo "FAIL taken round has no 6_0_closure_taken.log"; failures=$((failures + 1)); }

if [ "$failures" -ne 0 ]; then
  echo "closure more: $failures case(s) failed"
  exit 1
fi
echo "closure more: all cases passed"
