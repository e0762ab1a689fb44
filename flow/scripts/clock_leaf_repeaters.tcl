# Clock leaves that reach far sinks get a repeater halfway to them.
#
# In slice-09 the tree of the gated skid clock (u_intake.skid_clk) had
# level-3 buffers that drove their own flops within 25 um and two or three
# more 73 to 96 um away, where sign-off read 59 to 71 ps of clock slew at TT
# against its 60 ps; sinks up to 60 um from their driver stayed at 55 ps or
# less. The tree builder's repair keeps to the SDC's 200 ps data limit and
# does not see this.
#
# clock_leaf_repeaters moves every register, gate or macro clock pin that
# lies more than REACH um (Manhattan) from the buffer that drives it onto a
# new buffer of MASTER, placed halfway between that driver and the centroid
# of the moved pins, one buffer for each group of such pins that lie within
# REACH / 2 of the group's first pin. Tree buffers are left where they are. The caller legalizes
# the new buffers and repairs timing after them. It returns the number of
# buffers added.
proc clock_leaf_repeaters {reach buffer_master} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    if {$master eq "NULL"} {
        error "clock_leaf_repeaters: no master $buffer_master"
    }
    set limit [ord::microns_to_dbu $reach]
    set added 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [$driver getAvgXY] ok driver_x driver_y
        set groups {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            lassign [$iterm getAvgXY] ok x y
            if {abs($x - $driver_x) + abs($y - $driver_y) <= $limit} {
                continue
            }
            # the pin joins the first group whose first pin lies within REACH / 2
            set joined 0
            for {set index 0} {$index < [llength $groups]} {incr index} {
                lassign [[lindex $groups $index 0] getAvgXY] ok first_x first_y
                if {abs($x - $first_x) + abs($y - $first_y) <= $limit / 2} {
                    lset groups $index end+1 $iterm
                    set joined 1
                    break
                }
            }
            if {!$joined} {
                lappend groups [list $iterm]
            }
        }
        foreach iterms $groups {
            set sum_x 0
            set sum_y 0
            foreach iterm $iterms {
                lassign [$iterm getAvgXY] ok x y
                incr sum_x $x
                incr sum_y $y
            }
            set count [llength $iterms]
            set x [expr {($driver_x + $sum_x / $count) / 2}]
            set y [expr {($driver_y + $sum_y / $count) / 2}]
            set name clock_leaf_repeater_$added
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set leaf [odb::dbNet_create $block ${name}_net]
            $leaf setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $leaf
            set pins {}
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $leaf
                lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
            puts [format "clock_leaf_repeaters: %s on %s at %.1f %.1f um for %d pins: %s" $name [$net getName] \
                [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $count [join $pins " "]]
            incr added
        }
    }
    return $added
}
