#!/usr/bin/env bash
# ==============================================================================
# signoff_steps.sh: the steps of make signoff in order, resumable
# ==============================================================================
# Usage: scripts/signoff_steps.sh [--own PATH]... [--docs PATH]...
#          [--late PATH]... [--early STEP]... STAMP_DIR STEP...
#
# Each STEP is a make target of this checkout, run as `make STEP` in the
# current folder. A step that succeeds gets a stamp in STAMP_DIR holding the
# commit it ran at. Run again, a step is skipped when no step before it ran
# in this call and the files that it reads are the same at the checkout's
# commit as at its stamp's: every tracked file but the --own and --docs
# paths, and for an --early step also but the --late paths. Once one step
# runs, every step after it runs again. So a make signoff that a stop cut
# short goes on from the step it was in, also at a later commit that
# changed only documents (--docs: records, notes) or, for the flow's
# stages (--early), only what they do not read (--late: the closure, ECO,
# sign-off and check scripts). A checkout with uncommitted changes to
# tracked or untracked files (ignored files aside) stamps nothing and skips
# nothing; a committed file that the steps themselves write (--own PATH:
# the sign-off's record, the IR feed points) does not count as a change.
# Each step's start, end, wall time and exit status are appended to
# STAMP_DIR/times.txt, which gives the run's time over several calls.
#
# A step written bg:STEP starts in the background beside the steps after
# it, which do not wait for it and are not run again when it runs; the
# runner waits for every background step before it returns, also after a
# failed step, and fails if any of them failed.
#
# The sub-make is written out rather than called through $(MAKE), so that
# make -n signoff prints this line instead of running it; variables given to
# make on its command line reach the steps through MAKEFLAGS.
set -uo pipefail

own=()
docs=()
late=()
early=" "
while [ $# -ge 2 ]; do
  case $1 in
    --own)   own+=(":(exclude)$2") ;;
    --docs)  docs+=(":(exclude)$2") ;;
    --late)  late+=(":(exclude)$2") ;;
    --early) early+="$2 " ;;
    --*)     echo "$0: unknown option $1" >&2; exit 2 ;;
    *)       break ;;
  esac
  shift 2
done
if [ $# -lt 2 ]; then
  echo "usage: $0 [--own PATH]... [--docs PATH]... [--late PATH]... [--early STEP]... STAMP_DIR STEP..." >&2
  exit 2
fi
stamps=$1
shift
mkdir -p "$stamps" || exit 1

commit=$(git rev-parse HEAD 2>/dev/null) || commit=""
if [ -z "$commit" ]; then
  echo "signoff steps: not a git checkout; every step runs and none is stamped"
else
  changes=$(git status --porcelain -- . "${own[@]}" 2>/dev/null) || { echo "signoff steps: git status failed" >&2; exit 1; }
  if [ -n "$changes" ]; then
    echo "signoff steps: uncommitted changes; every step runs and none is stamped"
    commit=""
  fi
fi

# Runs one step, logs its time and stamps it on success
run_step() {
  local step=$1 start end status
  start=$(date +%s)
  echo "signoff steps: $step started $(date -u -d "@$start" +%FT%TZ)"
  make --no-print-directory "$step"
  status=$?
  end=$(date +%s)
  printf '%s start %s end %s wall %d s exit %d commit %s\n' "$step" \
    "$(date -u -d "@$start" +%FT%TZ)" "$(date -u -d "@$end" +%FT%TZ)" \
    $((end - start)) "$status" "${commit:-uncommitted}" >> "$stamps/times.txt"
  if [ "$status" -ne 0 ]; then
    echo "signoff steps: $step failed (exit $status) after $((end - start)) s"
    return "$status"
  fi
  if [ -n "$commit" ]; then
    echo "$commit" > "$stamps/$step"
  fi
  echo "signoff steps: $step done in $((end - start)) s"
}

# Waits for the background steps; fails if one failed
background=()
wait_background() {
  local pid failed=0
  for pid in "${background[@]}"; do
    wait "$pid" || failed=1
  done
  background=()
  return "$failed"
}

# Whether the files that a step reads are the same at its stamp's commit
# as at the checkout's
inputs_unchanged() {
  local step=$1 stamped=$2 paths
  paths=(. "${own[@]}" "${docs[@]}")
  case $early in *" $step "*) paths+=("${late[@]}") ;; esac
  [ "$stamped" = "$commit" ] && return 0
  git cat-file -e "$stamped^{commit}" 2>/dev/null || return 1
  git diff --quiet "$stamped" "$commit" -- "${paths[@]}"
}

running=0
for entry in "$@"; do
  step=${entry#bg:}
  stamp="$stamps/$step"
  if [ "$running" = 0 ] && [ -n "$commit" ] && [ -f "$stamp" ]; then
    stamped=$(cat "$stamp")
    if inputs_unchanged "$step" "$stamped"; then
      if [ "$stamped" = "$commit" ]; then
        echo "signoff steps: $step done at $commit, skipped"
      else
        echo "signoff steps: $step done at $stamped, its inputs unchanged at $commit, skipped"
      fi
      continue
    fi
  fi
  rm -f "$stamp"
  if [ "$step" != "$entry" ]; then
    run_step "$step" &
    background+=($!)
    continue
  fi
  running=1
  if ! run_step "$step"; then
    wait_background
    exit 1
  fi
done
wait_background || { echo "signoff steps: a background step failed"; exit 1; }
