# ORFS sources this file inside a procedure
global bank_clock_pins

set ::clock_tree_built 1
source $::env(TOURNUS_SDC)
estimate_parasitics -placement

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

# the worst slack query brings arrivals up to date after an edit
proc fast_arrival {pin_name} {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    return [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk fast] * 1e12}]
}

# clock pins far from their leaf's driver (the gated skid tree reached 96 um
# in slice-09) get a repeater halfway to them
source [file join [file dirname [info script]] ../scripts/clock_leaf_repeaters.tcl]
clock_leaf_repeaters 65 BUFx12_ASAP7_75t_SL
estimate_parasitics -placement

# banks: a buffer beside each clock pin, fed from the ungated net whose
# arrival puts the pin 30 ps ahead of the mean register at the fast corner.
# The lead covers most of the 50 ps hold of the bank inputs, and costs the
# write and address paths 30 to 45 ps of their 240 ps of setup slack.
set bank_lead 30.0
set bank_buffer BUFx4f_ASAP7_75t_SL
set bank_buffer_delay 27.0
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set fast {}
dict for {pin corners} [dict get $latencies clk] {
    lappend fast [dict get $corners fast]
}
set target [expr {[tcl::mathop::+ {*}$fast] / [llength $fast] * 1e12 - $bank_lead}]
set taps [ungated_clock_nets]
set index 0
foreach pin_name $bank_clock_pins {
    set iterm [[ord::get_db_block] findITerm $pin_name]
    lassign [$iterm getAvgXY] ok x y
    set ranked {}
    foreach net $taps {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [$driver getAvgXY] ok driver_x driver_y
        if {abs($driver_x - $x) + abs($driver_y - $y) > [ord::microns_to_dbu 60]} {
            continue
        }
        set arrival [fast_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        set predicted [expr {$arrival + $bank_buffer_delay}]
        lappend ranked [list [expr {abs($predicted - $target)}] $net]
    }
    if {![llength $ranked]} {
        error "clock_post.tcl: no ungated clock net within 60 um of $pin_name"
    }
    set net [lindex [lsort -real -index 0 $ranked] 0 1]
    # the pins face the channel, so the buffer stands 3 um into it
    set inst [$iterm getInst]
    set side [expr {[$inst getOrient] eq "MY" ? 3.0 : -3.0}]
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $bank_buffer] bank_clock_buffer_$index]
    $buffer setLocation [expr {$x + [ord::microns_to_dbu $side]}] [expr {$y - [ord::microns_to_dbu 1.0]}]
    $buffer setPlacementStatus PLACED
    set bank_net [odb::dbNet_create $block bank_clock_$index]
    $bank_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $bank_net
    $iterm connect $bank_net
    incr index
}
estimate_parasitics -placement
foreach pin_name $bank_clock_pins {
    puts [format "clock_post: %s at %.1f ps (fast), target %.1f ps" $pin_name [fast_arrival $pin_name] $target]
}

# Hold repair may use the HB delay cells, which the platform's *xp* pattern
# bars. With buffers alone it took 4,171 cells for 2,504 endpoints: scan hops,
# whose QN to SI path has about 4 ps before the 10 ps margin, and root-port
# and spine inputs held to 0 ps at the pin.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

source [file join [file dirname [info script]] ../scripts/post_cts.tcl]
source [file join [file dirname [info script]] ../scripts/supply_connect.tcl]
source [file join [file dirname [info script]] figures.tcl]
