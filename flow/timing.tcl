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
