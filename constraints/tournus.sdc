# SIGNOFF_MODE selects func, shift or capture. The flow reads this file without
# it and gets the functional clocks with scan_en left free, so that shift paths
# are repaired for hold too.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {flow func shift capture}} {
    error "tournus.sdc: unknown mode $mode"
}

# core clock
if {$mode eq "shift"} {
    set period 10000
} else {
    set period 1000
}
create_clock -name clk -period $period [get_ports clk]

# register-bus clock, made by the divider's clock gate
set divider_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *clock_divider*]
if {[llength $divider_gate] != 1} {
    error "tournus.sdc: [llength $divider_gate] clock gates match the divider, 1 expected"
}
set divider_output [get_pins -of_objects $divider_gate -filter "direction == output"]
if {$mode eq "shift"} {
    # the gate's test enable passes every edge of clk while shifting
    create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 1 $divider_output
} else {
    # every second edge of clk, high for 0.5 ns
    create_generated_clock -name axil_clk -source [get_ports clk] -edges {1 2 5} $divider_output
}
create_generated_clock -name axil_clk_out -source $divider_output -master_clock axil_clk \
    -divide_by 1 [get_ports s_axil_aclk]

# The flow's own stages load both corners in one session, where a generated
# clock keeps the slow corner's latency up to its source at the fast corner
# too, so hold into the bus clocks reads up to 400 ps short there and its
# repair costs setup. Those sessions leave that hold alone. The bus hold stage
# (flow/scripts/corner_hold.tcl) loads one corner a session and sets
# TOURNUS_CORNER_SESSION, which drops the exception, so it repairs those paths
# at FF and at SS; sign-off times them one corner at a time in every mode.
if {$mode eq "flow" && !([info exists ::env(TOURNUS_CORNER_SESSION)] && $::env(TOURNUS_CORNER_SESSION))} {
    set_false_path -hold -to [get_clocks {axil_clk axil_clk_out}]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# The slice's timing view carries no on-chip variation: write_timing_model
# ignores set_timing_derate, so each setup and hold arc at a slice input
# lacks 5% of the slice's capture latency and of its path from the pin
# (about 170 and 50 ps at FF on the root-port inputs, 11 ps; slice-08). The
# slice's clock pins get 15 ps more uncertainty for that. Its clock-to-output
# arcs are cell delays, which the derates above do reach. Flat timing
# (make measure) reads the slices' netlists and is not given this.
if {[llength [get_lib_cells -quiet */tournus_slice]] > 0} {
    set slice_view_clock_pins [get_pins -quiet u_slice*/clk]
    if {[llength $slice_view_clock_pins] != 4} {
        error "tournus.sdc: [llength $slice_view_clock_pins] slice clock pins, 4 expected"
    }
    set_clock_uncertainty -setup [expr {30 + 15}] $slice_view_clock_pins
    set_clock_uncertainty -hold [expr {8 + 15}] $slice_view_clock_pins
}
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
# the SRAM macros have a typical view only, so they get twice the usual margin
set macros [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.90 $macros
set_timing_derate -cell_delay -late 1.10 $macros

# electrical
set_load 4 [all_outputs]
set_load 4 [get_ports -filter "direction == output" rp*]
set_load 8 [get_ports -filter "direction == output" fab*]
set_load 6 [get_ports -filter "direction == output" s_axil_*]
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

# budget of a port group: the figure in func, else a share of its clock's period.
# The flow sources this file inside a procedure, so the mode is passed in.
proc port_budget {mode figure share clock_period} {
    if {$mode in {flow func}} {
        return $figure
    }
    return [expr {$share * $clock_period}]
}
set share [expr {$mode eq "capture" ? 0.2 : 0.4}]

# root ports
set inputs [get_ports -filter "direction == input" rp*]
set outputs [get_ports -filter "direction == output" rp*]
set_input_delay {*}$outside -max [port_budget $mode 400 $share $period] $inputs
set_output_delay {*}$outside -max [port_budget $mode 450 $share $period] $outputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -min 0 $outputs

# fabric completions
set inputs [get_ports -filter "direction == input" fab*]
set outputs [get_ports -filter "direction == output" fab*]
set_input_delay {*}$outside -max [port_budget $mode 550 $share $period] $inputs
set_output_delay {*}$outside -max [port_budget $mode 550 $share $period] $outputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -min 0 $outputs

# register bus, against the forwarded clock at its pin
set bus_period [expr {$mode eq "shift" ? $period : 2 * $period}]
set bus_clock [at_mean_arrival axil_clk_out]
# The bus master drives axil_rst_n from s_axil_aclk, so it is a bus input.
# Its release is synchronized on axil_clk (u_reset.u_axil_sync).
set inputs [get_ports -filter "direction == input" {s_axil_* axil_rst_n}]
set outputs [get_ports -filter "direction == output" {s_axil_aresetn s_axil_*ready s_axil_b* s_axil_r*}]
set_input_delay {*}$bus_clock -max [port_budget $mode 900 $share $bus_period] $inputs
set_output_delay {*}$bus_clock -max [port_budget $mode 900 $share $bus_period] $outputs
set_input_delay {*}$bus_clock -min 0 $inputs
set_output_delay {*}$bus_clock -min 0 $outputs

# The core-domain flag u_reset.register_block_ready gates s_axil_aresetn and the
# bus readies and valids. It changes only at a clk edge that is followed by no
# axil_clk edge one cycle later (tournus_reset asserts this), so its paths to
# those ports have two core cycles.
if {$mode ne "shift"} {
    set bus_flag [get_cells u_reset.register_block_ready*]
    if {[llength $bus_flag] != 1} {
        error "tournus.sdc: [llength $bus_flag] cells match the bus flag, 1 expected"
    }
    set gated_outputs [get_ports {s_axil_aresetn s_axil_awready s_axil_wready s_axil_arready s_axil_bvalid s_axil_rvalid}]
    # two core cycles for setup, with hold at the launching edge
    set_multicycle_path 2 -setup -start -from $bus_flag -to $gated_outputs
    # hold kept at the edge before the setup capture
    set_multicycle_path 1 -hold -start -from $bus_flag -to $gated_outputs
}

# resets and test
set inputs [get_ports {rst_n scan_en scan_in*}]
set outputs [get_ports scan_out*]
set_input_delay {*}$outside -max [port_budget $mode [expr {0.4 * $period}] $share $period] $inputs
set_output_delay {*}$outside -max [port_budget $mode [expr {0.4 * $period}] $share $period] $outputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -min 0 $outputs

# The flow times scan_en at the core period, where it has to reach every
# scan flop of the slices, although it changes only ahead of a shift-speed
# edge (shift mode judges it so). It leaves the flow no budget outside.
if {$mode eq "flow"} {
    set_input_delay {*}$outside -max 0 [get_ports scan_en]
}
