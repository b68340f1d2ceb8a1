source flow/common.tcl
source flow/timing.tcl
load_stage route

# REPAIR ON THE ROUTED DATABASE
# Timing is read on the wires that the route stage extracted. Where slew, setup at SS or hold at FF
# misses in either mode, repair adds or resizes cells, only those move, and only their nets and their
# neighbours' are routed again.
set ::env(SLOW_LIBS) $::env(CLOSE_SLOW_LIBS)
set ::env(FAST_LIBS) $::env(CLOSE_FAST_LIBS)
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
foreach cell [get_lib_cells -quiet */HB*xp67_ASAP7_75t_*] {
    unset_dont_use $cell
}

proc read_extracted {spef} {
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}
set spef $build_dir/route/$top\_route.spef
read_extracted $spef

set summary [open $stage_dir/summary.rpt w]
puts $summary [format "%-14s %-14s %10s %12s %10s %12s" step mode "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
puts $summary [format "%-14s %-14s %10s %12s %10s %12s" "" "" "ps at SS" "ps at SS" "ps at FF" "ps at FF"]
slack_summary routed {}

# Each net's pins with their cells' masters and places, to find the nets that repair touches
proc net_pins {} {
    set pins [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set entries {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend entries [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $entries]
    }
    return $pins
}
set pins_before [net_pins]
set status [dict create]
foreach inst [$block getInsts] {
    dict set status [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
}

# REPAIR
# Slew is repaired with a margin, because sign-off's extraction read a few pins 1 ps over the kit's
# 320 ps limit where this one read them under it (run route4)
global_route -start_incremental
set cells_before [llength [$block getInsts]]
repair_design -slew_margin $::env(ROUTED_SLEW_MARGIN_PCT) -cap_margin $::env(ROUTED_SLEW_MARGIN_PCT)
repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN_PS) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN_PS) -max_buffer_percent 2 -verbose
read_constraints $::env(SHIFT_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN_PS) -max_buffer_percent 2 -verbose
read_constraints $::env(SDC_FILES)
puts $summary [format "cells added        %6d" [expr {[llength [$block getInsts]] - $cells_before}]]

# Where repair changed nothing, the routed database is kept as it is
set untouched 1
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $status $name] || [lindex [dict get $status $name] 1] ne [[$inst getMaster] getName]} {
        set untouched 0
        break
    }
}
if {$untouched} {
    puts $summary "no repair needed"
    close $summary
    file copy -force $spef $stage_dir/$top\_repair.spef
    save_stage repair
    exit 0
}

# LEGALISATION
# Cells that repair left as they were stay where they are while the new and resized ones are legalised
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $status $name]} continue
    lassign [dict get $status $name] placement master
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {$placement eq "PLACED"} {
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
puts $summary [format "cells resized      %6d" $resized]
if {[catch {check_placement -verbose -report_file_name $stage_dir/check_placement.rpt} result]} {
    fail "check_placement: $result"
}

# REROUTE
proc destroy_wires {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

set pins_after [net_pins]
set rerouted [dict create]
set changed [dict create]
dict for {name entries} $pins_after {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $entries} continue
    dict set rerouted $name 1
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $status $name] || [lindex [dict get $status $name] 1] ne [[$inst getMaster] getName]} {
        dict set changed $name 1
    }
}

# On a trial with run route1's database the router stopped with DRT-1231 on an old flop's pin beside a
# new hold buffer, and finding every access point again left 22,000 violations. The cells that touch a
# new or resized cell therefore lose their wires too.
set bins [dict create]
set bin_size [dbu 5]
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict lappend bins [list [expr {$x / $bin_size}] [expr {$y / $bin_size}]] $inst
}
set reach [dbu $::env(ROUTED_REROUTE_REACH_UM)]
foreach name [dict keys $changed] {
    set box [[$block findInst $name] getBBox]
    set x_low [expr {[$box xMin] - $reach}]
    set y_low [expr {[$box yMin] - $reach}]
    set x_high [expr {[$box xMax] + $reach}]
    set y_high [expr {[$box yMax] + $reach}]
    for {set column [expr {$x_low / $bin_size - 1}]} {$column <= $x_high / $bin_size} {incr column} {
        for {set row [expr {$y_low / $bin_size - 1}]} {$row <= $y_high / $bin_size} {incr row} {
            if {![dict exists $bins [list $column $row]]} continue
            foreach inst [dict get $bins [list $column $row]] {
                set other [$inst getBBox]
                if {[$other xMax] < $x_low || [$other xMin] > $x_high || [$other yMax] < $y_low || [$other yMin] > $y_high} continue
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial]} {
                        dict set rerouted [$net getName] 1
                    }
                }
            }
        }
    }
}
foreach name [dict keys $rerouted] {
    destroy_wires [$block findNet $name]
}
puts $summary [format "cells changed      %6d" [dict size $changed]]
puts $summary [format "nets rerouted      %6d" [dict size $rerouted]]

global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
connect_supplies
check_supplies

# Should a pin still have no access, its cell's nets lose their wires too and the route runs again
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    if {$attempt >= 3 || ![regexp {Pin (\S+) does not have access point} $log -> pin]} {
        fail "detailed routing stopped on attempt $attempt: $message"
    }
    puts $summary "detailed route attempt $attempt stopped at $pin"
    regsub -all {\\} $pin {} pin
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            destroy_wires $net
        }
    }
}
set violations [llength [regexp -all -inline -line {^\s*violation type:} [read [open $stage_dir/drc.rpt]]]]
puts $summary [format "routing violations %6d" $violations]
save_stage repair

# TIMING ON EXTRACTED WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/$top\_repair.spef
read_extracted $stage_dir/$top\_repair.spef
slack_summary repaired {}
puts $summary "shift_free also times the paths from scan_en and test_mode, so only its hold figures apply"
close $summary
