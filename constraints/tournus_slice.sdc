# SIGNOFF_MODE selects func, shift or capture. The flow reads this file without
# it and gets the functional clock with scan_en left free, so that shift paths
# are repaired for hold too.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {flow func shift capture}} {
    error "tournus_slice.sdc: unknown mode $mode"
}

# clock
if {$mode eq "shift"} {
    set period 10000
} else {
    set period 1000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan enable is 1 only while the tester shifts
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
} elseif {$mode in {func capture}} {
    set_case_analysis 0 [get_ports scan_en]
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM macro has a typical view only, so it gets twice the usual margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# electrical
set_load 4 [all_outputs]
set_max_transition 200 [current_design]
set_max_fanout 32 [current_design]
# Timing views are written without drivers: write_timing_model counts an
# input's driving cell into each of its arcs, which the top then adds again
# with its own driver (10 ps of hold on rp_req_sid at FF, slice-08; 25 ps on
# clk). The views get the slew of such a driver instead.
if {[info exists ::env(SDC_VIEWS)] && $::env(SDC_VIEWS)} {
    set_input_transition 20 [all_inputs]
} else {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# root port: the top's 400 ps in and 450 ps out at its own pins, plus about
# 40 ps for its port buffer and the 10 um of buffer band (BUFx2 at SS, 5% derate),
# rounded up to 450 and 500 ps
set rp_inputs [get_ports -filter "direction == input" rp_*]
set rp_outputs [get_ports -filter "direction == output" rp_*]
if {$mode eq "shift"} {
    set_input_delay {*}$outside -max 4000 $rp_inputs
    set_output_delay {*}$outside -max 4000 $rp_outputs
} else {
    set_input_delay {*}$outside -max 450 $rp_inputs
    set_output_delay {*}$outside -max 500 $rp_outputs
}
# The flow repairs hold on the root-port inputs 10 ps beyond its margin: their
# capture registers' leaf wires grow once routed, which took 10 ps of hold
# there (slice-06: -6.3 ps at FF with a margin of 10). Sign-off's modes hold 0.
if {$mode eq "flow"} {
    set_input_delay {*}$outside -min -10 $rp_inputs
} else {
    set_input_delay {*}$outside -min 0 $rp_inputs
}
set_output_delay {*}$outside -min 0 $rp_outputs

# spine: registered at both ends, up to 460 um apart. The top takes 600 ps for
# clock-to-output and the repeated wire (65 ps plus about 75 ps per 100 um at
# SS, 410 ps in all), which leaves the slice 370 ps after uncertainty between
# its pin and its register.
set spine_inputs [get_ports -filter "direction == input" spine_*]
set spine_outputs [get_ports -filter "direction == output" spine_*]
if {$mode eq "shift"} {
    set_input_delay {*}$outside -max 4000 $spine_inputs
    set_output_delay {*}$outside -max 4000 $spine_outputs
} else {
    set_input_delay {*}$outside -max 600 $spine_inputs
    set_output_delay {*}$outside -max 600 $spine_outputs
}
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -min 0 $spine_outputs

# reset and test
set test_inputs [get_ports {rst_n scan_en scan_in}]
set test_outputs [get_ports scan_out]
if {$mode eq "capture"} {
    set test_delay [expr {0.2 * $period}]
} else {
    set test_delay [expr {0.4 * $period}]
}
set_input_delay {*}$outside -max $test_delay $test_inputs
set_output_delay {*}$outside -max $test_delay $test_outputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -min 0 $test_outputs
