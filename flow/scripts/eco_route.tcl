source $::env(SCRIPTS_DIR)/load.tcl

foreach name {CORNER_STEP CORNER_IN CORNER_SPEF TOURNUS_SDC RCX_RULES} {
    if {![env_var_exists_and_non_empty $name]} {
        error "eco_route: $name is not set"
    }
}
set step $::env(CORNER_STEP)
if {$step ni {repair report}} {
    error "eco_route: unknown step $step"
}
if {$step eq "repair" && ![env_var_exists_and_non_empty CORNER_OUT]} {
    error "eco_route: CORNER_OUT is not set"
}

# one corner a session, as sign-off times it
set session_corner $::env(CORNERS)
if {[llength $session_corner] != 1} {
    error "eco_route: one corner a session, CORNERS is '$session_corner'"
}
set ::env(TOURNUS_CORNER_SESSION) 1

# pins, masters and places of every net, to find the nets to reroute
proc net_pins {} {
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

proc destroy_wire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# design
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CORNER_IN)
set block [ord::get_db_block]

# After an extraction in the same session, the router no longer took the
# existing routing as routed and met over 100,000 violations in its first
# pass on the unchanged top. Only the report sessions extract, and each
# writes the SPEF that the next repair session reads.
set spef $::env(CORNER_SPEF)
if {$step eq "report"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    file delete $::env(DESIGN_NAME).totCap
}

# the SDC needs the parasitics for the clock arrivals, and its set_load
# comes before the SPEF is read again
read_spef $spef
set ::clock_tree_built 1
source $::env(TOURNUS_SDC)
read_spef $spef

set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
puts [format "eco_route: %s, %s: setup %.1f ps (%d endpoints), hold %.1f ps (%d endpoints), %d cells, %d nets unrouted" \
    $session_corner $step \
    [sta::worst_slack -max] [sta::endpoint_violation_count max] \
    [sta::worst_slack -min] [sta::endpoint_violation_count min] \
    [llength [$block getInsts]] $unrouted]
report_tns -min
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 1 -format end
if {$step eq "report"} {
    exit
}

# repairs: hold at FF; slew, hold and setup at SS
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set pins_before [net_pins]
set masters_before {}
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
set cells [llength [$block getInsts]]

# port registers far from the ports' mean clock take a nearer leaf, ahead of
# hold repair at FF, which then sees their new clock
if {$session_corner eq "fast"} {
    source [file join [file dirname [info script]] port_clock_eco.tcl]
    port_clock_eco fast 25 25
}

# Nets that a repair makes are not in the SPEF: without an estimate,
# repair_design buffered them as if they had no wire, and their slew at SS
# rose far over the limit once routed. They are estimated from placement,
# under the SPEF of every other net.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
read_spef $spef

global_route -start_incremental
if {$session_corner eq "slow"} {
    repair_design_helper
}
repair_timing_helper -hold
if {$session_corner eq "slow" && [sta::worst_slack -max] < 0} {
    repair_timing_helper -setup
}

# Only new and resized cells move: the rest are locked while the placer
# legalizes, to keep their wires.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed or moved lose their wires and get new guides
set changed {}
dict for {name terms} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
        lappend changed $name
        destroy_wire [$block findNet $name]
    }
}
global_route -end_incremental
puts "eco_route: $session_corner, [expr {[llength [$block getInsts]] - $cells}] cells added, [llength $changed] nets to reroute"

# The slow session routes what both sessions changed, once.
if {$session_corner eq "slow"} {
    set arguments {}
    append_env_var arguments dbProcessNode -db_process_node 1
    append_env_var arguments OR_SEED -or_seed 1
    append_env_var arguments OR_K -or_k 1
    append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
    append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
    append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
    lappend arguments -verbose 1 -output_drc [file join $::env(REPORTS_DIR) eco_route_drc.rpt]
    set_thread_count $::env(NUM_CORES)

    # The router can stop on a pin without an access point (DRT-1231) on a
    # net that the repair never touched, next to a new cell. That net's wire
    # is destroyed as well and the route run again.
    set attempt 1
    while 1 {
        set start [clock seconds]
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$arguments} message]
        set route_log [utl::teeStringEnd]
        puts "eco_route: detailed route, attempt $attempt, [expr {[clock seconds] - $start}] s"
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
                error "eco_route: no net on $pin, which has no access point"
            }
            puts "eco_route: $pin has no access point, [[$iterm getNet] getName] is routed again"
            destroy_wire [$iterm getNet]
        }
        incr attempt
    }
    set violations [drt::detailed_route_num_drvs]
    if {$violations > 0} {
        error "eco_route: $violations routing violations are left"
    }
    check_antennas -report_file [file join $::env(REPORTS_DIR) eco_route_antennas.log]
    if {![design_is_routed]} {
        error "eco_route: the design has unrouted nets"
    }

    filler_placement $::env(FILL_CELLS)
    check_placement
    source_step_tcl POST FILLCELL
}

write_db $::env(CORNER_OUT)
