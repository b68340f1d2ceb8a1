source flow/common.tcl
load_stage final

proc check_view {file} {
    if {![file exists $file] || [file size $file] == 0} {
        fail "$file was not written or is empty"
    }
}

# VIEW
# A timing model (ss, tt, ff) or a mode's constraints (func, shift). Each model session loads its own
# corner alone, because with several corners loaded write_timing_model gives the faster models the slow
# clock-to-output. The constraints keep SS and FF, so that the register that the port budgets refer to
# lies near the mean clock arrival at both.
set view $::env(VIEW)
set libraries [dict create ss $::env(CLOSE_SLOW_LIBS) tt $::env(CLOSE_TYPICAL_LIBS) ff $::env(CLOSE_FAST_LIBS)]
switch $view {
    ss - tt - ff {
        set corners $view
        set sdc_files $::env(SDC_FILES)
    }
    func {
        set corners {ss ff}
        set sdc_files $::env(SDC_FILES)
    }
    shift {
        set corners {ss ff}
        set sdc_files $::env(SHIFT_SDC)
    }
    default {
        fail "VIEW is '$view', not one of ss, tt, ff, func or shift"
    }
}

# LIBRARIES
# Same messages held back as in the flow's timing setup
suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1140
define_corners {*}$corners
foreach corner $corners {
    foreach lib [dict get $libraries $corner] {
        read_liberty -corner $corner $lib
    }
}

# PARASITICS
# Those of the last routing, which the routing fix stage extracted and timed. Fill is the only change since.
set spef $build_dir/fix/$top\_fix.spef
check_view $spef
proc read_parasitics {} {
    foreach corner $::corners {
        read_spef -corner $corner $::spef
    }
}
utl::teeStringBegin
read_parasitics
set log [utl::teeStringEnd]
if {[regexp {WARNING STA-\d+\] [^\n]*not found[^\n]*} $log line]} {
    fail "$spef does not match the final database: $line"
}

# Every driver must be annotated, except an input port that nothing reads
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [split [utl::redirectStringEnd] "\n"]
set counted 0
set unannotated {}
foreach line $annotation {
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        incr counted
        if {$count > 0} {
            fail "$spef leaves $count drivers partly unannotated"
        }
    } elseif {[regexp {^Found \d+ unannotated drivers} $line]} {
        incr counted
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        set port [$block findBTerm $name]
        if {$port eq "NULL" || [$port getIoType] ne "INPUT" || [llength [[$port getNet] getITerms]] > 0} {
            lappend unannotated $name
        }
    }
}
if {$counted != 2} {
    fail "report_parasitic_annotation gave no counts to check"
}
if {[llength $unannotated] > 0} {
    fail "$spef has no parasitics for [llength $unannotated] loaded drivers, for example [lrange $unannotated 0 4]"
}

# CONSTRAINTS
# write_timing_model adds the clock port's driving cell to every arc, so the models read a copy of
# the functional constraints without set_driving_cell. A continued command is dropped whole.
if {$view in {ss tt ff}} {
    set copies {}
    foreach sdc $sdc_files {
        set copy $stage_dir/work/[file rootname [file tail $sdc]]_$view\_undriven.sdc
        set kept {}
        set dropping 0
        foreach line [split [read [open $sdc]] "\n"] {
            if {[regexp {^\s*set_driving_cell\M} $line]} {
                set dropping 1
            }
            if {!$dropping} {
                lappend kept $line
            } elseif {![string match {*\\} $line]} {
                set dropping 0
            }
        }
        set output [open $copy w]
        puts -nonewline $output [join $kept "\n"]
        close $output
        if {[string match *set_driving_cell* [read [open $copy]]]} {
            fail "$copy still sets a driving cell"
        }
        lappend copies $copy
    }
    set sdc_files $copies
}

# The port budgets take the clocks' mean arrival as the tree stands
set ::clock_tree_built 1
foreach sdc $sdc_files {
    check_view $sdc
    utl::teeStringBegin
    read_sdc $sdc
    set log [utl::teeStringEnd]
    foreach line [split $log "\n"] {
        if {[regexp {WARNING STA-\d+\] .*(not found|no valid objects)} $line]} {
            fail "$sdc: $line"
        }
    }
}
set_propagated_clock [all_clocks]

# MODE CONSTRAINTS
if {$view in {func shift}} {
    set output $stage_dir/$top\_$view.sdc
    write_sdc -no_timestamp -digits 3 $output
    check_view $output
    set text [read [open $output]]
    foreach clock {clk hclk} {
        if {![regexp "create_clock -name $clock " $text] ||
            ![regexp "set_propagated_clock \\\[get_clocks \\{$clock\\}\\\]" $text]} {
            fail "$output does not create $clock as a propagated clock"
        }
    }

    # Read back, so that a name written in a form that no reader finds fails here
    utl::teeStringBegin
    set result [catch {read_sdc $output} message]
    set log [utl::teeStringEnd]
    if {$result || [regexp {WARNING STA-\d+\] [^\n]*(not found|no valid objects)} $log line]} {
        fail "$output does not read back: [expr {$result ? $message : $line}]"
    }
    puts "constraints: $output"
    exit 0
}

# TIMING MODEL
# The loads that the constraints set after the parasitics count only once these are read again
read_parasitics
set model $stage_dir/$top\_$view.lib
write_timing_model -library_name $top\_$view -cell_name $top $model
check_view $model
set text [read [open $model]]
if {![regexp "cell \\(\"$top\"\\)" $text] || ![regexp {timing_type\s*:\s*rising_edge} $text]} {
    fail "$model has no cell $top with clock-to-output arcs"
}
puts "timing model: $model"
