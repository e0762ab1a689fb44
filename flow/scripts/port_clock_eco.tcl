# port registers whose clock comes far from the mean of the port registers
# move to a nearby leaf net of the tree whose clock is nearer that mean
# (runs/top-08-clock.rst). Arrivals are the extracted ones of the session's
# corner; the moved pins' nets are routed again by the ECO.
source [file join [file dirname [info script]] ../top/clock_view.tcl]

proc port_clock_registers {} {
    set skipped {clk scan_en test_mode}
    set inputs {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name ni $skipped && ![string match scan_in* $name]} {
            lappend inputs $port
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![string match scan_out* [get_full_name $port]]} {
            lappend outputs $port
        }
    }
    set registers {}
    foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint] {
        set pin [get_property $end endpoint]
        if {[get_property $pin lib_pin_name] eq "D"} {
            dict set registers [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint] {
        set pin [get_property $end startpoint]
        if {[get_property $pin is_port]} {
            continue
        }
        dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
    return [dict keys $registers]
}

# arrival of the rising clk edge at a pin in ps, or "" if clk does not reach it
proc port_clock_arrival {pin_name corner} {
    if {[catch {clock_arrival_ps $pin_name $corner} arrival]} {
        return ""
    }
    return $arrival
}

proc port_clock_eco {corner margin reach} {
    set block [ord::get_db_block]
    set arrivals {}
    foreach name [port_clock_registers] {
        set arrival [port_clock_arrival $name/CLK $corner]
        if {$arrival ne ""} {
            dict set arrivals $name $arrival
        }
    }
    if {[dict size $arrivals] == 0} {
        error "port_clock_eco: no port register on clk"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    puts [format "port_clock_eco: %d port registers, mean clock arrival %.1f ps (%s)" [dict size $arrivals] $mean $corner]

    # leaf nets: reached from the clk port through buffers alone, never
    # behind a clock gate, driving registers and no macro
    set leaves {}
    set tree {}
    set pending [list [[$block findBTerm clk] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $tree [$net getName]]} {
            continue
        }
        dict set tree [$net getName] 1
        set feeds_macro 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                set feeds_macro 1
            } elseif {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
        set driver [$net getFirstOutput]
        if {$feeds_macro || $driver eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
                set arrival [port_clock_arrival [[$driver getInst] getName]/Y $corner]
                if {$arrival ne ""} {
                    lappend leaves [list $net $arrival]
                }
                break
            }
        }
    }

    set limit [ord::microns_to_dbu $reach]
    set moved 0
    set sources {}
    dict for {name arrival} $arrivals {
        if {abs($arrival - $mean) <= $margin} {
            continue
        }
        set iterm [[sta::sta_to_db_inst [get_cells $name]] findITerm CLK]
        set net [$iterm getNet]
        if {![dict exists $tree [$net getName]]} {
            puts [format "port_clock_eco: %s at %+.1f ps is behind a clock gate and stays" $name [expr {$arrival - $mean}]]
            continue
        }
        set driver [$net getFirstOutput]
        # the pin keeps its wire delay below the leaf driver
        set below [expr {$arrival - [port_clock_arrival [[$driver getInst] getName]/Y $corner]}]
        lassign [$iterm getAvgXY] ok x y
        set best $net
        set best_miss [expr {abs($arrival - $mean)}]
        set best_offset 0.0
        foreach leaf $leaves {
            lassign $leaf leaf_net leaf_arrival
            lassign [[$leaf_net getFirstOutput] getAvgXY] ok leaf_x leaf_y
            if {abs($leaf_x - $x) + abs($leaf_y - $y) > $limit} {
                continue
            }
            set miss [expr {abs($leaf_arrival + $below - $mean)}]
            if {$miss < $best_miss - 5.0} {
                set best $leaf_net
                set best_miss $miss
                set best_offset [expr {$leaf_arrival + $below - $mean}]
            }
        }
        if {$best eq $net} {
            puts [format "port_clock_eco: %s at %+.1f ps, no leaf within %.0f um is nearer the mean" \
                $name [expr {$arrival - $mean}] $reach]
            continue
        }
        $iterm disconnect
        $iterm connect $best
        lappend sources $net
        puts [format "port_clock_eco: %s at %+.1f ps from %s to %s, about %+.1f ps" $name [expr {$arrival - $mean}] \
            [$net getName] [$best getName] $best_offset]
        incr moved
    }

    # a leaf left without loads goes, with its buffer: the router stops on a
    # net that has a driver alone (DRT-0222)
    foreach net [lsort -unique $sources] {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            set buffer [[$net getFirstOutput] getInst]
            puts "port_clock_eco: [$buffer getName] drives nothing now and is removed"
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
        }
    }
    return $moved
}
