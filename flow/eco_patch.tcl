source flow/common.tcl
source flow/timing.tcl
source flow/reroute.tcl
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# The fill goes, and comes back in the final stage
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
set pins_before [net_pins]
set status [dict create]
foreach inst [$block getInsts] {
    dict set status [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] [$inst getLocation]]
}

# EDITS
# The change list names base objects as the base's netlist does, and new ones after the patched netlist
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name in the database"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        fail "no net $name in the database"
    }
    return $net
}

proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        fail "no master $name"
    }
    return $master
}

set new_cells {}
set new_flops {}
set clock_sources [dict create]

proc eco_net {name} {
    odb::dbNet_create $::block $name
}

proc eco_cell {name master} {
    set inst [odb::dbInst_create $::block [find_master $master] $name]
    if {$inst eq "NULL"} {
        fail "cannot create $name, which the database may already hold"
    }
    lappend ::new_cells $inst
}

proc eco_connect {inst pin net} {
    set iterm [[find_inst $inst] findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "$inst has no pin $pin"
    }
    $iterm connect [find_net $net]
}

# A new register becomes the scan flop of its drive, as the flow's scan swap does
proc eco_box {name master} {
    if {![regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} $master -> drive suffix]} {
        fail "new register $name has master $master, which has no scan twin here"
    }
    set flop [odb::dbInst_create $::block [find_master SDFHx${drive}_$suffix] $name]
    [$flop findITerm SE] connect [[$::block findBTerm scan_en] getNet]
    lappend ::new_cells $flop
    lappend ::new_flops $flop
}

# Only the base's own loads move. A new cell that reads the old net, the select in front of it for
# one, keeps the old function.
proc eco_move_loads {old new} {
    set old_net [find_net $old]
    set new_net [find_net $new]
    foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal] || ![dict exists $::status [[$iterm getInst] getName]]} continue
        $iterm disconnect
        $iterm connect $new_net
    }
    foreach bterm [$old_net getBTerms] {
        $bterm disconnect
        $bterm connect $new_net
    }
}

proc eco_move_load {inst pin net} {
    set iterm [[find_inst $inst] findITerm $pin]
    $iterm disconnect
    $iterm connect [find_net $net]
}

proc eco_endpoint {inst pin net} {
    set iterm [[find_inst $inst] findITerm $pin]
    $iterm disconnect
    $iterm connect [find_net $net]
}

proc eco_port {port net} {
    set bterm [$::block findBTerm $port]
    $bterm disconnect
    $bterm connect [find_net $net]
}

proc eco_clock {inst source} {
    dict set ::clock_sources $inst $source
}

source $::env(ECO_CHANGES)
set added [llength $new_cells]

# DEAD LOGIC
# Gates whose outputs reach nothing are removed, until none is left. Flops, clock gates and macros stay.
set removed 0
set removed_names {}
while {1} {
    set dead {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} continue
        set outputs 0
        set used 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]] > 0} {
                set used 1
            }
            foreach other [$net getITerms] {
                if {![$other isOutputSignal]} {
                    set used 1
                }
            }
        }
        if {$outputs > 0 && !$used} {
            lappend dead $inst
        }
    }
    if {[llength $dead] == 0} break
    foreach inst $dead {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend nets $net
            }
        }
        if {[dict exists $status [$inst getName]]} {
            incr removed
            lappend removed_names [$inst getName]
        } else {
            incr added -1
        }
        set new_index [lsearch -exact $new_cells $inst]
        if {$new_index >= 0} {
            set new_cells [lreplace $new_cells $new_index $new_index]
        }
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
}

# PLACES OF NEW CELLS
# Each new cell starts at the mean place of the placed cells it connects to, in a few rounds so that
# chains of new cells settle between their ends
# A new input buffer goes beside its port
proc neighbours_mean {inst placed} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND CLOCK}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[[$inst getMaster] getName] ne "BUFx2_ASAP7_75t_R" || [$iterm isOutputSignal]} {
            set bterms {}
        } else {
            set bterms [$net getBTerms]
        }
        foreach bterm $bterms {
            set box [$bterm getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ![dict exists $placed $other_inst]} continue
            lassign [dict get $placed $other_inst] other_x other_y
            incr x $other_x
            incr y $other_y
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED LOCKED FIRM}} {
        dict set placed $inst [$inst getLocation]
    }
}
for {set round 0} {$round < 6} {incr round} {
    foreach inst $new_cells {
        set place [neighbours_mean $inst $placed]
        if {$place ne {}} {
            dict set placed $inst $place
        }
    }
}
foreach inst $new_cells {
    if {![dict exists $placed $inst]} {
        fail "new cell [$inst getName] connects to nothing placed"
    }
    $inst setLocation {*}[dict get $placed $inst]
    $inst setPlacementStatus PLACED
}

# CLOCKS OF NEW FLOPS
# A new flop takes the clock net of the nearest flop with the same clock source, that is, the same port
# or the same clock gate output, so it hangs on an existing leaf of its own clock
proc clock_source {net} {
    if {[dict exists $::sources $net]} {
        return [dict get $::sources $net]
    }
    set source ""
    foreach bterm [$net getBTerms] {
        set source [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {$source ne "" || ![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set source [clock_source [[$driver findITerm A] getNet]]
        } else {
            set source "[$driver getName]/[[$iterm getMTerm] getName]"
        }
    }
    dict set ::sources $net $source
    return $source
}

proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

set sources [dict create]
set old_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $new_flops $inst] < 0} {
        lappend old_flops $inst
    }
}
set clock_report {}
foreach flop $new_flops {
    set name [$flop getName]
    if {![dict exists $clock_sources $name]} {
        fail "new flop $name has no clock source"
    }
    regsub -all {\\} [dict get $clock_sources $name] {} wanted
    set best ""
    foreach other $old_flops {
        set net [[$other findITerm CLK] getNet]
        regsub -all {\\} [clock_source $net] {} source
        if {$source ne $wanted} continue
        if {$best eq "" || [distance $flop $other] < [distance $flop $best]} {
            set best $other
        }
    }
    if {$best eq ""} {
        fail "no flop of the base is clocked from $wanted, for new flop $name"
    }
    set leaf [[$best findITerm CLK] getNet]
    [$flop findITerm CLK] connect $leaf
    lappend clock_report [list $name [$leaf getName] [$best getName] [microns [distance $flop $best]]]
}

# SCAN
# A new flop goes into the chain of its clock right after the nearest flop that has a successor, so no
# chain ends on it. The chain report of the base is rewritten with the new counts and parities.
proc root_port {net} {
    set source [clock_source $net]
    while {[string first / $source] >= 0} {
        set gate [$::block findInst [string range $source 0 [expr {[string last / $source] - 1}]]]
        set source [clock_source [[$gate findITerm CLK] getNet]]
    }
    return $source
}

set chain_of [dict create]
set chain_lines {}
set chain_report [open $::env(ECO_CHAIN_REPORT) r]
gets $chain_report header
while {[gets $chain_report line] >= 0} {
    lappend chain_lines $line
}
close $chain_report
# The nets that a flop output reaches through buffers and hold delay cells
proc buffered_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [lsearch -exact $nets $output] < 0} {
                lappend nets $output
            }
        }
    }
    return $nets
}

# Walk forward along the chain to the scan_out port
proc chain_index {flop} {
    set inst $flop
    for {set steps 0} {$steps < 100000} {incr steps} {
        set next ""
        foreach net [buffered_nets [[$inst findITerm QN] getNet]] {
            foreach bterm [$net getBTerms] {
                if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
                    return $index
                }
            }
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $inst} {
                    set next [$iterm getInst]
                }
            }
        }
        if {$next eq ""} {
            fail "flop [$flop getName] is on no chain"
        }
        set inst $next
    }
    fail "chain of [$flop getName] does not end"
}

set scan_report {}
foreach flop $new_flops {
    set root [root_port [[$flop findITerm CLK] getNet]]
    set best ""
    set successor ""
    foreach other $old_flops {
        if {[root_port [[$other findITerm CLK] getNet]] ne $root} continue
        set next ""
        foreach iterm [[[$other findITerm QN] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $other} {
                set next $iterm
            }
        }
        if {$next eq ""} continue
        if {$best eq "" || [distance $flop $other] < [distance $flop $best]} {
            set best $other
            set successor $next
        }
    }
    if {$best eq ""} {
        fail "no chain flop on $root for new flop [$flop getName]"
    }
    [$flop findITerm SI] connect [[$best findITerm QN] getNet]
    # The scan_en port may meet only its input buffer, so a new flop takes the enable net of the flop it
    # follows, a leaf of the enable's buffer tree
    set enable [$flop findITerm SE]
    $enable disconnect
    $enable connect [[$best findITerm SE] getNet]
    $successor disconnect
    $successor connect [[$flop findITerm QN] getNet]
    set index [chain_index $flop]
    # The report's columns have fixed widths, so only the count and parity columns are rewritten and the
    # flop names keep their escapes
    set line [lindex $chain_lines $index]
    set count [expr {[string trim [string range $line 13 18]] + 1}]
    set parity [expr {$count % 2 ? "inverted" : "true"}]
    lset chain_lines $index "[string range $line 0 12][format "%6d %-9s" $count $parity][string range $line 29 end]"
    lappend scan_report [list [$flop getName] $index [$best getName]]
}
set chain_report [open $stage_dir/scan_chains.rpt w]
puts $chain_report $header
foreach line $chain_lines {
    puts $chain_report $line
}
close $chain_report

# LEGALISATION
# Only the new cells move: every cell of the base is locked while they are legalised
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name] && [lindex [dict get $status $name] 0] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name] && [lindex [dict get $status $name] 0] eq "PLACED"} {
        $inst setPlacementStatus PLACED
    }
}
if {[catch {check_placement -verbose -report_file_name $stage_dir/check_placement.rpt} result]} {
    fail "check_placement: $result"
}
connect_supplies
check_supplies

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name] && [lindex [dict get $status $name] 2] ne [$inst getLocation]} {
        incr moved
    }
}

set report [open $stage_dir/patch.rpt w]
puts $report [format "cells added        %6d" $added]
puts $report [format "cells removed      %6d" $removed]
puts $report [format "cells moved        %6d" $moved]

# A placed copy without routing, for a quick proof of the edits
if {[info exists ::env(ECO_PLACED_ONLY)]} {
    close $report
    save_stage patch
    exit 0
}

# ROUTING
# The new cells' nets, the nets whose pins changed and the nets of their neighbours are routed again
set rerouted [clear_changed_wires $pins_before [lmap inst $new_cells {$inst getName}]]
puts $report [format "nets rerouted      %6d" [llength $rerouted]]
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
route_changed $report

# The guides of nets that kept their wires still describe the base, and the repair stage's resizer
# stopped on one of them (RSZ-0074, a route to 1 of 5 pins), so every net gets guides afresh
global_route -congestion_report_file $stage_dir/congestion_guides.rpt
save_stage route

foreach entry $clock_report {
    lassign $entry name leaf neighbour length
    puts $report [format "clock of %s: net %s, as %s, %.1f um away" $name $leaf $neighbour $length]
}
foreach entry $scan_report {
    lassign $entry name index after
    puts $report "scan: $name in chain $index after $after"
}
foreach name $removed_names {
    puts $report "removed $name"
}
close $report
puts "ECO PATCH: $added cells added, $removed removed, $moved of the base moved"

# TIMING ON EXTRACTED WIRES
# The same summary as the route stage gives, for the repair stage that follows
set ::env(SLOW_LIBS) $::env(CLOSE_SLOW_LIBS)
set ::env(FAST_LIBS) $::env(CLOSE_FAST_LIBS)
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/$top\_route.spef
foreach corner {ss ff} {
    read_spef -corner $corner $stage_dir/$top\_route.spef
}
set summary [open $stage_dir/summary.rpt w]
puts $summary [format "%-14s %-14s %10s %12s %10s %12s" step mode "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
puts $summary [format "%-14s %-14s %10s %12s %10s %12s" "" "" "ps at SS" "ps at SS" "ps at FF" "ps at FF"]
slack_summary routed {}
close $summary
