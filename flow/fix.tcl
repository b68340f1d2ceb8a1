source flow/common.tcl
source flow/timing.tcl
source flow/reroute.tcl
load_stage repair

# ROUTING FIX ON THE REPAIRED DATABASE
# Where the repair stage's detailed route ended with violations, the nets that a marker names and the
# nets of every cell within FIX_REACH_UM of a marker lose their wires and are routed again on their
# global guides, with every other wire kept. Above FIX_LOCAL_MAX markers, every signal net loses its
# wires instead and only the clock nets that no marker names keep theirs: on run route6's repaired
# database, 2,806 markers cleared locally came back as 3,152 after two iterations, and a route that
# keeps most wires stalled at the same count for 60 iterations. This runs for up to FIX_ROUNDS rounds,
# and the stage fails if violations remain. A database without violations passes through unchanged.
set ::env(SLOW_LIBS) $::env(CLOSE_SLOW_LIBS)
set ::env(FAST_LIBS) $::env(CLOSE_FAST_LIBS)
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

proc read_markers {report} {
    set markers {}
    set nets {}
    foreach line [split [read [open $report]] \n] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    lappend nets $name
                }
            }
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
            lappend markers [list [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
        } elseif {[regexp {violation type:} $line]} {
            continue
        } elseif {[string trim $line] ne ""} {
            fail "unparsed line in $report: $line"
        }
    }
    return [list $markers [lsort -unique $nets]]
}

proc clear_marked_wires {markers nets} {
    set cleared [dict create]
    foreach name $nets {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            set net [$::block findNet [string map {\\ {}} $name]]
        }
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set cleared [$net getName] $net
        }
    }

    set bin_size [dbu 5]
    set bins [dict create]
    foreach inst [$::block getInsts] {
        lassign [$inst getLocation] x y
        dict lappend bins [list [expr {$x / $bin_size}] [expr {$y / $bin_size}]] $inst
    }
    set reach [dbu $::env(FIX_REACH_UM)]
    foreach box $markers {
        lassign $box x1 y1 x2 y2
        set x_low [expr {$x1 - $reach}]
        set y_low [expr {$y1 - $reach}]
        set x_high [expr {$x2 + $reach}]
        set y_high [expr {$y2 + $reach}]
        for {set column [expr {$x_low / $bin_size - 1}]} {$column <= $x_high / $bin_size} {incr column} {
            for {set row [expr {$y_low / $bin_size - 1}]} {$row <= $y_high / $bin_size} {incr row} {
                if {![dict exists $bins [list $column $row]]} continue
                foreach inst [dict get $bins [list $column $row]] {
                    set other [$inst getBBox]
                    if {[$other xMax] < $x_low || [$other xMin] > $x_high || [$other yMax] < $y_low || [$other yMin] > $y_high} continue
                    foreach iterm [$inst getITerms] {
                        set net [$iterm getNet]
                        if {$net ne "NULL" && ![$net isSpecial]} {
                            dict set cleared [$net getName] $net
                        }
                    }
                }
            }
        }
    }
    dict for {name net} $cleared {
        destroy_wires $net
    }
    return [dict size $cleared]
}

# Every signal net loses its wires, and the clock nets keep theirs unless a marker names them, so that
# the clock latencies stay those that the repair stage timed
proc clear_signal_wires {nets} {
    set named [dict create]
    foreach name $nets {
        dict set named $name 1
        dict set named [string map {\\ {}} $name] 1
    }
    set cleared 0
    set kept 0
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        if {[$net getSigType] eq "CLOCK" && ![dict exists $named [$net getName]]} {
            incr kept
            continue
        }
        destroy_wires $net
        incr cleared
    }
    if {$kept == 0} {
        fail "no clock net found to keep"
    }
    puts $::summary [format "clock nets kept    %6d" $kept]
    return $cleared
}

set summary [open $stage_dir/summary.rpt w]
set report $build_dir/repair/drc.rpt
if {![file exists $report]} {
    fail "no routing report at $report"
}
file copy -force $report $stage_dir/drc.rpt
for {set round 1} {1} {incr round} {
    lassign [read_markers $stage_dir/drc.rpt] markers nets
    puts $summary [format "round %d: %6d violations, %6d nets named" $round [llength $markers] [llength $nets]]
    if {[llength $markers] == 0} break
    if {$round > $::env(FIX_ROUNDS)} {
        close $summary
        fail "[llength $markers] routing violations left after $::env(FIX_ROUNDS) rounds"
    }
    if {[llength $markers] > $::env(FIX_LOCAL_MAX)} {
        puts $summary [format "nets rerouted      %6d (every signal net)" [clear_signal_wires $nets]]
    } else {
        puts $summary [format "nets rerouted      %6d" [clear_marked_wires $markers $nets]]
    }
    route_changed $summary
}
save_stage fix

# TIMING ON EXTRACTED WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/$top\_fix.spef
foreach corner {ss ff} {
    read_spef -corner $corner $stage_dir/$top\_fix.spef
}
puts $summary [format "%-14s %-14s %10s %12s %10s %12s" step mode "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
puts $summary [format "%-14s %-14s %10s %12s %10s %12s" "" "" "ps at SS" "ps at SS" "ps at FF" "ps at FF"]
slack_summary fixed {}
close $summary
