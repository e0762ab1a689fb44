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

# wires of the nets whose pins changed since the snapshot go, so that
# incremental global routing gives them new guides; returns their names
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
proc eco_detailed_route {stem} {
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
    lappend arguments -verbose 1 -output_drc [file join $::env(REPORTS_DIR) ${stem}_drc.rpt]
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

# The ECO is routed in place, as the 1.0 closure ECO is
# (flow/scripts/eco_route.tcl): incremental global routing records the nets
# that the edits touch, and the detailed router starts from every wire of the
# database. It may move wires of neighbouring nets to clear a marker; the
# nets_rerouted figure of the sign-off counts them. Call eco_start_routing
# before the first edit.
proc eco_start_routing {} {
    if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
        source $::env(FASTROUTE_TCL)
    } else {
        set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
            -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
        set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
            $::env(ROUTING_LAYER_ADJUSTMENT)
    }
    source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
    global_route -start_incremental
}

# With their 1.0 wires in place, the router stopped in its third pass on a
# scan flop's SE or SI pin that had no access point (DRT-1231; five pins,
# every one SE or SI of an SDFH flop, in two attempts of 28 and 32 minutes on
# the slice). The wires of every net on those pins go, so that the router
# reaches the pins afresh; their guides stay.
proc eco_release_scan_pins {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        foreach pin {SE SI} {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
                continue
            }
            dict set nets [[$iterm getNet] getName] [$iterm getNet]
        }
    }
    set released 0
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr released
        }
    }
    puts "eco: $released nets on scan flops' SE and SI pins are routed again"
}

# after the edits: the changed nets lose their wires and get guides, and the
# detailed router must leave no marker and no open net; returns the changed
# nets
proc eco_finish_routing {pins_before stem} {
    set changed [eco_reroute $pins_before]
    eco_release_scan_pins
    global_route -end_incremental -verbose
    set block [ord::get_db_block]
    set unguided 0
    foreach name $changed {
        set net [$block findNet $name]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
            incr unguided
        }
    }
    puts "eco: [llength $changed] nets to route, $unguided of them without guides"
    set violations [eco_detailed_route $stem]
    if {$violations > 0} {
        error "eco: $violations routing markers are left ([file join $::env(REPORTS_DIR) ${stem}_drc.rpt])"
    }
    check_antennas -report_file [file join $::env(REPORTS_DIR) ${stem}_antennas.log]
    if {![design_is_routed]} {
        error "eco: the design has unrouted nets"
    }
    return $changed
}

# A shortest way between two points (database units) that stays HALO off
# every block instance, found breadth-first on a grid of pitch GRID over the
# core: the list of its points, from FROM to TO. The blocks obstruct every
# routing layer that the level routes on, so a wire between two cells runs
# round them, and this way is the one that it can take.
proc eco_way_round_blocks {from to grid halo} {
    global eco_way_blocked
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set x0 [$core xMin]
    set y0 [$core yMin]
    set nx [expr {([$core xMax] - $x0) / $grid + 1}]
    set ny [expr {([$core yMax] - $y0) / $grid + 1}]
    if {![info exists eco_way_blocked]} {
        array set eco_way_blocked {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            set box [$inst getBBox]
            set i0 [expr {max(0, int(ceil(double([$box xMin] - $halo - $x0) / $grid)))}]
            set i1 [expr {min($nx - 1, int(floor(double([$box xMax] + $halo - $x0) / $grid)))}]
            set j0 [expr {max(0, int(ceil(double([$box yMin] - $halo - $y0) / $grid)))}]
            set j1 [expr {min($ny - 1, int(floor(double([$box yMax] + $halo - $y0) / $grid)))}]
            for {set i $i0} {$i <= $i1} {incr i} {
                for {set j $j0} {$j <= $j1} {incr j} {
                    set eco_way_blocked($i,$j) 1
                }
            }
        }
    }
    set cells {}
    foreach point [list $from $to] {
        lassign $point x y
        set i [expr {max(0, min($nx - 1, int(round(($x - $x0) / double($grid)))))}]
        set j [expr {max(0, min($ny - 1, int(round(($y - $y0) / double($grid)))))}]
        lappend cells "$i,$j"
    }
    lassign $cells start goal
    array set parent [list $start ""]
    set queue [list $start]
    set head 0
    set found 0
    while {$head < [llength $queue]} {
        set cell [lindex $queue $head]
        incr head
        if {$cell eq $goal} {
            set found 1
            break
        }
        lassign [split $cell ,] i j
        foreach {di dj} {1 0 -1 0 0 1 0 -1} {
            set ni [expr {$i + $di}]
            set nj [expr {$j + $dj}]
            if {$ni < 0 || $nj < 0 || $ni >= $nx || $nj >= $ny} {
                continue
            }
            set next "$ni,$nj"
            if {[info exists parent($next)] || ([info exists eco_way_blocked($next)] && $next ne $goal)} {
                continue
            }
            set parent($next) $cell
            lappend queue $next
        }
    }
    if {!$found} {
        error "eco: no way round the blocks from $from to $to"
    }
    set way {}
    for {set cell $goal} {$cell ne ""} {set cell $parent($cell)} {
        lassign [split $cell ,] i j
        set way [linsert $way 0 [list [expr {$x0 + $i * $grid}] [expr {$y0 + $j * $grid}]]]
    }
    return $way
}
