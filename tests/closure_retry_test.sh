#!/usr/bin/env bash
# ==============================================================================
# closure_retry_test.sh: make closure-stage with a stand-in attempt
# ==============================================================================
# The attempt (CLOSURE_ATTEMPT_MAKE) is replaced by a script that takes the
# next outcome from a list: routed, routing that left a violation (the
# result log and DRC report of tests/cases/closure_retry), another error,
# or a violation whose report names no net. The stage must take a routed
# attempt as it is, run once more after routing that left violations with
# the violations' nets in closure_release.txt, fail if the second attempt
# fails too, fail without a retry on any other error or when the report
# names no net, and leave no release list behind. The line that the stage
# looks for must be one that flow/closure_finish.tcl prints. A wrong exit
# status or attempt list is printed and the test fails.
set -uo pipefail
cd "$(dirname "$0")/.."
cases=$(pwd)/tests/cases/closure_retry
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failures=0

if ! grep -q '^ *puts "closure: detailed routing left' flow/closure_finish.tcl; then
  echo "FAIL flow/closure_finish.tcl prints no 'closure: detailed routing left' line"
  failures=$((failures + 1))
fi

cat > "$scratch/attempt.sh" <<'ATTEMPT'
#!/usr/bin/env bash
logs=$WORK/logs/asap7/ucm_slice/closure_tree
results=$WORK/results/asap7/ucm_slice/closure_tree
reports=$WORK/reports/asap7/ucm_slice/closure_tree
mkdir -p "$logs" "$results" "$reports"
release=none
[ -f "$results/closure_release.txt" ] && release=$(paste -sd, "$results/closure_release.txt")
echo "$release" >> "$SCRATCH/attempts"
outcome=$(head -n 1 "$SCRATCH/sequence") && sed -i 1d "$SCRATCH/sequence"
case $outcome in
  routed)   echo "closure: result session 2.4 min" > "$logs/6_0_closure_result.log"; exit 0 ;;
  left)     cp "$CASES/routing_left.log" "$logs/6_0_closure_result.log"; cp "$CASES/drc.rpt" "$reports/closure_route_drc.rpt" ;;
  no_nets)  cp "$CASES/routing_left.log" "$logs/6_0_closure_result.log"; cp "$CASES/drc_no_nets.rpt" "$reports/closure_route_drc.rpt" ;;
  other)    cp "$CASES/other_error.log" "$logs/6_0_closure_result.log" ;;
esac
exit 2
ATTEMPT
chmod +x "$scratch/attempt.sh"

try() {
  local name=$1 want_status=$2 want_attempts=$3; shift 3
  export WORK=$scratch/work_$name SCRATCH=$scratch CASES=$cases
  rm -f "$scratch/attempts"
  printf '%s\n' "$@" > "$scratch/sequence"
  make --no-print-directory closure-stage WORK="$WORK" CLOSURE_VARIANT=closure_tree \
    CLOSURE_ATTEMPT_MAKE="$scratch/attempt.sh" > "$scratch/$name.log" 2>&1
  local status=$? attempts left=""
  attempts=$(paste -sd' ' "$scratch/attempts" 2>/dev/null)
  [ -f "$WORK/results/asap7/ucm_slice/closure_tree/closure_release.txt" ] && left=" (release list left behind)"
  if [ "$((status != 0))" != "$want_status" ] || [ "$attempts" != "$want_attempts" ] || [ -n "$left" ]; then
    echo "FAIL $name: status $status, attempts '$attempts'$left"
    echo "     expected status $want_status, attempts '$want_attempts'"
    failures=$((failures + 1))
  else
    echo "ok   $name: status $status, attempts '$attempts'"
  fi
}

try routed 0 "none" routed
try retried 0 "none _025334_,net56675" left routed
try retry_fails 1 "none _025334_,net56675" left left
try other_error 1 "none" other routed
try no_nets 1 "none" no_nets routed

if [ "$failures" -ne 0 ]; then
  echo "closure retry: $failures case(s) failed"
  exit 1
fi
echo "closure retry: all cases passed"
