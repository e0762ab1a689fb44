# ORFS sources this file inside a procedure
global memory_clock_pins slice_clock_pins

set ::clock_tree_built 1
source $::env(TOURNUS_SDC)
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_view.tcl]

# clock nets reached from the clk port through buffers alone, never behind a
# gate: the trunk, the gates' own net and the register tree
proc ungated_clock_nets {} {
    set found {}
    set pending [list [[ord::get_db_block] findNet clk]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $found [$net getName]]} {
            continue
        }
        dict set found [$net getName] $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return [dict values $found]
}

# Feeds a clock pin through a buffer of its own, placed beside it at the
# offset, from the ungated net within reach whose driver arrival plus the
# buffer's delay comes nearest the target at the corner. The delay is first
# guessed, then taken from the placed buffer, and the tap chosen again.
proc hang_clock_pin {pin_name corner target master delay offset reach name} {
    set block [ord::get_db_block]
    set iterm [$block findITerm $pin_name]
    lassign [$iterm getAvgXY] ok x y
    lassign $offset offset_x offset_y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
    $buffer setLocation [expr {$x + [ord::microns_to_dbu $offset_x]}] [expr {$y + [ord::microns_to_dbu $offset_y]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net

    set taps {}
    foreach tap [ungated_clock_nets] {
        set driver [$tap getFirstOutput]
        if {$driver eq "NULL" || [$tap getName] eq $name} {
            continue
        }
        set feeds_block 0
        foreach load [$tap getITerms] {
            if {[[[$load getInst] getMaster] isBlock]} {
                set feeds_block 1
            }
        }
        if {$feeds_block} {
            continue
        }
        lassign [$driver getAvgXY] ok driver_x driver_y
        if {abs($driver_x - $x) + abs($driver_y - $y) > [ord::microns_to_dbu $reach]} {
            continue
        }
        set driver_name [[$driver getInst] getName]/[[$driver getMTerm] getName]
        lappend taps [list $tap [clock_arrival_ps $driver_name $corner]]
    }
    if {![llength $taps]} {
        error "clock_post.tcl: no ungated clock net within $reach um of $pin_name"
    }

    set input [$buffer findITerm A]
    foreach pass {guessed measured} {
        set ranked {}
        foreach tap $taps {
            lassign $tap tap_net tap_arrival
            lappend ranked [list [expr {abs($tap_arrival + $delay - $target)}] $tap_net $tap_arrival]
        }
        lassign [lindex [lsort -real -index 0 $ranked] 0] miss tap_net tap_arrival
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $tap_net
        estimate_parasitics -placement
        set arrival [clock_arrival_ps $pin_name $corner]
        set delay [expr {$arrival - $tap_arrival}]
    }
    puts [format "clock_post: %s on %s at %.1f ps (%s), target %.1f ps" \
        $pin_name [$tap_net getName] $arrival $corner $target]
}

# the builder's tree corrected where its geometry fails (clock_fix.tcl)
source [file join [file dirname [info script]] clock_fix.tcl]
clock_fix_branch_buffers 90
clock_fix_far_registers 50
estimate_parasitics -placement
clock_fix_late_subtrees 25 150

# slices: each pin early by the slice's own insertion as its view gives it
# (midway between the view's least and greatest), so that the slice's
# registers meet the mean register of the top at the slow corner. The four
# pins hang on a small H-tree of their own from the clk port: a buffer beside
# the port, one between each pair of slices and one beside each slice's pin.
set block [ord::get_db_block]

proc add_clock_buffer {name x y input_net} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] ${name}_buffer]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    return $net
}

set port [$block findBTerm clk]
set port_x [[$port getBBox] xMin]
set port_y [expr {[[$port getBBox] yMin] - [ord::microns_to_dbu 8.0]}]
set trunk [add_clock_buffer slice_clock_trunk $port_x $port_y [$port getNet]]
set placed_pins {}
foreach pin_name $slice_clock_pins {
    lassign [[$block findITerm $pin_name] getAvgXY] ok x y
    lappend placed_pins [list $x $y $pin_name]
}
set slice_clock_pins {}
set index 0
foreach {first second} [lsort -integer -index 0 $placed_pins] {
    set branch_x [expr {([lindex $first 0] + [lindex $second 0]) / 2}]
    set branch_y [expr {[lindex $first 1] + [ord::microns_to_dbu 6.0]}]
    set branch [add_clock_buffer slice_clock_branch_$index $branch_x $branch_y $trunk]
    foreach leaf [list $first $second] {
        lassign $leaf x y pin_name
        set leaf_index [llength $slice_clock_pins]
        set net [add_clock_buffer slice_clock_$leaf_index $x [expr {$y + [ord::microns_to_dbu 3.0]}] $branch]
        [$block findITerm $pin_name] connect $net
        lappend slice_clock_pins $pin_name
    }
    incr index
}
estimate_parasitics -placement

# spread of every clk register of both levels at a corner: the slices' from
# their pins and the insertion range of the slice's view, the top's own
proc flat_span_ps {corner slice_pins} {
    lassign [slice_view_latency $corner] view_min view_max
    set lows {}
    set highs {}
    foreach pin_name $slice_pins {
        set arrival [clock_arrival_ps $pin_name $corner]
        lappend lows [expr {$arrival + $view_min}]
        lappend highs [expr {$arrival + $view_max}]
    }
    lassign [register_range_ps $corner] top_min top_max
    lappend lows $top_min
    lappend highs $top_max
    return [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}]
}
proc worst_span_ps {slice_pins} {
    return [tcl::mathfunc::max [flat_span_ps slow $slice_pins] [flat_span_ps fast $slice_pins]]
}

# That H-tree is the shortest path from the port, and still leaves the
# slices' registers later than the top's. The top's whole tree is delayed to
# meet them by a chain of buffers between the port and its root, as long as
# each buffer narrows the spread of both levels' registers at the worse corner.
set trunk_input [[$block findInst slice_clock_trunk_buffer] findITerm A]
set delay_count 0
set span [worst_span_ps $slice_clock_pins]
puts [format "clock_post: no delay buffer, both levels' registers spread %.1f ps (worse corner)" $span]
while {$delay_count < 16} {
    set port_net [$port getNet]
    set loads {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && $iterm ne $trunk_input} {
            lappend loads $iterm
        }
    }
    set net [add_clock_buffer clock_delay_$delay_count \
        [expr {$port_x + [ord::microns_to_dbu [expr {2.0 * ($delay_count + 1)}]]}] $port_y $port_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    estimate_parasitics -placement
    set next_span [worst_span_ps $slice_clock_pins]
    puts [format "clock_post: %d delay buffers, spread %.1f ps" [expr {$delay_count + 1}] $next_span]
    if {$next_span >= $span} {
        # the last buffer widened the spread: take it out again
        set buffer [$block findInst clock_delay_${delay_count}_buffer]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $port_net
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        estimate_parasitics -placement
        break
    }
    set span $next_span
    incr delay_count
}
lassign [register_range_ps slow] top_min top_max
puts [format "clock_post: %d delay buffers ahead of the tree, registers %.1f to %.1f ps, spread of both levels %.1f ps slow, %.1f ps fast" \
    $delay_count $top_min $top_max [flat_span_ps slow $slice_clock_pins] [flat_span_ps fast $slice_clock_pins]]

# The builder balances the divider's gate as a sink of its own and so delays
# the bus registers by the gate and their own tree. The gate's clock pin
# moves to the tap that puts the bus registers on the core registers.
set gate_pin u_clock_divider.u_gate.u_icg/CLK
set below_gate [expr {[register_mean_ps slow axil_clk] - [clock_arrival_ps $gate_pin slow]}]
set target [expr {[register_mean_ps slow] - $below_gate}]

# The bus clock is generated on the gate's output, and the timer stops on a
# generated clock whose source is cut, so the gate stays clocked at every step.
set gate_iterm [$block findITerm $gate_pin]
lassign [$gate_iterm getAvgXY] ok gate_x gate_y
set taps {}
foreach tap [ungated_clock_nets] {
    set driver [$tap getFirstOutput]
    if {$driver eq "NULL" || [string match delaybuf_* [[$driver getInst] getName]]} {
        continue
    }
    lassign [$driver getAvgXY] ok driver_x driver_y
    if {abs($driver_x - $gate_x) + abs($driver_y - $gate_y) > [ord::microns_to_dbu 150]} {
        continue
    }
    lappend taps [list $tap [clock_arrival_ps [[$driver getInst] getName]/[[$driver getMTerm] getName] slow]]
}
if {![llength $taps]} {
    error "clock_post.tcl: no ungated clock net within 150 um of $gate_pin"
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] divider_clock_buffer]
$buffer setLocation $gate_x [expr {$gate_y + [ord::microns_to_dbu 1.0]}]
$buffer setPlacementStatus PLACED
set gate_net [odb::dbNet_create $block divider_clock]
$gate_net setSigType CLOCK
[$buffer findITerm Y] connect $gate_net
set delay 25.0
foreach pass {guessed measured} {
    set ranked {}
    foreach tap $taps {
        lassign $tap tap_net tap_arrival
        lappend ranked [list [expr {abs($tap_arrival + $delay - $target)}] $tap_net $tap_arrival]
    }
    lassign [lindex [lsort -real -index 0 $ranked] 0] miss tap_net tap_arrival
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $tap_net
    if {[$gate_iterm getNet] ne $gate_net} {
        $gate_iterm disconnect
        $gate_iterm connect $gate_net
    }
    estimate_parasitics -placement
    set delay [expr {[clock_arrival_ps $gate_pin slow] - $tap_arrival}]
}
puts [format "clock_post: %s on %s at %.1f ps, target %.1f ps; bus registers at %.1f ps, core registers at %.1f ps (slow)" \
    $gate_pin [$tap_net getName] [clock_arrival_ps $gate_pin slow] $target \
    [register_mean_ps slow axil_clk] [register_mean_ps slow]]

# the builder's delay buffers ahead of the gate now drive nothing
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match delaybuf_* [$inst getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [llength [$output getITerms]] == 1} {
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            set removed 1
        }
    }
}

# memories: the clock pin 30 ps ahead of the mean register at the fast
# corner, which covers most of the 50 ps hold of the memory inputs
set memory_lead 30.0
set target [expr {[register_mean_ps fast] - $memory_lead}]
set index 0
foreach pin_name $memory_clock_pins {
    # the pins face the column's channel, so the buffer stands 3 um into it
    set iterm [[ord::get_db_block] findITerm $pin_name]
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] ok x y
    set side [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 3.0 : -3.0}]
    hang_clock_pin $pin_name fast $target BUFx4f_ASAP7_75t_SL 27.0 [list $side -1.0] 60 memory_clock_$index
    incr index
}


# Hold repair may use the HB delay cells, which the platform's *xp* pattern
# bars; scan hops and the memory inputs need them.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

source [file join [file dirname [info script]] ../scripts/post_cts.tcl]
source [file join [file dirname [info script]] supply_connect.tcl]
source [file join [file dirname [info script]] figures.tcl]
