#!/usr/bin/env bash
# ==============================================================================
# signoff_steps_test.sh: scripts/signoff_steps.sh on a throwaway repository
# ==============================================================================
# Three make targets append their names to a log. The runner must run them in
# order and stamp them; skip them when run again at the same commit; go on
# from a step whose stamp is gone and run every step after it; stop at a
# failing step without stamping it; skip nothing with uncommitted changes;
# and run every step again at a new commit. A committed file that the steps
# write counts as a change unless given with --own, and only that file. A background step (bg:d, which
# sleeps a second) must not hold up the steps after it, must be waited for,
# must fail the run when it fails and then run alone when run again. At a
# later commit a step must be skipped when only --docs paths changed, or
# only --late paths for an --early step, run when anything else changed
# or its stamp names an unknown commit, and the runner must refuse an
# unknown option. Each case that the runner gets wrong is printed
# and the test fails.
set -uo pipefail

runner=$(cd "$(dirname "$0")/.." && pwd)/scripts/signoff_steps.sh
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cd "$work" || exit 1

git init -q . && git config user.email test@example.invalid && git config user.name test
printf 'steps\n' > .gitignore
cat > Makefile <<'EOF'
a b c d:
	@if [ $@ = d ]; then sleep 1; fi
	@echo $@ >> steps/log
	@test "$@" != "$(FAIL)"
EOF
git add . && git commit -q -m one

failures=0
expect() {
  local name=$1 want=$2 got
  got=$(cat steps/log 2>/dev/null | tr '\n' ' ' | sed 's/ $//')
  if [ "$got" != "$want" ]; then
    echo "FAIL $name: ran '$got', expected '$want'"
    failures=$((failures + 1))
  else
    echo "ok   $name: ran '$got'"
  fi
  rm -f steps/log
}
mkdir -p steps

"$runner" steps a b c > /dev/null;            expect "first run" "a b c"
"$runner" steps a b c > /dev/null;            expect "same commit" ""
rm steps/b
"$runner" steps a b c > /dev/null;            expect "stamp of b gone" "b c"
rm steps/a
FAIL=b "$runner" steps a b c > /dev/null && { echo "FAIL failing step: runner returned 0"; failures=$((failures + 1)); }
                                              expect "b fails" "a b"
"$runner" steps a b c > /dev/null;            expect "after the failure" "b c"
touch untracked
"$runner" steps a b c > /dev/null;            expect "uncommitted file" "a b c"
"$runner" steps a b c > /dev/null;            expect "still uncommitted" "a b c"
git add untracked && git commit -q -m two
"$runner" steps a b c > /dev/null;            expect "new commit" "a b c"
"$runner" steps a b c > /dev/null;            expect "new commit again" ""
echo record > written
git add written && git commit -q -m three
"$runner" steps a b c > /dev/null;            expect "third commit" "a b c"
echo changed > written
"$runner" steps a b c > /dev/null;            expect "own file not declared" "a b c"
"$runner" steps a b c > /dev/null;            expect "own file not declared again" "a b c"
rm steps/a steps/b steps/c 2>/dev/null
git checkout -q written
"$runner" steps a b c > /dev/null;            expect "third commit again" "a b c"
echo changed > written
"$runner" --own written steps a b c > /dev/null; expect "own file declared" ""
echo other > untracked
"$runner" --own written steps a b c > /dev/null; expect "own file and another change" "a b c"
git checkout -q untracked written
mkdir -p steps/bg
"$runner" steps/bg a bg:d c > /dev/null;      expect "background step" "a c d"
"$runner" steps/bg a bg:d c > /dev/null;      expect "background step again" ""
rm steps/bg/*
FAIL=d "$runner" steps/bg a bg:d c > /dev/null && { echo "FAIL failing background step: runner returned 0"; failures=$((failures + 1)); }
                                              expect "background step fails" "a c d"
"$runner" steps/bg a bg:d c > /dev/null;      expect "after the background failure" "d"
grep -c " exit 0 commit " steps/times.txt > /dev/null || { echo "FAIL no times logged"; failures=$((failures + 1)); }

# Content of the inputs: a and b are early steps, which do not read late.txt;
# no step reads notes
options=(--docs notes --late late.txt --early a --early b)
mkdir -p steps/content
echo one > notes && echo one > late.txt && echo one > input.txt
git add notes late.txt input.txt && git commit -q -m four
"$runner" "${options[@]}" steps/content a b c > /dev/null; expect "content: first run" "a b c"
echo two > notes && git commit -q -am notes
"$runner" "${options[@]}" steps/content a b c > /dev/null; expect "content: a document changed" ""
echo two > late.txt && git commit -q -am late
"$runner" "${options[@]}" steps/content a b c > /dev/null; expect "content: a late file changed" "c"
"$runner" "${options[@]}" steps/content a b c > /dev/null; expect "content: a late file changed, again" ""
echo two > input.txt && git commit -q -am input
"$runner" "${options[@]}" steps/content a b c > /dev/null; expect "content: an input of every step changed" "a b c"
echo three > late.txt && git commit -q -am late2
"$runner" --docs notes --late late.txt --early a steps/content a b c > /dev/null
                                              expect "content: a late file read by b" "b c"
echo 0123456789abcdef0123456789abcdef01234567 > steps/content/a
"$runner" "${options[@]}" steps/content a b c > /dev/null; expect "content: stamp of an unknown commit" "a b c"
echo three > notes
"$runner" "${options[@]}" steps/content a b c > /dev/null; expect "content: uncommitted document" "a b c"
git checkout -q notes
"$runner" --later late.txt steps/content a b c > /dev/null 2>&1 && { echo "FAIL unknown option: runner returned 0"; failures=$((failures + 1)); }
                                              expect "content: unknown option" ""

if [ "$failures" -ne 0 ]; then
  echo "signoff steps: $failures case(s) failed"
  exit 1
fi
echo "signoff steps: all cases passed"
