# The builder places its branch buffers on a regular tree over a register
# band that is dense in the west, so some leaves hang far from their branch
# and the east spine ports come late (runs/top-08-clock.rst). These repairs
# run after the tree, ahead of the slices, the bus gate and the memories.

proc clock_fix_is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# a register's clock pin, clock gates left out (the bus gate is hung by
# clock_post.tcl, the command queue's gates stay where the builder put them)
proc clock_fix_is_register_pin {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]}]
}

proc clock_fix_distance {a b} {
    lassign [$a getAvgXY] ok ax ay
    lassign [$b getAvgXY] ok bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# register clock pins below a buffer, through buffers only
proc clock_fix_subtree_registers {inst} {
    set found {}
    set pending [list $inst]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set output [$current getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[clock_fix_is_buffer [$iterm getInst]]} {
                lappend pending [$iterm getInst]
            } elseif {[clock_fix_is_register_pin $iterm]} {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc clock_fix_pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# mean and least clock arrival in ps of register pins at the slow corner
proc clock_fix_arrivals {iterms} {
    set values {}
    foreach iterm $iterms {
        lappend values [clock_arrival_ps [clock_fix_pin_name $iterm] slow]
    }
    return [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values]]
}

# 2. A register clock pin more than REACH um from its leaf driver moves to
# the leaf net whose driver is nearest to it.
proc clock_fix_far_registers {reach} {
    set limit [ord::microns_to_dbu $reach]
    set leaves {}
    foreach net [ungated_clock_nets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [clock_fix_is_register_pin $iterm]} {
                lappend leaves $net
                break
            }
        }
    }
    set moved 0
    foreach net $leaves {
        set driver [$net getFirstOutput]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![clock_fix_is_register_pin $iterm]} {
                continue
            }
            set distance [clock_fix_distance $iterm $driver]
            if {$distance <= $limit} {
                continue
            }
            set best $net
            set best_distance $distance
            foreach other $leaves {
                set other_distance [clock_fix_distance $iterm [$other getFirstOutput]]
                if {$other_distance < $best_distance} {
                    set best $other
                    set best_distance $other_distance
                }
            }
            if {$best ne $net} {
                $iterm disconnect
                $iterm connect $best
                puts [format "clock_fix: %s from %s (%.1f um) to %s (%.1f um)" [clock_fix_pin_name $iterm] \
                    [$net getName] [ord::dbu_to_microns $distance] [$best getName] [ord::dbu_to_microns $best_distance]]
                incr moved
            }
        }
    }
    return $moved
}

# 1. A buffer that drives buffers, the farthest more than REACH um away,
# moves halfway towards the centroid of those buffers, which shares the wire
# between its input and its output net. Registers that it drives directly
# and end up far from it are moved by clock_fix_far_registers after it.
proc clock_fix_branch_buffers {reach} {
    set limit [ord::microns_to_dbu $reach]
    set moved 0
    foreach net [ungated_clock_nets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![clock_fix_is_buffer [$driver getInst]]} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [clock_fix_is_buffer [$iterm getInst]]} {
                lappend loads $iterm
            }
        }
        if {![llength $loads]} {
            continue
        }
        set farthest 0
        set sum_x 0
        set sum_y 0
        foreach iterm $loads {
            set farthest [expr {max($farthest, [clock_fix_distance $iterm $driver])}]
            lassign [$iterm getAvgXY] ok x y
            incr sum_x $x
            incr sum_y $y
        }
        if {$farthest <= $limit} {
            continue
        }
        set inst [$driver getInst]
        lassign [$inst getLocation] old_x old_y
        set count [llength $loads]
        lassign [$driver getAvgXY] ok pin_x pin_y
        set new_x [expr {$old_x + ($sum_x / $count - $pin_x) / 2}]
        set new_y [expr {$old_y + ($sum_y / $count - $pin_y) / 2}]
        $inst setLocation $new_x $new_y
        $inst setPlacementStatus PLACED
        set after 0
        foreach iterm $loads {
            set after [expr {max($after, [clock_fix_distance $iterm $driver])}]
        }
        puts [format "clock_fix: %s from %.1f %.1f to %.1f %.1f um, farthest of its %d loads %.1f um, was %.1f um" \
            [$inst getName] [ord::dbu_to_microns $old_x] [ord::dbu_to_microns $old_y] \
            [ord::dbu_to_microns $new_x] [ord::dbu_to_microns $new_y] $count \
            [ord::dbu_to_microns $after] [ord::dbu_to_microns $farthest]]
        incr moved
    }
    return $moved
}

# 3. A buffer of the tree whose registers come LATE ps or more after the
# mean register of the top at the slow corner on average, and none of them
# before it, takes its input from the branch net within REACH um that brings
# their mean nearest that mean. Only
# nets that drive buffers alone are taps, never the port's net nor a net of
# the buffer's own subtree. The buffers are visited from the root down, and
# the subtree of a moved buffer is not visited again.
proc clock_fix_late_subtrees {late reach} {
    set block [ord::get_db_block]
    set limit [ord::microns_to_dbu $reach]
    set port_net [[$block findBTerm clk] getNet]
    set target [register_mean_ps slow]
    puts [format "clock_fix: mean register of the top at %.1f ps (slow)" $target]

    set taps {}
    foreach net [ungated_clock_nets] {
        if {$net eq $port_net || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set buffers_only 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![clock_fix_is_buffer [$iterm getInst]]} {
                set buffers_only 0
            }
        }
        if {$buffers_only} {
            lappend taps $net
        }
    }

    set moved 0
    set pending {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && [clock_fix_is_buffer [$iterm getInst]]} {
            lappend pending [$iterm getInst]
        }
    }
    while {[llength $pending]} {
        set inst [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set registers [clock_fix_subtree_registers $inst]
        if {![llength $registers]} {
            continue
        }
        lassign [clock_fix_arrivals $registers] mean least
        set children {}
        set output [$inst getFirstOutput]
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal] && [clock_fix_is_buffer [$iterm getInst]]} {
                lappend children [$iterm getInst]
            }
        }
        if {$mean - $target < $late || $least < $target} {
            set pending [concat $pending $children]
            continue
        }
        # nets of its own subtree are no taps
        set own {}
        set walk [list $inst]
        while {[llength $walk]} {
            set current [lindex $walk 0]
            set walk [lrange $walk 1 end]
            set current_output [$current getFirstOutput]
            if {$current_output eq "NULL" || [$current_output getNet] eq "NULL"} {
                continue
            }
            dict set own [[$current_output getNet] getName] 1
            foreach iterm [[$current_output getNet] getITerms] {
                if {[$iterm isInputSignal] && [clock_fix_is_buffer [$iterm getInst]]} {
                    lappend walk [$iterm getInst]
                }
            }
        }
        set input [$inst findITerm A]
        set original [$input getNet]
        set best $original
        set best_miss [expr {abs($mean - $target)}]
        set best_mean $mean
        foreach tap $taps {
            if {$tap eq $original || [dict exists $own [$tap getName]]} {
                continue
            }
            if {[clock_fix_distance $input [$tap getFirstOutput]] > $limit} {
                continue
            }
            $input disconnect
            $input connect $tap
            estimate_parasitics -placement
            set tap_mean [lindex [clock_fix_arrivals $registers] 0]
            if {abs($tap_mean - $target) < $best_miss} {
                set best $tap
                set best_miss [expr {abs($tap_mean - $target)}]
                set best_mean $tap_mean
            }
        }
        $input disconnect
        $input connect $best
        estimate_parasitics -placement
        if {$best eq $original} {
            puts [format "clock_fix: %s keeps %s, its %d registers at %.1f ps (least %.1f)" \
                [$inst getName] [$original getName] [llength $registers] $mean $least]
            set pending [concat $pending $children]
            continue
        }
        puts [format "clock_fix: %s from %s to %s, its %d registers from %.1f to %.1f ps" \
            [$inst getName] [$original getName] [$best getName] [llength $registers] $mean $best_mean]
        incr moved
    }
    return $moved
}
