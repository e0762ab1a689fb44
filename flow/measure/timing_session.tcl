set view $::env(MEASURE_VIEW)
set mode $::env(MEASURE_MODE)
set corner $::env(MEASURE_CORNER)
set report $::env(MEASURE_REPORT)
set details [file rootname $report]
if {$view ni {flat slice} || $mode ni {func shift capture} || $corner ni {SS FF}} {
    error "timing_session: view $view, mode $mode or corner $corner unknown"
}
foreach name {MEASURE_LIBERTY MEASURE_SLICE_NETLIST MEASURE_SLICE_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "timing_session: $name is not set"
    }
}
if {$view eq "flat" && (![info exists ::env(MEASURE_STITCHED_SPEF)] || $::env(MEASURE_STITCHED_SPEF) eq "")} {
    error "timing_session: MEASURE_STITCHED_SPEF is not set"
}
file mkdir $details
set figures {}
proc figure {name value} {
    global figures
    lappend figures [format "figure %-36s %s" $name $value]
}

# libraries and netlists
suppress_msg 1212
foreach library $::env(MEASURE_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(MEASURE_SLICE_NETLIST)
if {$view eq "flat"} {
    read_verilog $::env(MEASURE_TOP_NETLIST)
    link_design tournus
} else {
    link_design tournus_slice
}

# A leaf cell without a Liberty view would be timed as a black box.
set cells 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        continue
    }
    incr cells
    if {[get_property $cell liberty_cell] eq ""} {
        error "timing_session: [get_full_name $cell] ([get_property $cell ref_name]) has no Liberty view"
    }
}

# parasitics: the top's own, and the slice's for each copy
set copies {}
if {$view eq "flat"} {
    foreach cell [get_cells -filter "ref_name == tournus_slice" u_slice*] {
        lappend copies [get_full_name $cell]
    }
    set copies [lsort $copies]
    if {$copies ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
        error "timing_session: slice copies at the top are {$copies}, not u_slice0 to u_slice3"
    }
    read_spef $::env(MEASURE_TOP_SPEF)
    foreach copy $copies {
        read_spef -path $copy $::env(MEASURE_SLICE_SPEF)
    }

    # the top's and the slice's SPEF each hold one part of a net that crosses
    # into a slice, and the stitched file, read last, replaces both parts
    # with one network
    read_spef $::env(MEASURE_STITCHED_SPEF)
} else {
    read_spef $::env(MEASURE_SLICE_SPEF)
}

# The SDC's set_load lands after the first timing update, which keeps the
# old loads until the parasitics are read again.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
if {$view eq "flat"} {
    foreach constraints $::env(MEASURE_TOP_SDC) {
        source $constraints
    }
    # OpenSTA drops a clock gate's CLK to GCLK arc once its SE is a constant
    # 1, and with it the latency of axil_clk up to the divider's gate. Shift
    # mode here holds the scan flops' SE pins instead of the port.
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
        set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
    }
    read_spef $::env(MEASURE_TOP_SPEF)
    read_spef $::env(MEASURE_STITCHED_SPEF)
} else {
    source constraints/tournus_slice.sdc
    read_spef $::env(MEASURE_SLICE_SPEF)
}

# A driver with loads and no parasitics fails the session. A partially
# annotated driver is counted only.
report_parasitic_annotation -report_unannotated > $details/annotation.rpt
set unannotated ""
set partial ""
set section ""
set annotation [open $details/annotation.rpt]
foreach line [split [read $annotation] \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> unannotated]} {
        set section none
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
        set section partial
    } elseif {$section eq "none" && [regexp {^ (\S+)$} $line -> driver]} {
        set pin [get_pins -quiet $driver]
        if {$pin eq "" && [get_ports -quiet $driver] ne ""} {
            set pin [sta::get_port_pin_error driver [get_ports $driver]]
        }
        if {$pin eq ""} {
            error "timing_session: driver $driver of $details/annotation.rpt not found"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            error "timing_session: $driver drives loads and has no parasitics (see $details/annotation.rpt)"
        }
    }
}
close $annotation
if {$unannotated eq "" || $partial eq ""} {
    error "timing_session: no count of unannotated drivers in $details/annotation.rpt"
}
figure $view.unannotated_drivers.$mode.$corner $unannotated
figure $view.partial_drivers.$mode.$corner $partial
check_setup -verbose > $details/check_setup.rpt

# slack
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
figure $view.setup_ps.$mode.$corner [format %.1f $setup]
figure $view.hold_ps.$mode.$corner [format %.1f $hold]
figure $view.setup_tns_ps.$mode.$corner [format %.1f [sta::total_negative_slack -max]]
figure $view.hold_tns_ps.$mode.$corner [format %.1f [sta::total_negative_slack -min]]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $details/paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $details/paths.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $details/paths.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $details/paths.rpt

# paths across the slice boundary, through the copies' own pins
if {$view eq "flat"} {
    set boundary [get_pins -of_objects [get_cells $copies]]
    foreach {check side} {setup max hold min} {
        set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 1 -sort_by_slack]
        if {[llength $ends] == 0} {
            error "timing_session: no $check path crosses the slice boundary"
        }
        figure flat.boundary_${check}_ps.$mode.$corner [format %.1f [get_property [lindex $ends 0] slack]]
    }
    report_checks -through $boundary -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -format end > $details/boundary.rpt
    report_checks -through $boundary -path_delay min -group_path_count 20 -endpoint_path_count 1 \
        -format end >> $details/boundary.rpt
    report_checks -through $boundary -path_delay max -fields {slew cap fanout} -digits 1 >> $details/boundary.rpt
    report_checks -through $boundary -path_delay min -fields {slew cap fanout} -digits 1 >> $details/boundary.rpt
}

# Clock arrival at every register clock pin, from the clk port. The
# insertion is taken midway between the early and late arrival, which
# removes the 5% derates, as the flow's own figures do.
if {$mode eq "func"} {
    set root [sta::get_port_pin_error root [get_ports clk]]
    set root_arrival [expr {([get_property $root arrival_min_rise] + [get_property $root arrival_max_rise]) / 2}]
    set arrivals [open $details/arrivals.tsv w]
    puts $arrivals "pin\tcell\tclock\tgroup\tearly_ps\tlate_ps\tinsertion_ps"
    set groups {}
    set names {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        set clocks {}
        foreach clock [get_property $pin clocks] {
            lappend clocks [get_name $clock]
        }
        if {[llength $clocks] != 1} {
            error "timing_session: [get_full_name $pin] has clocks {$clocks}, one expected"
        }
        set edge rise
        if {[regexp {^(DFFL|SDFL|DHL)} $cell]} {
            set edge fall
        }
        set early [get_property $pin arrival_min_$edge]
        set late [get_property $pin arrival_max_$edge]
        if {$early eq "" || $late eq ""} {
            error "timing_session: no clock arrival at [get_full_name $pin]"
        }
        set insertion [expr {($early + $late) / 2 - $root_arrival}]
        if {[string match fakeram* $cell]} {
            set group sram
        } elseif {$view eq "slice" || [regexp {^u_slice\d+/} [get_full_name $pin]]} {
            set group slice
        } else {
            set group top
        }
        dict lappend groups [lindex $clocks 0],$group $insertion
        dict set names [lindex $clocks 0] 1
        puts $arrivals [join [list [get_full_name $pin] $cell $clocks $group [format %.1f $early] \
            [format %.1f $late] [format %.1f $insertion]] \t]
    }
    close $arrivals
    set lines {}
    dict for {key values} $groups {
        lassign [split $key ,] clock group
        lappend lines [format "%-10s %-6s %6d pins  %7.1f to %7.1f ps" $clock $group [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }

    # insertion and skew over the flops of each clock; SRAM pins apart
    foreach clock [lsort [dict keys $names]] {
        set flops {}
        foreach group {top slice} {
            if {[dict exists $groups $clock,$group]} {
                lappend flops {*}[dict get $groups $clock,$group]
            }
        }
        if {[llength $flops] == 0} {
            continue
        }
        set low [tcl::mathfunc::min {*}$flops]
        set high [tcl::mathfunc::max {*}$flops]
        if {$view eq "flat"} {
            figure flat.insertion_${clock}_ps.$corner [format %.1f $high]
            figure flat.skew_${clock}_ps.$corner [format %.1f [expr {$high - $low}]]
        } else {
            figure slice.insertion_ps.$corner [format %.1f $high]
            figure slice.skew_ps.$corner [format %.1f [expr {$high - $low}]]
        }
        if {[dict exists $groups $clock,sram]} {
            set srams [dict get $groups $clock,sram]
            figure $view.sram_${clock}_min_ps.$corner [format %.1f [tcl::mathfunc::min {*}$srams]]
            figure $view.sram_${clock}_max_ps.$corner [format %.1f [tcl::mathfunc::max {*}$srams]]
        }
    }
}

# summary last, so that a crash leaves no report
set output [open $report.part w]
puts $output "view $view, mode $mode, corner $corner, $cells leaf cells"
foreach name {MEASURE_TOP_NETLIST MEASURE_TOP_SPEF MEASURE_SLICE_NETLIST MEASURE_SLICE_SPEF} {
    if {[info exists ::env($name)] && ($view eq "flat" || [string match *SLICE* $name])} {
        puts $output [format "%-22s %s" [string tolower [string range $name 8 end]] $::env($name)]
    }
}
if {[info exists lines]} {
    puts $output [format "clock arrival from the clk port, midway between early and late (port %.1f ps):" $root_arrival]
    foreach line [lsort $lines] {
        puts $output "  $line"
    }
}
puts $output [join $figures \n]
close $output
file rename -force $report.part $report
