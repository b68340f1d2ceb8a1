source flow/common.tcl
source flow/timing.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]

# CORNERS
# The limits hold at every corner, so TT is read beside the flow's SS and FF
suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1140
set corners {ss tt ff}
define_corners {*}$corners
foreach corner $corners libraries [list $::env(CLOSE_SLOW_LIBS) $::env(CLOSE_TYPICAL_LIBS) $::env(CLOSE_FAST_LIBS)] {
    foreach library $libraries {
        read_liberty -corner $corner $library
    }
}
source $::env(RC_TCL)
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# PARASITICS
# A routed database is extracted, a placed one estimated with the clock on M5
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $stage_dir/clock_report.spef
    foreach corner $corners {
        read_spef -corner $corner $stage_dir/clock_report.spef
    }
    set source "extracted wires"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set source "placement estimate, clock wires as M5"
}

# SINKS
# Flop and macro clock pins are the tree's sinks and set the skew. Clock gate inputs sit higher in the
# tree and are listed for their insertion only.
proc sink_kind {pin} {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} {
        return macro
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return gate
    }
    return flop
}

sta::worst_slack_cmd max
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}

# Timing counts a bank as a register by its read clock only
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
            dict set sinks [get_full_name $pin] $pin
        }
    }
}
foreach pin [get_pins -hierarchical */CLK] {
    if {[sink_kind $pin] eq "gate"} {
        dict set sinks [get_full_name $pin] $pin
    }
}

# Late arrival of the rising edge at every sink, by clock and corner, in ps
set arrivals [dict create]
foreach pin [dict values $sinks] {
    set kind [sink_kind $pin]
    set vertex [lindex [$pin vertices] 0]
    dict for {key seconds} [::clock_arrival::edges $vertex rise max] {
        lassign $key clock corner edge
        if {$edge ne "rise"} continue
        dict lappend arrivals [list $clock $corner] [list [expr {$seconds * 1e12}] $kind [get_full_name $pin]]
    }
}

set limit_insertion $::env(CLOCK_INSERTION_LIMIT_PS)
set limit_skew $::env(CLOCK_SKEW_LIMIT_PS)
set report [open $::env(REPORT) w]
set broken {}
puts $report "Clock insertion and skew from $::env(DATABASE)"
puts $report "Parasitics: $source. Late arrival of the rising edge at each clock pin."
puts $report "Limits: insertion $limit_insertion ps and skew $limit_skew ps at every sink, flops and macros."
puts $report ""

# REPORT
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
    foreach corner $corners {
        set section "$clock at [string toupper $corner]"
        if {![dict exists $arrivals [list $clock $corner]]} {
            lappend broken "$section: no sink has an arrival"
            puts $report "$section\n  no sink has an arrival\n"
            continue
        }
        set entries [dict get $arrivals [list $clock $corner]]
        puts $report $section
        puts $report [format "  %-6s %6s %9s %9s %9s" kind sinks "min ps" "mean ps" "max ps"]
        set tree {}
        foreach kind {flop macro gate} {
            set times [lmap entry $entries {
                if {[lindex $entry 1] ne $kind} continue
                lindex $entry 0
            }]
            if {[llength $times] == 0} continue
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts $report [format "  %-6s %6d %9.1f %9.1f %9.1f" $kind [llength $times] \
                [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
            if {$kind ne "gate"} {
                lappend tree {*}[lmap entry $entries {
                    if {[lindex $entry 1] ne $kind} continue
                    set entry
                }]
            }
        }
        if {[llength $tree] == 0} {
            lappend broken "$section: no flop or macro sink"
            continue
        }
        set tree [lsort -real -index 0 $tree]
        set earliest [lindex $tree 0 0]
        set latest [lindex $tree end 0]
        set skew [expr {$latest - $earliest}]
        puts $report [format "  insertion %.1f ps, skew %.1f ps" $latest $skew]
        puts $report "  latest sinks"
        foreach entry [lrange [lreverse $tree] 0 4] {
            puts $report [format "    %8.1f  %-5s %s" {*}$entry]
        }
        puts $report "  earliest sinks"
        foreach entry [lrange $tree 0 4] {
            puts $report [format "    %8.1f  %-5s %s" {*}$entry]
        }
        puts $report ""
        if {$latest > $limit_insertion} {
            lappend broken [format "%s: insertion %.1f ps is above %s ps" $section $latest $limit_insertion]
        }
        if {$skew > $limit_skew} {
            lappend broken [format "%s: skew %.1f ps is above %s ps" $section $skew $limit_skew]
        }
    }
}

if {[llength $broken] > 0} {
    puts $report "FAILED"
    foreach line $broken {
        puts $report "  $line"
    }
} else {
    puts $report "PASSED"
}
close $report
puts [read [open $::env(REPORT)]]
if {[llength $broken] > 0} {
    exit 1
}
