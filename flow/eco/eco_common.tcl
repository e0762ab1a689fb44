# procedures that the ECO sessions share

# pins, masters and places of every signal net
proc eco_net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# wires of the nets whose pins changed since the snapshot go, so that global
# routing gives them new guides; returns their names
proc eco_reroute {pins_before} {
    set block [ord::get_db_block]
    set changed {}
    dict for {name terms} [eco_net_pins] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
            lappend changed $name
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    return $changed
}

proc eco_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# leaf nets of the clock tree that drive flip-flops only and reach a clock
# port through buffers alone, each with the centre of its sinks
proc eco_ungated_leaves {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
            continue
        }
        set driver NULL
        set sinks {}
        set other 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks [$iterm getInst]
            } else {
                incr other
            }
        }
        if {$driver eq "NULL" || $other > 0 || ![llength $sinks]} {
            continue
        }
        if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            continue
        }
        set ungated 1
        set current $driver
        while {$current ne "NULL"} {
            set input [[$current findITerm A] getNet]
            if {$input eq "NULL"} {
                set ungated 0
                break
            }
            if {[llength [$input getBTerms]]} {
                break
            }
            set current NULL
            foreach iterm [$input getITerms] {
                if {[$iterm isOutputSignal]} {
                    set current [$iterm getInst]
                }
            }
            if {$current eq "NULL" || ![regexp {^(BUF|HB|INV)} [[$current getMaster] getName]]} {
                set ungated 0
                break
            }
        }
        if {!$ungated} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach sink $sinks {
            lassign [eco_center $sink] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        lappend leaves [list $net [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}] [llength $sinks]]
    }
    return $leaves
}

# detailed routing of the nets without wires; returns the violations left.
# The router can stop on a pin
# without an access point (DRT-1231) on a net that the ECO never touched,
# next to a new cell: that net's wire goes as well and the route runs again.
proc eco_detailed_route {} {
    set block [ord::get_db_block]
    set arguments {}
    append_env_var arguments dbProcessNode -db_process_node 1
    append_env_var arguments OR_SEED -or_seed 1
    append_env_var arguments OR_K -or_k 1
    append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
    append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
    append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
    lappend arguments -verbose 1 -output_drc [file join $::env(REPORTS_DIR) functional_eco_drc.rpt]
    set_thread_count $::env(NUM_CORES)

    set attempt 1
    while 1 {
        set start [clock seconds]
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$arguments} message]
        set route_log [utl::teeStringEnd]
        puts "eco: detailed route, attempt $attempt, [expr {[clock seconds] - $start}] s"
        if {!$failed} {
            break
        }
        set blocked [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
        if {$attempt == 3 || ![llength $blocked]} {
            error $message
        }
        foreach {line pin} $blocked {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "eco: no net on $pin, which has no access point"
            }
            puts "eco: $pin has no access point, [[$iterm getNet] getName] is routed again"
            set wire [[$iterm getNet] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        incr attempt
    }
    return [drt::detailed_route_num_drvs]
}

# nets named in the router's violation report
proc eco_violating_nets {} {
    set report [open [file join $::env(REPORTS_DIR) functional_eco_drc.rpt]]
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
        dict set nets $name 1
    }
    close $report
    return [dict keys $nets]
}
