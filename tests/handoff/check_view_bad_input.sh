#!/bin/sh
# flow/handoff/check_view.py lib must pass a view whose signal pins each carry
# an arc, and stop on one output without its arc and on an untimed pattern
# that matches no pin.
set -eu
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

cat > "$work/good.lib" <<'LIB'
library (block_ss) {
  nom_voltage : 0.63;
  nom_temperature : 100;
  type (data_2) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell (block) {
    pin (VDD) { direction : input; }
    pin (VSS) { direction : input; }
    pin (clk) { direction : input; clock : true; }
    bus (data) {
      bus_type : data_2;
      direction : input;
      timing () { related_pin : "clk"; timing_type : setup_rising; }
      timing () { related_pin : "clk"; timing_type : hold_rising; }
    }
    pin (flag) {
      direction : output;
      timing () { related_pin : "clk"; timing_type : rising_edge; }
    }
    pin (bus_out) { direction : output; }
  }
}
LIB
python3 flow/handoff/check_view.py lib "$work/good.lib" --design block --corner ss --untimed bus_out

sed 's/timing () { related_pin : "clk"; timing_type : rising_edge; }//' "$work/good.lib" > "$work/no_arc.lib"
cmp -s "$work/good.lib" "$work/no_arc.lib" && { echo "check_view test: the edit changed nothing"; exit 1; }
if python3 flow/handoff/check_view.py lib "$work/no_arc.lib" --design block --corner ss --untimed bus_out \
        > "$work/no_arc.out" 2>&1; then
    echo "check_view test: FAIL, an output without an arc was accepted"
    exit 1
fi
grep -q "flag" "$work/no_arc.out"

if python3 flow/handoff/check_view.py lib "$work/good.lib" --design block --corner ss --untimed bus_out \
        --untimed 'axil_*' > "$work/unmatched.out" 2>&1; then
    echo "check_view test: FAIL, an untimed pattern that matches no pin was accepted"
    exit 1
fi
echo "check_view test: pass ($(tail -1 "$work/no_arc.out"))"
