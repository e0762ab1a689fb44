#!/bin/sh
# flow/handoff/timing_excerpt.py must read a whole sign-off run and stop on a
# broken one: the run as it is, then a copy of its timing reports with the
# slack lines taken out of one report, then with one report missing.
# usage: tests/handoff/timing_excerpt_bad_input.sh [RUN_DIR]
set -eu
run=${1:-build/signoff/tournus_slice}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 flow/handoff/timing_excerpt.py "$run" --level test > "$work/good.rst"
grep -q 'slack, ps' "$work/good.rst"

mkdir -p "$work/run"
cp -r "$run/timing" "$work/run/timing"
grep -v 'slack (' "$run/timing/func/FF/hold.rpt" > "$work/run/timing/func/FF/hold.rpt"
if python3 flow/handoff/timing_excerpt.py "$work/run" --level test > /dev/null 2> "$work/no_slack.err"; then
    echo "timing_excerpt test: FAIL, a report without slack was accepted"
    exit 1
fi
grep -q "holds no path with a slack" "$work/no_slack.err"

cp "$run/timing/func/FF/hold.rpt" "$work/run/timing/func/FF/hold.rpt"
rm "$work/run/timing/shift/TT/setup.rpt"
if python3 flow/handoff/timing_excerpt.py "$work/run" --level test > /dev/null 2> "$work/missing.err"; then
    echo "timing_excerpt test: FAIL, a missing report was accepted"
    exit 1
fi
grep -q "is missing" "$work/missing.err"
echo "timing_excerpt test: pass ($(head -1 "$work/no_slack.err"); $(head -1 "$work/missing.err"))"
