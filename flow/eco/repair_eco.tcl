# Slew, hold and setup repair of the ECO at one corner, on extracted
# parasitics. The clock nets are dont_touch; new buffers are placed with the
# rest locked, and the nets that they split are routed in place as in the
# edit.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_common.tcl]

foreach name {ECO_IN ECO_OUT ECO_CHANGED ECO_NEW_CELLS ECO_SPEF TOURNUS_SDC} {
    if {![env_var_exists_and_non_empty $name]} {
        error "repair_eco: $name is not set"
    }
}
set session_corner $::env(CORNERS)
if {[llength $session_corner] != 1} {
    error "repair_eco: one corner a session, CORNERS is '$session_corner'"
}
set ::env(TOURNUS_CORNER_SESSION) 1

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
set block [ord::get_db_block]

read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
source $::env(TOURNUS_SDC)
read_spef $::env(ECO_SPEF)

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "repair_eco: %s before repair: setup %.1f ps, hold %.1f ps" $session_corner $setup $hold]

set pins_before [eco_net_pins]
remove_fillers
eco_start_routing
set before [$block getInsts]
set masters {}
foreach inst $before {
    dict set masters $inst [$inst getMaster]
}
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_nets [sta::find_net [$net getName]]
    }
}
set_dont_touch $clock_nets
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# a repair before this one may have left its cells dont_touch in the database
if {[info exists ::env(ECO_KEEP_CELLS)] && $::env(ECO_KEEP_CELLS)} {
    foreach inst $before {
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
        }
    }
}

# new nets have no parasitics in the SPEF: they are estimated from placement
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
read_spef $::env(ECO_SPEF)
# with the flow's margins (SLEW_MARGIN, CAP_MARGIN), as every repair of
# 1.0: without them, the in-place route that follows left seven pins of the
# top at up to 203.1 ps against the 200 ps limit
if {$session_corner eq "slow"} {
    repair_design_helper
}
if {$hold < 0} {
    repair_timing -hold -hold_margin 0.005
}

# An ECO may hold its setup repair to a margin (ECO_SETUP_MARGIN, ps) and
# leave every cell of the start database as it is there (ECO_KEEP_CELLS), so
# that it only adds buffers and sizes the ECO's own cells. The slew and hold
# repairs above insert buffers before such cells, which dont_touch refuses.
set setup_margin 0
if {[info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne ""} {
    set setup_margin $::env(ECO_SETUP_MARGIN)
}
if {[info exists ::env(ECO_KEEP_CELLS)] && $::env(ECO_KEEP_CELLS)} {
    set kept {}
    foreach inst $before {
        set kept_inst [sta::find_instance [$inst getName]]
        if {![string match eco_* [$inst getName]] && ![[$inst getMaster] isBlock] && $kept_inst ne "NULL"} {
            lappend kept $kept_inst
        }
    }
    set_dont_touch $kept
    puts "repair_eco: [llength $kept] cells of the start database kept"
}
if {$session_corner eq "slow" && [sta::worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
}
if {[info exists kept]} {
    unset_dont_touch $kept
}

# a cell that the repair resized may move where it grew over a neighbour
set locked {}
foreach inst $before {
    if {[$inst getMaster] ne [dict get $masters $inst]} {
        puts "repair_eco: [$inst getName] resized from [[dict get $masters $inst] getName] to [[$inst getMaster] getName]"
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect
set changed [eco_finish_routing $pins_before repair_eco]
filler_placement $::env(FILL_CELLS)
check_placement
source_step_tcl POST FILLCELL
set new_file [open $::env(ECO_NEW_CELLS) w]
foreach inst [$block getInsts] {
    if {$inst ni $before && ![string match FILLER* [$inst getName]]} {
        puts $new_file [$inst getName]
    }
}
close $new_file
set changed_file [open $::env(ECO_CHANGED) w]
foreach name $changed {
    puts $changed_file $name
}
close $changed_file
puts [format "repair_eco: %s: %d cells added, %d nets routed; setup %.1f ps, hold %.1f ps on estimated parasitics" $session_corner \
    [llength [split [string trim [read [set count_file [open $::env(ECO_NEW_CELLS)]]]] \n]] [llength $changed] [sta::worst_slack -max] [sta::worst_slack -min]]
write_db $::env(ECO_OUT)
