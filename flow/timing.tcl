# TIMING SETUP
# SS with the slowest wires for setup, FF for hold. The macros have a typical view only, which serves both.
proc read_timing {} {
    # The kit's SS and FF views differ in a few arcs, and some of its tables name output pins
    suppress_message STA 1111
    suppress_message STA 1212
    define_corners ss ff
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner ss $lib
    }

    # The banks' one view serves both corners, and its second reading only warns that it exists
    suppress_message STA 1140
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner ff $lib
    }
    source $::env(RC_TCL)
    set_dont_use $::env(DONT_USE_CELLS)

    # The clock gate wrapper's own cell stays usable
    foreach gate [get_cells -quiet -hierarchical *.u_icg] {
        unset_dont_use [get_lib_cells */[get_property $gate ref_name]]
    }

    # An SDC pattern that matches nothing only warns in OpenSTA, so the log is searched for it
    foreach sdc $::env(SDC_FILES) {
        utl::teeStringBegin
        read_sdc $sdc
        set log [utl::teeStringEnd]
        foreach line [split $log "\n"] {
            if {[regexp {WARNING STA-\d+\] .*(not found|no valid objects)} $line]} {
                fail "$sdc: $line"
            }
        }
    }
}

proc check_unconstrained {} {
    set report $::stage_dir/check_setup.rpt
    check_setup -verbose -unconstrained_endpoints > $report
    set lines [lsearch -all -inline -regexp [split [read [open $report]] "\n"] {\S}]
    if {[llength $lines] > 0} {
        fail "check_setup found problems, see $report:\n[join [lrange $lines 0 9] \n]"
    }
}

# CONSTRAINTS AFTER THE TREE
proc read_constraints {files} {
    foreach sdc $files {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
}

# The functional SDC holds scan_en at 0 at its port, and the shift SDC holds it at 1 at the scan flops
# only, so the port's case is dropped before the shift SDC is read over the functional one.
proc read_shift_constraints {} {
    unset_case_analysis [get_ports scan_en]
    read_constraints $::env(SHIFT_SDC)
}

# Shift hold is repaired with scan_en and test_mode free at the ports and at the scan flops
proc free_test_controls {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    unset_case_analysis [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
}

# SLACK BY MODE
# Setup at SS and hold at FF in both modes. Shift is timed as its SDC reads, and its hold once more with
# scan_en and test_mode free, as it was repaired.
proc slack_summary {step parasitics} {
    set slow [sta::find_scene ss]
    set fast [sta::find_scene ff]
    foreach view {func shift shift_free} {
        if {$view eq "shift"} {
            read_shift_constraints
        } elseif {$view eq "shift_free"} {
            free_test_controls
        }
        if {$parasitics ne ""} {
            estimate_parasitics $parasitics
        }
        report_checks -corner ss -path_delay max -group_path_count 5 -endpoint_path_count 1 \
            -fields {slew cap fanout} -digits 1 > $::stage_dir/setup_paths_$step\_$view.rpt
        report_checks -corner ff -path_delay min -group_path_count 5 -endpoint_path_count 1 \
            -digits 1 > $::stage_dir/hold_paths_$step\_$view.rpt
        set figures [list [sta::worst_slack_scene $slow max] [sta::total_negative_slack_scene_cmd $slow max] \
            [sta::worst_slack_scene $fast min] [sta::total_negative_slack_scene_cmd $fast min]]
        set figures [lmap value $figures {expr {$value * 1e12}}]
        puts $::summary [format "%-14s %-14s %10.1f %12.1f %10.1f %12.1f" $step $view {*}$figures]
        dict set ::slacks $step $view $figures
    }
    read_constraints $::env(SDC_FILES)
}
