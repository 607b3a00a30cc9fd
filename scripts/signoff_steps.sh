#!/usr/bin/env bash
# ==============================================================================
# signoff_steps.sh: the steps of make signoff in order, resumable
# ==============================================================================
# Usage: scripts/signoff_steps.sh STAMP_DIR STEP...
#
# Each STEP is a make target of this checkout, run as `make STEP` in the
# current folder. A step that succeeds gets a stamp in STAMP_DIR holding the
# commit it ran at. Run again in the same checkout, a step is skipped when
# its stamp holds the checkout's commit and no step before it ran in this
# call; once one step runs, every step after it runs again. So a make
# signoff that a stop cut short goes on from the step it was in, and a
# changed commit runs every step. A checkout with uncommitted changes to
# tracked or untracked files (ignored files aside) stamps nothing and skips
# nothing. Each step's start, end, wall time and exit status are appended to
# STAMP_DIR/times.txt, which gives the run's time over several calls.
#
# The sub-make is written out rather than called through $(MAKE), so that
# make -n signoff prints this line instead of running it; variables given to
# make on its command line reach the steps through MAKEFLAGS.
set -uo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 STAMP_DIR STEP..." >&2
  exit 2
fi
stamps=$1
shift
mkdir -p "$stamps" || exit 1

commit=$(git rev-parse HEAD 2>/dev/null) || commit=""
if [ -z "$commit" ]; then
  echo "signoff steps: not a git checkout; every step runs and none is stamped"
else
  changes=$(git status --porcelain 2>/dev/null) || { echo "signoff steps: git status failed" >&2; exit 1; }
  if [ -n "$changes" ]; then
    echo "signoff steps: uncommitted changes; every step runs and none is stamped"
    commit=""
  fi
fi

running=0
for step in "$@"; do
  stamp="$stamps/$step"
  if [ "$running" = 0 ] && [ -n "$commit" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$commit" ]; then
    echo "signoff steps: $step done at $commit, skipped"
    continue
  fi
  running=1
  rm -f "$stamp"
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
    exit "$status"
  fi
  if [ -n "$commit" ]; then
    echo "$commit" > "$stamp"
  fi
  echo "signoff steps: $step done in $((end - start)) s"
done
