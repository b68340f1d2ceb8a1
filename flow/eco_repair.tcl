source flow/common.tcl
source flow/timing.tcl
source flow/reroute.tcl
load_stage route

# REPAIR OF THE TOUCHED CONES
# The base's repair stage estimates changed nets from global routes, which stopped on the ECO (a)
# database (RSZ-0074, a route to 1 of 5 pins of an unchanged net), and without the incremental router
# the first threshold swap crashed in its net callback. Here the router is started for its callbacks,
# changed nets are estimated from placement, setup is repaired by sizing, pin swaps and threshold swaps
# alone, and hold by delay cells. Where the base meets timing nothing is touched, so only the changed
# cones and the scan links of new flops move.
set ::env(SLOW_LIBS) $::env(CLOSE_SLOW_LIBS)
set ::env(FAST_LIBS) $::env(CLOSE_FAST_LIBS)
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
foreach cell [get_lib_cells -quiet */HB*xp67_ASAP7_75t_*] {
    unset_dont_use $cell
}
# Rounds of repair, each on the wires that the round before extracted, until setup at SS is met or
# ECO_REPAIR_ROUNDS have run. The first round reads the route stage's extraction.
set spef $build_dir/route/$top\_route.spef
for {set round 1} {$round <= $::env(ECO_REPAIR_ROUNDS)} {incr round} {
    global_route -start_incremental
    estimate_parasitics -placement
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
    if {$round == 1} {
        set summary [open $stage_dir/summary.rpt w]
        puts $summary [format "%-14s %-14s %10s %12s %10s %12s" step mode "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
        puts $summary [format "%-14s %-14s %10s %12s %10s %12s" "" "" "ps at SS" "ps at SS" "ps at FF" "ps at FF"]
        slack_summary routed {}
    }

    set pins_before [net_pins]
    set status [dict create]
    foreach inst [$block getInsts] {
        dict set status [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
    }

    # REPAIR
    set cells_before [llength [$block getInsts]]
    repair_design -slew_margin $::env(ROUTED_SLEW_MARGIN_PCT) -cap_margin $::env(ROUTED_SLEW_MARGIN_PCT)
    repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN_PS) -repair_tns 100 \
        -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
    repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN_PS) -max_buffer_percent 2 -verbose
    read_shift_constraints
    free_test_controls
    repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN_PS) -max_buffer_percent 2 -verbose
    read_constraints $::env(SDC_FILES)
    puts $summary [format "cells added        %6d" [expr {[llength [$block getInsts]] - $cells_before}]]

    # LEGALISATION
    # Cells that repair left as they were stay where they are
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
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $status $name] || [lindex [dict get $status $name] 1] ne [[$inst getMaster] getName]} {
            lappend changed $name
        }
    }
    set rerouted [clear_changed_wires $pins_before $changed]
    puts $summary [format "cells changed      %6d" [llength $changed]]
    puts $summary [format "nets rerouted      %6d" [llength $rerouted]]
    global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
    connect_supplies
    check_supplies
    route_changed $summary
    save_stage repair

    # TIMING ON EXTRACTED WIRES
    if {$round == 1} {
        define_process_corner -ext_model_index 0 X
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $stage_dir/$top\_repair.spef
    foreach corner {ss ff} {
        read_spef -corner $corner $stage_dir/$top\_repair.spef
    }
    set spef $stage_dir/$top\_repair.spef
    set step [expr {$round == 1 ? "repaired" : "repaired$round"}]
    slack_summary $step {}
    if {[lindex [dict get $::slacks $step func] 0] >= 0} break
}
puts $summary "shift_free also times the paths from scan_en and test_mode, so only its hold figures apply"
close $summary
