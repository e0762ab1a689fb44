# read after constraints/tournus.sdc
if {[info exists ::env(SIGNOFF_MODE)]} {
    set reset_mode $::env(SIGNOFF_MODE)
} else {
    set reset_mode flow
}

# reset of the handshake outputs
# rst_n reaches the root-port readies and verdict valids and the completion
# readies through logic from its pin as well as through its synchronizer. Its
# fall may come at any point of a cycle and relates to no edge of clk, so the
# path is bounded to 0.5 ns from pin to port and has no hold check. The
# timer starts it at the input budget (0.4 ns after the mean clock arrival)
# and ends it at the port's output budget without a clock arrival, so the
# bound adds those three. In shift and capture modes it keeps the port
# budgets of its mode.
# Sign-off and the ECO's stages load one corner a session. The flow's final
# report loads several (CORNERS), and the bound then takes the slow corner's
# arrival, since it is a setup check.
if {$reset_mode in {flow func}} {
    if {[catch {mean_clock_arrival clk} arrival]} {
        if {![info exists ::env(CORNERS)] || [llength $::env(CORNERS)] < 2 || "slow" ni $::env(CORNERS)} {
            error $arrival
        }
        set arrival [mean_clock_arrival clk slow]
    }
    set reset_bound [expr {$arrival + 400 + 500}]
    set root_outputs [get_ports {rp*_req_ready rp*_vdt_valid}]
    set fabric_outputs [get_ports fab*_cpl_ready]
    set_max_delay -ignore_clock_latency [expr {$reset_bound + 450}] -from [get_ports rst_n] -to $root_outputs
    set_max_delay -ignore_clock_latency [expr {$reset_bound + 550}] -from [get_ports rst_n] -to $fabric_outputs
    set_false_path -hold -from [get_ports rst_n] -to [concat $root_outputs $fabric_outputs]
}

# The synchronized half of the port enable changes only while rst_n or every
# output that it gates is 0 (the assertion in tournus_reset holds it to that
# in every bench run), so no port changes with it.
set port_enable_register [get_cells u_reset.u_core_sync.sync_out*]
if {[llength $port_enable_register] != 1} {
    error "tournus_eco.sdc: [llength $port_enable_register] cells match the port enable's register, 1 expected"
}
set_false_path -from $port_enable_register -to [get_ports {rp*_req_ready rp*_vdt_valid fab*_cpl_ready}]
