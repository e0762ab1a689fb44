#!/bin/sh
# flow/handoff/pin_map.py must read a good abstract and stop on a broken one:
# the kit's fakeram7_256x32 abstract as it is, then with its signal pins moved
# 5 um off the west edge.
# usage: tests/handoff/pin_map_bad_input.sh [LEF MACRO]
set -eu
lef=${1:-$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef}
macro=${2:-fakeram7_256x32}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 flow/handoff/pin_map.py "$lef" --design "$macro" > "$work/good.rst"
grep -q '^   \* - west' "$work/good.rst"

sed 's/RECT 0\.000 /RECT 5.000 /' "$lef" > "$work/off_edge.lef"
cmp -s "$lef" "$work/off_edge.lef" && { echo "pin_map test: the edit changed nothing"; exit 1; }
if python3 flow/handoff/pin_map.py "$work/off_edge.lef" --design "$macro" > "$work/bad.rst" 2> "$work/bad.err"; then
    echo "pin_map test: FAIL, pins off the edge were accepted"
    exit 1
fi
grep -q "lies on 0 edges" "$work/bad.err"
echo "pin_map test: pass ($(cat "$work/bad.err" | head -1))"
