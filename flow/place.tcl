source flow/common.tcl
source flow/timing.tcl
load_stage pdn
read_timing
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# The room kept for hold buffers only steers global placement. The legaliser takes a partial blockage
# as a full one and then fails on the cells inside it.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# SCAN CHAINS
source flow/scan_stitch.tcl
check_unconstrained

# REPAIR
buffer_ports
repair_design
repair_tie_fanout -separation 1 [lindex $::env(TIE_HIGH) 0]/[lindex $::env(TIE_HIGH) 1]
repair_tie_fanout -separation 1 [lindex $::env(TIE_LOW) 0]/[lindex $::env(TIE_LOW) 1]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose -report_file_name $stage_dir/check_placement.rpt} result]} {
    fail "check_placement: $result"
}
check_macros
connect_supplies
check_supplies
save_stage place
write_verilog $stage_dir/$top\_place.v

# TIMING AT SS
# The flow leaves scan_en and test_mode free, as repair saw them. The functional view holds both
# low, as sign-off's func mode does.
proc timing_summary {view} {
    estimate_parasitics -placement
    report_checks -corner ss -path_delay max -group_path_count 5 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $::stage_dir/setup_paths_$view.rpt
    report_checks -corner ff -path_delay min -group_path_count 5 -endpoint_path_count 1 \
        -digits 1 > $::stage_dir/hold_paths_$view.rpt

    puts $::summary "SETUP AT SS, $view"
    puts $::summary [format "%-8s %10s %12s %10s %10s" clock "WNS ps" "TNS ps" endpoints failing]
    foreach clock {clk hclk} {
        set worst ""
        set total 0.0
        set failing 0
        set ends 0
        foreach path [find_timing_paths -corner ss -path_delay max -path_group $clock -group_path_count 100000 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            incr ends
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        puts $::summary [format "%-8s %10.1f %12.1f %10d %10d" $clock $worst $total $ends $failing]
    }

    # Worst five endpoints over every path group, with the cells on each path
    set worst_paths {}
    foreach path [find_timing_paths -corner ss -path_delay max -group_path_count 5 -endpoint_path_count 1] {
        lappend worst_paths [list [get_property $path slack] $path]
    }
    puts $::summary [format "%9s %6s  %s" "slack ps" stages "start -> end"]
    foreach entry [lrange [lsort -real -index 0 $worst_paths] 0 4] {
        lassign $entry slack path
        set stages 0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
                incr stages
            }
        }
        puts $::summary [format "%9.1f %6d  %s -> %s" $slack $stages \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    puts $::summary ""
}

set summary [open $stage_dir/summary.rpt w]
timing_summary scan_free
set_case_analysis 0 [get_ports {scan_en test_mode}]
timing_summary functional

# SIZE
set cells 0
set physical 0
set slvt 0
set cell_area 0
set macro_area 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
        incr physical
        set cell_area [expr {$cell_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts $summary [format "placed cells       %8d" $cells]
puts $summary [format "taps and endcaps   %8d" $physical]
puts $summary [format "macros             %8d  %.0f um2" $macros $macro_area]
puts $summary [format "cell area          %8.0f um2" $cell_area]
puts $summary [format "core area          %8.0f um2" $core_area]
puts $summary [format "utilisation        %8.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "SLVT share         %8.1f %%  (limit $::env(SLVT_LIMIT_PCT) %%)" [expr {100.0 * $slvt / $cells}]]
if {100.0 * $slvt / $cells > $::env(SLVT_LIMIT_PCT)} {
    fail "SLVT share [format %.1f [expr {100.0 * $slvt / $cells}]] % is above $::env(SLVT_LIMIT_PCT) %"
}

# PICTURE
save_image -resolution 0.1 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $stage_dir/$top\_place.png

# DROP ESTIMATE
# The kit gives M8 and M9 no resistance, so they take the extraction rules' values here. Cells draw
# their SS power at the default activity, and every bank its planning figure of 3 mW.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power 3e-3 -corner ss
    }
}
foreach net {VDD VSS} {
    utl::teeStringBegin
    analyze_power_grid -net $net -corner ss -voltage_file $stage_dir/$net.voltage.csv
    set log [utl::teeStringEnd]
    regexp {Worstcase IR drop:\s+(\S+)} $log -> drop
    regexp {Percentage drop\s*:\s+(\S+)} $log -> percent
    puts $summary [format "%-4s worst drop  %6.1f mV  %5.2f %%" $net [expr {$drop * 1000}] $percent]
}

# CONGESTION ESTIMATE
# Global routing after the checkpoint is written, for its overflow figures only
set_global_routing_layer_adjustment M2-M7 0.25
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $stage_dir/congestion.rpt
set log [utl::teeStringEnd]
foreach line [split $log "\n"] {
    if {[regexp {^Total\s} $line]} {
        puts $summary "global route       [regsub -all {\s+} $line { }]"
    }
}
close $summary
