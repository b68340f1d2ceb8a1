source flow/common.tcl
source flow/timing.tcl
source flow/reroute.tcl
source flow/stages.tcl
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
read_shift_constraints
free_test_controls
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
    file copy -force $spef $stage_dir/$top\_repair.spef
}
# LEGALISATION AND REROUTE
# Cells that repair left as they were stay where they are while the new and resized ones are legalised,
# and only the changed nets and their neighbours' are routed again
proc legalise_changed {status report_file} {
    set changed {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $status $name]} {
            lappend changed $name
            continue
        }
        lassign [dict get $status $name] placement master
        if {$master ne [[$inst getMaster] getName]} {
            lappend changed $name
        } elseif {$placement eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $status $name] && [lindex [dict get $status $name] 0] eq "PLACED"} {
            $inst setPlacementStatus PLACED
        }
    }
    if {[catch {check_placement -verbose -report_file_name $report_file} result]} {
        fail "check_placement: $result"
    }
    return $changed
}

proc reroute_changed {pins_before changed congestion_file} {
    set rerouted [clear_changed_wires $pins_before $changed]
    puts $::summary [format "cells changed      %6d" [llength $changed]]
    puts $::summary [format "nets rerouted      %6d" [llength $rerouted]]
    global_route -end_incremental -congestion_report_file $congestion_file
    connect_supplies
    check_supplies
    route_changed $::summary
    save_stage repair
}

proc extract_repaired {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::stage_dir/$::top\_repair.spef
    read_extracted $::stage_dir/$::top\_repair.spef
}

define_process_corner -ext_model_index 0 X
if {!$untouched} {
    set changed [legalise_changed $status $stage_dir/check_placement.rpt]
    reroute_changed $pins_before $changed $stage_dir/congestion.rpt
    extract_repaired
} else {
    save_stage repair
}
slack_summary repaired {}

# RESERVE FOR THE LATE CHANGES
# Stages A and S must hold the setup slack at SS that each late change costs before its own repair,
# plus room for legalisation and routing (doc/plan.rst, "Netlist freeze"). For one repair by sizing,
# pin swaps and threshold swaps, the stages' registers take their reserve as extra setup uncertainty at
# their clock pins, so every other endpoint keeps its usual margin. A pin's uncertainty replaces its
# clock's, so the clock's own is measured first.
proc endpoint_slack {pin} {
    set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        fail "no timed path to [get_full_name $pin]"
    }
    return [get_property [lindex $paths 0] slack]
}
proc reserve_report {step} {
    set figures {}
    foreach stage {A S} {
        set pins [stage_pins [dict get $::stages $stage]]
        set worst ""
        foreach path [find_timing_paths -to $pins -path_delay max -group_path_count 1 -endpoint_path_count 1] {
            if {$worst eq "" || [get_property $path slack] < $worst} {
                set worst [get_property $path slack]
            }
        }
        lappend figures $stage $worst
    }
    puts $::summary [format "%-14s %-14s %10.1f %12.1f" $step "A and S" {*}[dict values $figures]]
}
puts $summary [format "%-14s %-14s %10s %12s" "" "" "A ps at SS" "S ps at SS"]
reserve_report repaired

# A build that takes no late change holds no reserve, and its repair ends with the first round
if {$::env(RESERVE_A_PS) > 0 || $::env(RESERVE_S_PS) > 0} {
    global_route -start_incremental
    estimate_parasitics -placement
    read_extracted $stage_dir/$top\_repair.spef
    proc clock_pin {pin} {
        foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
            if {[get_property $other lib_pin_name] eq "CLK"} {
                return $other
            }
        }
        fail "register of [get_full_name $pin] has no CLK pin"
    }
    set clock_pins [dict create]
    dict for {stage patterns} $stages {
        set reserve $::env(RESERVE_$stage\_PS)
        foreach pin [stage_pins $patterns] {
            dict set clock_pins [clock_pin $pin] $reserve
        }
    }
    set probe [lindex [stage_pins [dict get $stages A]] 0]
    set probe_clock [clock_pin $probe]
    set slack_before [endpoint_slack $probe]
    set_clock_uncertainty -setup 0 $probe_clock
    set clock_uncertainty [expr {[endpoint_slack $probe] - $slack_before}]
    unset_clock_uncertainty -setup $probe_clock
    dict for {pin reserve} $clock_pins {
        set_clock_uncertainty -setup [expr {$clock_uncertainty + $reserve - $::env(ROUTED_SETUP_MARGIN_PS)}] $pin
    }
    puts $summary [format "reserve clock pins %6d, clock uncertainty %.1f ps" [dict size $clock_pins] $clock_uncertainty]

    set pins_before [net_pins]
    set status [dict create]
    foreach inst [$block getInsts] {
        dict set status [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
    }
    repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN_PS) -repair_tns 100 \
        -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
    foreach pin [dict keys $clock_pins] {
        unset_clock_uncertainty -setup $pin
    }
    repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN_PS) -max_buffer_percent 2 -verbose
    read_shift_constraints
    free_test_controls
    repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN_PS) -max_buffer_percent 2 -verbose
    read_constraints $::env(SDC_FILES)

    set changed [legalise_changed $status $stage_dir/check_placement_reserve.rpt]
    reroute_changed $pins_before $changed $stage_dir/congestion_reserve.rpt
    extract_repaired
    slack_summary reserved {}
    reserve_report reserved
}
puts $summary "shift_free also times the paths from scan_en and test_mode, so only its hold figures apply"
close $summary
