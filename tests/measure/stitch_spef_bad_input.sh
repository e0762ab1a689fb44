#!/bin/sh
# usage: tests/measure/stitch_spef_bad_input.sh [TOP_SPEF SLICE_SPEF]
set -eu
top=${1:-build/flow_top/results/asap7/tournus/base/6_final.spef}
slice=${2:-build/flow_slice/results/asap7/tournus_slice/base/6_final.spef}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# the slice without the D_NET of its first port net
awk -v removed="$work/removed" '
/^\*D_NET / { inside = 1; text = ""; port = "" }
inside {
    text = text $0 "\n"
    if ($1 == "*P" && port == "")
        port = $2
    if ($1 == "*END") {
        inside = 0
        if (port != "" && !done) {
            done = 1
            print port > removed
        } else
            printf "%s", text
    }
    next
}
{ print }' "$slice" > "$work/slice.spef"
port=$(cat "$work/removed")
test -n "$port"

if flow/measure/stitch_spef.py "$top" "$work/slice.spef" "$work/stitched.spef" \
        --copies u_slice0 u_slice1 u_slice2 u_slice3 > "$work/log" 2>&1; then
    echo "stitch_spef_bad_input: passed without the port net of $port"
    exit 1
fi
if ! grep -F ":$port has no port D_NET" "$work/log"; then
    cat "$work/log"
    echo "stitch_spef_bad_input: failed, but not on the missing port net of $port"
    exit 1
fi
echo "stitch_spef_bad_input: failed as it must"
