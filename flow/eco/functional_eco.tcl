source $::env(SCRIPTS_DIR)/load.tcl

foreach name {ECO_IN ECO_OUT ECO_CHANGED ECO_NEW_CELLS ECO_PATCH ECO_RECORD} {
    if {![env_var_exists_and_non_empty $name]} {
        error "functional_eco: $name is not set"
    }
}

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set db [ord::get_db]
source [file join [file dirname [info script]] eco_common.tcl]

source $::env(ECO_PATCH)
set record [open $::env(ECO_RECORD) w]

# registers and macros of the layout by their names in the netlist, where
# the database escapes the brackets
set by_key {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC|ICG)} [$master getName]]} {
        dict set by_key [string map {\\[ [ \\] ]} [regsub {\$_[A-Z0-9_]+_$} $name ""]] $inst
    }
}

proc find_inst {key} {
    global by_key
    if {![dict exists $by_key $key]} {
        error "functional_eco: the layout has no register or macro $key"
    }
    return [dict get $by_key $key]
}

# the net that the logic reads behind an input port's buffer
proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "functional_eco: the layout has no connected port $name"
    }
    set net [$port getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match input* [$buffer getName]] && [string match BUF* [[$buffer getMaster] getName]]} {
            return [[$buffer findITerm Y] getNet]
        }
    }
    return $net
}

set ties 0
proc reference_net {reference} {
    global ties
    set block [ord::get_db_block]
    lassign $reference kind first second
    switch $kind {
        net {
            set net [$block findNet $first]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $first]
            }
            return $net
        }
        port {
            return [port_net $first]
        }
        pin {
            set iterm [[find_inst $first] findITerm $second]
            if {$iterm eq "NULL"} {
                error "functional_eco: $first has no pin $second"
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco_net_[regsub -all {[^A-Za-z0-9_]} $first _]_$second"]
                $iterm connect $net
            }
            return $net
        }
        const {
            set cell [expr {$first ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster $cell] eco_tie_$ties]
            set net [odb::dbNet_create $block eco_tie_net_$ties]
            [$tie findITerm [expr {$first ? "H" : "L"}]] connect $net
            incr ties
            return $net
        }
    }
    error "functional_eco: unknown reference $reference"
}

set pins_before [eco_net_pins]
set cells_before [llength [$block getInsts]]
remove_fillers
eco_start_routing

# new registers are the scan twins of the synthesized flops
set new_insts {}
set new_flops {}
foreach flop $eco_flops {
    lassign $flop name key master_name
    regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> size vt
    set master [$db findMaster SDFH${size}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
        error "functional_eco: no scan twin of $master_name"
    }
    set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
    dict set by_key $key $inst
    lappend new_insts $inst
    lappend new_flops $inst
    puts $record "added\t$name\t[$master getName]\tregister"
}
foreach cell $eco_cells {
    lassign $cell name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "functional_eco: no cell $master_name"
    }
    lappend new_insts [odb::dbInst_create $block $master $name]
    puts $record "added\t$name\t$master_name\tlogic"
}
foreach connection $eco_connections {
    lassign $connection name pin reference
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "functional_eco: no new cell $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "functional_eco: $name has no pin $pin"
    }
    set net [reference_net $reference]
    if {[$iterm getNet] ne $net} {
        $iterm connect $net
    }
}

# changed registers take their new D, and the old cone goes where nothing
# reads it any more
set swept {}
foreach point $eco_points {
    lassign $point key pin reference
    set iterm [[find_inst $key] findITerm $pin]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect [reference_net $reference]
    lappend swept [$old_net getName]
    puts $record "rewired\t[[find_inst $key] getName]\t$pin"
}

# a changed output port keeps its port buffer, whose input takes the new cone
set port_buffers {}
foreach port_point $eco_ports {
    lassign $port_point name reference
    set port [$block findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "functional_eco: the layout has no connected port $name"
    }
    set buffer NULL
    foreach iterm [[$port getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "functional_eco: port $name is not driven by a buffer"
    }
    dict set port_buffers $buffer 1
    set iterm [$buffer findITerm A]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect [reference_net $reference]
    lappend swept [$old_net getName]
    puts $record "rewired\t[$buffer getName]\tA"
}
set removed 0
while {[llength $swept]} {
    set net [$block findNet [lindex $swept 0]]
    set swept [lrange $swept 1 end]
    if {$net eq "NULL"} {
        continue
    }
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
        continue
    }
    if {$driver ne "NULL"} {
        set master_name [[$driver getMaster] getName]
        if {[[$driver getMaster] isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC|ICG|TAP|FILL|DECAP)} $master_name]} {
            error "functional_eco: the sweep reached [$driver getName], a $master_name"
        }
        set outputs 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                incr outputs
            }
        }
        if {$outputs > 0} {
            continue
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend swept [[$iterm getNet] getName]
            }
        }
        puts $record "removed\t[$driver getName]\t$master_name\tits output is read by no cell after the patch"
        odb::dbInst_destroy $driver
        incr removed
    }
    odb::dbNet_destroy $net
}
puts "functional_eco: [llength $new_flops] registers and [expr {[llength $new_insts] - [llength $new_flops]}] cells added, $ties ties, $removed cells removed"

# the cells that read a cell's outputs
proc output_loads {inst} {
    set loads {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isOutputSignal]} {
                    lappend loads [$load getInst]
                }
            }
        }
    }
    return $loads
}

# A new cell whose output reaches only changed ports' buffers or other such
# cells, at most four of them, sits at the mean of those loads, so that the
# ports' own paths stay short and the long wires are those of the shared
# inputs.
set pinned {}
set found 1
while {$found} {
    set found 0
    foreach inst $new_insts {
        if {[dict exists $pinned $inst]} {
            continue
        }
        set loads [output_loads $inst]
        set near [expr {[llength $loads] > 0 && [llength $loads] <= 4}]
        foreach load $loads {
            if {![dict exists $port_buffers $load] && ![dict exists $pinned $load]} {
                set near 0
            }
        }
        if {$near} {
            dict set pinned $inst $loads
            set found 1
        }
    }
}

# the net that the logic reads behind an input port, and where it starts:
# at its port buffer, or at the pin where the port drives the net itself
proc port_source {name} {
    set block [ord::get_db_block]
    set net [port_net $name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            return [list $net [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
    }
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    return [list $net [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# A new cell that reads an input port and drives only such cells sits where
# the port's net starts.
set at_source {}
set port_sources {}
foreach connection $eco_connections {
    lassign $connection name pin reference
    if {[lindex $reference 0] ne "port"} {
        continue
    }
    set source [port_source [lindex $reference 1]]
    dict set port_sources [lindex $source 0] $source
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    set loads [output_loads $inst]
    set near [expr {[llength $loads] > 0}]
    foreach load $loads {
        if {![dict exists $pinned $load]} {
            set near 0
        }
    }
    if {$near} {
        dict set at_source $inst $source
    }
}

# So does a new cell with one input that reads a register of the layout and
# drives only pinned cells: it sits at that register.
foreach connection $eco_connections {
    lassign $connection name pin reference
    if {[lindex $reference 0] ne "pin"} {
        continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {[dict exists $at_source $inst] || [dict exists $pinned $inst]} {
        continue
    }
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        }
    }
    set loads [output_loads $inst]
    set near [expr {$inputs == 1 && [llength $loads] > 0}]
    foreach load $loads {
        if {![dict exists $pinned $load]} {
            set near 0
        }
    }
    if {$near} {
        set register_pin [[find_inst [lindex $reference 1]] findITerm [lindex $reference 2]]
        set box [$register_pin getBBox]
        dict set at_source $inst [list [$register_pin getNet] \
            [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
}

# Each pinned cell that reads an input port, directly or through such a
# cell, or reads such a cell at a register, reads it through a buffer of its
# own there, so that each port's path is a wire of its own and not a branch
# of a shared one. A buffer at a port's source is read by its first pinned
# reader and its other readers tap the port's net; any other cell there is
# read through taps alone.
set port_taps 0
set kept {}
foreach inst [dict keys $pinned] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver ne "NULL" && [dict exists $at_source $driver]} {
            if {![string match BUF* [[$driver getMaster] getName]]} {
                set source [list $net {*}[lrange [dict get $at_source $driver] 1 2]]
            } elseif {![dict exists $kept $driver]} {
                dict set kept $driver 1
                continue
            } else {
                set source [dict get $at_source $driver]
            }
        } elseif {[dict exists $port_sources $net]} {
            set source [dict get $port_sources $net]
        } else {
            continue
        }
        set tap [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_R] eco_port_tap_$port_taps]
        set tap_net [odb::dbNet_create $block eco_port_tap_net_$port_taps]
        [$tap findITerm A] connect [lindex $source 0]
        [$tap findITerm Y] connect $tap_net
        $iterm disconnect
        $iterm connect $tap_net
        lappend new_insts $tap
        dict set at_source $tap $source
        puts $record "added\teco_port_tap_$port_taps\tBUFx4f_ASAP7_75t_R\tport tap"
        incr port_taps
    }
}
if {$port_taps > 0} {
    puts "functional_eco: $port_taps port taps added"
}

# first places: each new cell at the mean of the pins that its nets reach,
# the new cells moving and the old ones fixed
set core [$block getCoreArea]
set fixed_x 0.0
set fixed_y 0.0
set fixed_count 0
set nets_of {}
foreach inst $new_insts {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
            lappend nets $net
        }
    }
    dict set nets_of $inst $nets
}
set is_new {}
foreach inst $new_insts {
    dict set is_new $inst 1
}

foreach inst $new_insts {
    foreach net [dict get $nets_of $inst] {
        foreach iterm [$net getITerms] {
            set other [$iterm getInst]
            if {![dict exists $is_new $other] && [$other isPlaced]} {
                set box [$other getBBox]
                set fixed_x [expr {$fixed_x + ([$box xMin] + [$box xMax]) / 2.0}]
                set fixed_y [expr {$fixed_y + ([$box yMin] + [$box yMax]) / 2.0}]
                incr fixed_count
            }
        }
    }
}
if {$fixed_count == 0} {
    error "functional_eco: the new cells reach no placed cell"
}
set place {}
foreach inst $new_insts {
    dict set place $inst [list [expr {$fixed_x / $fixed_count}] [expr {$fixed_y / $fixed_count}]]
}
for {set round 0} {$round < 50} {incr round} {
    set next {}
    foreach inst $new_insts {
        if {[dict exists $at_source $inst]} {
            dict set next $inst [lrange [dict get $at_source $inst] 1 2]
            continue
        }
        if {[dict exists $pinned $inst]} {
            set sum_x 0.0
            set sum_y 0.0
            set loads [dict get $pinned $inst]
            foreach load $loads {
                if {[dict exists $place $load]} {
                    lassign [dict get $place $load] x y
                } else {
                    set box [$load getBBox]
                    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            dict set next $inst [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach net [dict get $nets_of $inst] {
            set iterms [$net getITerms]
            if {[llength $iterms] > 40} {
                continue
            }
            foreach iterm $iterms {
                set other [$iterm getInst]
                if {$other eq $inst} {
                    continue
                }
                if {[dict exists $place $other]} {
                    lassign [dict get $place $other] x y
                } elseif {[$other isPlaced]} {
                    set box [$other getBBox]
                    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
                } else {
                    continue
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count > 0} {
            dict set next $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        } else {
            dict set next $inst [dict get $place $inst]
        }
    }
    set place $next
}
foreach inst $new_insts {
    lassign [dict get $place $inst] x y
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], int($x)))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], int($y)))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# The wire from a cell at a port's source to the one pinned cell that it
# drives runs round the blocks, which obstruct every layer that the level
# routes on. It gets repeaters at equal distances of at most 100 um along a
# shortest way round them, so that each wire between two repeaters is as
# long when routed as it is to the placer. A repair that buffers such a wire
# later places its buffers on the straight line over the blocks, and the
# legalizer moves them into whichever channel has room: the 1.2 top's reset
# taps so ran up to twice their length (a routed wire of 277 um between two
# buffers 147 um apart) and missed their bound by 33.6 ps after routing.
set repeater_step [ord::microns_to_dbu 100]
set repeater_master [$db findMaster BUFx6f_ASAP7_75t_SL]
set repeaters 0
foreach inst [dict keys $at_source] {
    set driver_pin NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set driver_pin $iterm
        }
    }
    if {$driver_pin eq "NULL"} {
        continue
    }
    set net [$driver_pin getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || ![dict exists $pinned [[lindex $loads 0] getInst]]} {
        continue
    }
    set load_pin [lindex $loads 0]
    set way [eco_way_round_blocks [dict get $place $inst] [dict get $place [$load_pin getInst]] \
        [ord::microns_to_dbu 2] [ord::microns_to_dbu 1]]
    set length [expr {([llength $way] - 1) * [ord::microns_to_dbu 2]}]
    set count [expr {int(ceil(double($length) / $repeater_step)) - 1}]
    if {$count < 1} {
        continue
    }
    $load_pin disconnect
    for {set k 1} {$k <= $count} {incr k} {
        set at [expr {int(round(double($k) * ([llength $way] - 1) / ($count + 1)))}]
        lassign [lindex $way $at] x y
        set repeater [odb::dbInst_create $block $repeater_master eco_port_repeater_$repeaters]
        set repeater_net [odb::dbNet_create $block eco_port_repeater_net_$repeaters]
        [$repeater findITerm A] connect $net
        [$repeater findITerm Y] connect $repeater_net
        set net $repeater_net
        set x [expr {max([$core xMin], min([$core xMax] - [$repeater_master getWidth], int($x - [$repeater_master getWidth] / 2)))}]
        set y [expr {max([$core yMin], min([$core yMax] - [$repeater_master getHeight], int($y - [$repeater_master getHeight] / 2)))}]
        $repeater setLocation $x $y
        $repeater setPlacementStatus PLACED
        dict set place $repeater [list $x $y]
        dict set is_new $repeater 1
        lappend new_insts $repeater
        puts $record "added\teco_port_repeater_$repeaters\t[$repeater_master getName]\tport wire repeater"
        incr repeaters
    }
    $load_pin connect $net
    puts [format "functional_eco: %s to %s: %.1f um round the blocks, repeaters: %d" [$inst getName] \
        [[$load_pin getInst] getName] [ord::dbu_to_microns $length] $count]
}

# only the new cells move while the placer legalizes
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $is_new $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set moved 0.0
foreach inst $new_insts {
    lassign [dict get $place $inst] x y
    lassign [$inst getLocation] placed_x placed_y
    set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts [format "functional_eco: new cells placed, %.1f um at most from their first places" [ord::dbu_to_microns [expr {int($moved)}]]]

# scan: the new registers go into the chain before the chain flop nearest
# to them, in the order of a nearest-neighbour path, and take that flop's
# scan enable
if {[llength $new_flops]} {
    foreach name {ECO_CHAIN_IN ECO_CHAIN_OUT} {
        if {![env_var_exists_and_non_empty $name]} {
            error "functional_eco: $name is not set"
        }
    }
    set chain_in [open $::env(ECO_CHAIN_IN)]
    set header [gets $chain_in]
    set chain {}
    while {[gets $chain_in line] >= 0} {
        lassign [split $line \t] position name inverted
        if {[llength $chain] != $position} {
            error "functional_eco: $::env(ECO_CHAIN_IN) is out of order at position $position"
        }
        lappend chain $name
    }
    close $chain_in

    set center_x 0.0
    set center_y 0.0
    foreach inst $new_flops {
        lassign [eco_center $inst] x y
        set center_x [expr {$center_x + $x / [llength $new_flops]}]
        set center_y [expr {$center_y + $y / [llength $new_flops]}]
    }
    set best -1
    set best_distance 0
    for {set position 1} {$position < [llength $chain]} {incr position} {
        lassign [eco_center [$block findInst [lindex $chain $position]]] x y
        set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $position
            set best_distance $distance
        }
    }
    set after [$block findInst [lindex $chain $best]]
    set before [$block findInst [lindex $chain [expr {$best - 1}]]]

    set order {}
    set left $new_flops
    lassign [eco_center $before] x y
    while {[llength $left]} {
        set nearest 0
        set nearest_distance -1
        for {set index 0} {$index < [llength $left]} {incr index} {
            lassign [eco_center [lindex $left $index]] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$nearest_distance < 0 || $distance < $nearest_distance} {
                set nearest $index
                set nearest_distance $distance
            }
        }
        set inst [lindex $left $nearest]
        set left [lreplace $left $nearest $nearest]
        lappend order $inst
        lassign [eco_center $inst] x y
    }

    set enable [[$after findITerm SE] getNet]
    set serial_in [$after findITerm SI]
    set previous [$serial_in getNet]
    $serial_in disconnect
    foreach inst $order {
        [$inst findITerm SE] connect $enable
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    $serial_in connect $previous

    set names [lrange $chain 0 [expr {$best - 1}]]
    foreach inst $order {
        lappend names [$inst getName]
    }
    lappend names {*}[lrange $chain $best end]
    set chain_out [open $::env(ECO_CHAIN_OUT) w]
    puts $chain_out $header
    for {set position 0} {$position < [llength $names]} {incr position} {
        puts $chain_out "$position\t[lindex $names $position]\t[expr {$position % 2}]"
    }
    close $chain_out
    puts "functional_eco: [llength $order] registers enter the chain after [$before getName], before [$after getName]; [llength $names] flops in the chain"
    puts $record "chain\t[$before getName]\t[$after getName]\t[llength $names]"

    # clock: each new register hangs on the nearest leaf of the register
    # tree that no clock gate passes
    set leaves [eco_ungated_leaves]
    if {![llength $leaves]} {
        error "functional_eco: no ungated leaf of the register tree"
    }
    foreach inst $order {
        lassign [eco_center $inst] x y
        set nearest ""
        set nearest_distance -1
        foreach leaf $leaves {
            lassign $leaf net leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$nearest_distance < 0 || $distance < $nearest_distance} {
                set nearest $net
                set nearest_distance $distance
            }
        }
        [$inst findITerm CLK] connect $nearest
        puts $record "clock\t[$inst getName]\t[$nearest getName]\t[format %.1f [ord::dbu_to_microns [expr {int($nearest_distance)}]]]"
        puts [format "functional_eco: %s on leaf %s, %.1f um from its sinks' centre" [$inst getName] [$nearest getName] \
            [ord::dbu_to_microns [expr {int($nearest_distance)}]]]
    }
}
global_connect

# nets whose pins changed or moved lose their wires and are routed in place;
# then fill
set changed [eco_finish_routing $pins_before functional_eco]
filler_placement $::env(FILL_CELLS)
check_placement
source_step_tcl POST FILLCELL
puts "functional_eco: [llength $new_insts] cells added, $removed removed, [llength $changed] nets routed"
set changed_file [open $::env(ECO_CHANGED) w]
foreach name $changed {
    puts $record "rerouted\t$name"
    puts $changed_file $name
}
close $changed_file
close $record
set new_file [open $::env(ECO_NEW_CELLS) w]
foreach inst $new_insts {
    puts $new_file [$inst getName]
}
close $new_file
write_db $::env(ECO_OUT)
