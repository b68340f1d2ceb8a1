source flow/common.tcl
source flow/timing.tcl
load_stage cts

set ::env(SLOW_LIBS) $::env(CLOSE_SLOW_LIBS)
set ::env(FAST_LIBS) $::env(CLOSE_FAST_LIBS)
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

set summary [open $stage_dir/summary.rpt w]
puts $summary [format "%-14s %-14s %10s %12s %10s %12s" step mode "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
puts $summary [format "%-14s %-14s %10s %12s %10s %12s" "" "" "ps at SS" "ps at SS" "ps at FF" "ps at FF"]

# GLOBAL ROUTE
set_global_routing_layer_adjustment M2-M7 $::env(ROUTE_LAYER_ADJUSTMENT)
pin_access
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $stage_dir/congestion.rpt
set log [utl::teeStringEnd]
set overflow ""
foreach line [split $log "\n"] {
    if {[regexp {^Total\s} $line]} {
        puts $summary "global route       [regsub -all {\s+} $line { }]"
        set overflow [lindex $line end]
    }
}
if {![string is integer -strict $overflow]} {
    fail "the global router's usage table was not found in its log"
}
if {$overflow > 0} {
    close $summary
    write_db $stage_dir/$top\_global_route.odb
    fail "global routing overflows on $overflow edges, see $stage_dir/congestion.rpt"
}
slack_summary global_route -global_routing

# REPAIR AT GLOBAL ROUTE
# The cells that repair changes are legalised and only their nets routed again
set cells_before [llength [$block getInsts]]
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt
puts $summary [format "cells added at global route  %6d" [expr {[llength [$block getInsts]] - $cells_before}]]
slack_summary global_repair -global_routing

# Far from closure, detailed routing only hides the cause
lassign [dict get $slacks global_repair func] setup_worst - hold_worst -
set hold_worst [expr {min($hold_worst, [lindex [dict get $slacks global_repair shift] 2])}]
if {$setup_worst < $::env(ROUTE_SETUP_FLOOR_PS) || $hold_worst < $::env(ROUTE_HOLD_FLOOR_PS)} {
    close $summary
    write_db $stage_dir/$top\_global_route.odb
    fail "after repair at global route, setup WNS is [format %.1f $setup_worst] ps and hold WNS\
        [format %.1f $hold_worst] ps, beyond the floors of $::env(ROUTE_SETUP_FLOOR_PS) and $::env(ROUTE_HOLD_FLOOR_PS) ps"
}
if {[catch {check_placement -verbose -report_file_name $stage_dir/check_placement.rpt} result]} {
    fail "check_placement: $result"
}
connect_supplies
check_supplies

# DETAILED ROUTE
detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
set violations [llength [regexp -all -inline -line {^\s*violation type:} [read [open $stage_dir/drc.rpt]]]]
puts $summary [format "routing violations %6d" $violations]

# The database goes out before extraction, which drops the router's patches
save_stage route

# TIMING ON EXTRACTED WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/$top\_route.spef
foreach corner {ss ff} {
    read_spef -corner $corner $stage_dir/$top\_route.spef
}
slack_summary routed {}
puts $summary "shift_free also times the paths from scan_en and test_mode, so only its hold figures apply"
close $summary
