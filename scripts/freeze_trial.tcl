source scripts/path_session.tcl
set trial $::env(TRIAL)
if {$trial ni {threshold sizing}} {
    fail "TRIAL is $trial, not threshold or sizing"
}

# STAGE SLACK AND SHARES
proc worst_slack {args} {
    set worst ""
    foreach path [find_timing_paths {*}$args -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        fail "a stage of the trial has no timed path"
    }
    return $worst
}

# Standard cells that are not filler, taps or end caps
proc logic_cells {} {
    set cells {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} {
            continue
        }
        if {[string match TAPCELL* [$master getName]]} {
            continue
        }
        lappend cells $inst
    }
    return $cells
}

proc slvt_share {} {
    set cells [logic_cells]
    set slvt 0
    foreach inst $cells {
        if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
            incr slvt
        }
    }
    return [expr {100.0 * $slvt / [llength $cells]}]
}

proc leakage_mw {} {
    utl::teeStringBegin
    report_power
    set lines [split [utl::teeStringEnd] "\n"]
    foreach line $lines {
        if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
            return [expr {1e3 * $leakage}]
        }
    }
    fail "report_power gave no total"
}

set a_pins [stage_pins [dict get $stages A]]
set s_pins [stage_pins [dict get $stages S]]
set stage_names [dict create]
foreach pin [concat $a_pins $s_pins] {
    dict set stage_names [get_full_name $pin] 1
}
set other_pins {}
foreach pin [all_registers -edge_triggered -data_pins] {
    if {![dict exists $stage_names [get_full_name $pin]]} {
        lappend other_pins $pin
    }
}
set report [open $stage_dir/$trial.rpt w]
puts $report "Trial $trial on $database, $spef, SS"
puts $report [format "%-24s %8s %8s %8s %8s %10s %8s" step "A" "A loop" "S" "other" "SLVT %" "leak mW"]
proc report_line {step} {
    puts $::report [format "%-24s %8.1f %8.1f %8.1f %8.1f %10.2f %8.3f" $step [worst_slack -to $::a_pins] \
        [worst_slack -from [get_cells -of_objects $::a_pins] -to $::a_pins] [worst_slack -to $::s_pins] \
        [worst_slack -to $::other_pins] [slvt_share] [leakage_mw]]
    flush $::report
}
report_line "frozen base"

# THRESHOLD BOUND
# Every cell of the A and S cones, launching registers included, goes to its SLVT twin. The twins share
# the footprint and pins, so the extracted wires still hold, and no threshold swap can give more.
if {$trial eq "threshold"} {
    set swapped 0
    foreach cell [get_fanin -to [concat $a_pins $s_pins] -flat -only_cells] {
        set master [get_property $cell ref_name]
        if {![regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL twin]} {
            continue
        }
        set library_cell [get_lib_cells -quiet */$twin]
        if {[llength $library_cell] == 0} {
            continue
        }
        replace_cell $cell $library_cell
        incr swapped
    }
    report_line "all cones SLVT"
    puts $report "cells swapped to SLVT: $swapped"
}

# SIZING AND THRESHOLD REPAIR
# The base's repair moves without buffering, held to A and S alone by a false path to every other
# endpoint in this session, with the largest patch cost as the margin. Cells are resized in place on
# the extracted wires, without legalisation or rerouting, so the figure is a bound from above. A
# threshold swap crashes in the router's net callback unless the incremental router has started.
if {$trial eq "sizing"} {
    source $::env(RC_TCL)
    set_routing_layers -signal M2-M7 -clock M4-M7
    global_route -start_incremental
    read_checked read_spef $spef
    set_false_path -to $other_pins
    set_false_path -to [all_outputs]
    repair_timing -setup -setup_margin $::env(TRIAL_MARGIN_PS) -repair_tns 100 \
        -skip_buffering -skip_gate_cloning -skip_buffer_removal -max_passes $::env(TRIAL_PASSES)
    unset_path_exceptions -to $other_pins
    unset_path_exceptions -to [all_outputs]
    report_line "cones sized, SLVT"
}
close $report
