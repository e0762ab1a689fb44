# the wires that route_changed.tcl made (def_wires.py steps), encoded into
# the ECO's database, whose other wires are those of 1.0
source $::env(SCRIPTS_DIR)/load.tcl

foreach name {ECO_IN ECO_OUT ECO_WIRES} {
    if {![env_var_exists_and_non_empty $name]} {
        error "splice_wires: $name is not set"
    }
}
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc find_layer {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL"} {
        error "splice_wires: no layer $name"
    }
    return $layer
}

proc layer_rule {rule_name layer} {
    set rule [$::block findNonDefaultRule $rule_name]
    if {$rule eq "NULL"} {
        set rule [$::tech findNonDefaultRule $rule_name]
    }
    if {$rule eq "NULL"} {
        error "splice_wires: no non-default rule $rule_name"
    }
    return [$rule getLayerRule $layer]
}

set encoder [odb::dbWireEncoder]
set nets 0
set source [open $::env(ECO_WIRES)]
while {[gets $source line] >= 0} {
    lassign $line name ops
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "splice_wires: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        # a held wire that blocked a new pin, routed again
        odb::dbWire_destroy [$net getWire]
        puts "splice_wires: $name routed again"
    }
    if {![llength $ops]} {
        continue
    }
    set wire [odb::dbWire_create $net]
    $encoder begin $wire
    set rule_name ""
    foreach op $ops {
        set arguments [lassign $op kind]
        switch $kind {
            path {
                lassign $arguments layer type rule_name
                if {$rule_name eq ""} {
                    $encoder newPath [find_layer $layer] $type
                } else {
                    $encoder newPath [find_layer $layer] $type [layer_rule $rule_name [find_layer $layer]]
                }
            }
            point {
                $encoder addPoint {*}$arguments
            }
            point_ext {
                $encoder addPoint {*}$arguments
            }
            via {
                set via_name [lindex $arguments 0]
                set via [$block findVia $via_name]
                if {$via ne "NULL"} {
                    $encoder addVia $via
                } elseif {[$tech findVia $via_name] ne "NULL"} {
                    $encoder addTechVia [$tech findVia $via_name]
                } else {
                    error "splice_wires: no via $via_name in the database"
                }
            }
            rect {
                $encoder addRect {*}$arguments
            }
            default {
                error "splice_wires: cannot encode $kind on $name"
            }
        }
    }
    $encoder end
    incr nets
}
close $source
puts "splice_wires: wires of $nets nets spliced in"

set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        puts "splice_wires: [$net getName] has no wire"
        incr unrouted
    }
}
if {$unrouted} {
    error "splice_wires: $unrouted nets have no wire"
}
check_antennas -report_file [file join $::env(REPORTS_DIR) splice_wires_antennas.log]
write_db $::env(ECO_OUT)
