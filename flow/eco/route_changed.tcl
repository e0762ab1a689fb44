# Routes the nets that the ECO changed and nothing else. The router moves
# wires of other nets near its work, so in this scratch session, read from
# the DEF, every other routed net becomes a special net whose shapes stand
# as they are; the new wires are written out for splice_wires.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_common.tcl]

foreach name {ECO_DEF ECO_CHANGED ECO_RELEASED ECO_NEW_CELLS ECO_ROUTED_DEF} {
    if {![env_var_exists_and_non_empty $name]} {
        error "route_changed: $name is not set"
    }
}

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}
if {[env_var_exists_and_non_empty ADDITIONAL_LEFS]} {
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

set changed {}
foreach list_file [list $::env(ECO_CHANGED) $::env(ECO_RELEASED)] {
    if {![file exists $list_file]} {
        continue
    }
    set source [open $list_file]
    while {[gets $source name] >= 0} {
        dict set changed $name 1
    }
    close $source
}

# Held wires on M1 and M2 over a pin of a new cell would block the router's
# access to it, so those nets are routed again as well.
set grid [ord::microns_to_dbu 1.0]
set margin [ord::microns_to_dbu 0.05]
set pin_boxes {}
set source [open $::env(ECO_NEW_CELLS)]
set new_cells [split [string trim [read $source]] \n]
close $source
foreach name $new_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "route_changed: no new cell $name"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
            continue
        }
        set box [$iterm getBBox]
        set x1 [expr {[$box xMin] - $margin}]
        set y1 [expr {[$box yMin] - $margin}]
        set x2 [expr {[$box xMax] + $margin}]
        set y2 [expr {[$box yMax] + $margin}]
        for {set gx [expr {$x1 / $grid}]} {$gx <= $x2 / $grid} {incr gx} {
            for {set gy [expr {$y1 / $grid}]} {$gy <= $y2 / $grid} {incr gy} {
                dict lappend pin_boxes "$gx,$gy" [list $x1 $y1 $x2 $y2]
            }
        }
    }
}
proc over_pin {x1 y1 x2 y2} {
    global grid pin_boxes
    for {set gx [expr {$x1 / $grid}]} {$gx <= $x2 / $grid} {incr gx} {
        for {set gy [expr {$y1 / $grid}]} {$gy <= $y2 / $grid} {incr gy} {
            if {![dict exists $pin_boxes "$gx,$gy"]} {
                continue
            }
            foreach box [dict get $pin_boxes "$gx,$gy"] {
                lassign $box px1 py1 px2 py2
                if {$x1 < $px2 && $px1 < $x2 && $y1 < $py2 && $py1 < $y2} {
                    return 1
                }
            }
        }
    }
    return 0
}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set released 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    set blocking 0
    while {!$blocking && [$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layer_name [[$via getBottomLayer] getName]
            } else {
                set layer_name [[$shape getTechLayer] getName]
            }
            if {$layer_name ni {M1 M2}} {
                continue
            }
            if {[over_pin [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                set blocking 1
                break
            }
        }
    }
    if {$blocking} {
        dict set changed [$net getName] 1
        incr released
    }
}
puts "route_changed: $released held nets cross a pin of the [llength $new_cells] new cells and are routed again"

# held nets
set held 0
set shapes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    if {[dict exists $changed [$net getName]]} {
        odb::dbWire_destroy $wire
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "route_changed: $held nets held with $shapes shapes, [dict size $changed] nets to route"

# routing layers and adjustments as in the flow
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
} else {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
}
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL

# A held wire can block a new pin (a short where the router must reach it).
# Such held nets are written to ECO_RELEASED and the session stops; the
# next session, from the DEF again, routes them with the changed ones.
global_route -congestion_iterations 30 -verbose
set violations [eco_detailed_route]
if {$violations > 0} {
    set released {}
    foreach name [eco_violating_nets] {
        if {![dict exists $changed $name]} {
            lappend released $name
        }
    }
    if {![llength $released]} {
        error "route_changed: $violations routing violations are left, on changed nets only"
    }
    set out [open $::env(ECO_RELEASED) a]
    foreach name $released {
        puts $out $name
    }
    close $out
    puts "route_changed: $violations violations left; held nets to route with the changed ones next time: $released"
    exit 3
}
check_antennas -report_file [file join $::env(REPORTS_DIR) functional_eco_antennas.log]

# the new wires: the routed regular nets of this session's DEF are the
# changed ones, which def_wires.py turns into encoder steps
write_def $::env(ECO_ROUTED_DEF)
puts "route_changed: [dict size $changed] nets routed, written to $::env(ECO_ROUTED_DEF)"
