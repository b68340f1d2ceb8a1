source flow/common.tcl
source flow/timing.tcl
load_stage place

# Repair from here on may swap to SLVT, so those views are read as well
set ::env(SLOW_LIBS) $::env(CLOSE_SLOW_LIBS)
set ::env(FAST_LIBS) $::env(CLOSE_FAST_LIBS)
read_timing
set_routing_layers -signal M2-M7 -clock M4-M7

# The kit's clock wire figure is the M1 to M3 average. The tree runs on M4 to M7, where M5 is typical.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder gives the banks a tree of their own and clocks it apart from the flops. Their pins
# are taken off the clock net here and given leaf buffers of their own in the register tree once it is built.
set macro_clock_pins [dict create]
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        set net [$block findNet [get_full_name $port]]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                dict lappend macro_clock_pins [list [$inst getName] [$net getName]] $iterm
            }
        }
    }
}
foreach iterms [dict values $macro_clock_pins] {
    foreach iterm $iterms {
        $iterm disconnect
    }
}

# CLOCK TREES
set cells_before [llength [$block getInsts]]
# The builder's dummy loads stop it with CTS-0118 when two corners are read, so none are used
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable -apply_ndr root_only -repair_clock_nets -dont_use_dummy_load

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
}

# Walk up from a clock buffer to the port or gate that drives its tree
proc tree_root {inst} {
    while 1 {
        set net [input_net $inst]
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![string match clkbuf* [$inst getName]]} {
            return [$inst getName]
        }
    }
}

# Leaf buffers of each ungated tree, by the clock port at its root
set leaves [dict create]
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf* [$inst getName]]} continue
    dict lappend leaves [tree_root $inst] $inst
}

# Each bank's clock pins get a buffer beside it, fed from the net that feeds the nearest leaf buffer, so
# that they sit at the flops' depth without loading a leaf
dict for {key iterms} $macro_clock_pins {
    lassign $key name port
    if {![dict exists $leaves $port]} {
        fail "no leaf buffer of the $port tree to take the clock pins of $name"
    }
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] -> pin_x pin_y
        set x [expr {$x + $pin_x / [llength $iterms]}]
        set y [expr {$y + $pin_y / [llength $iterms]}]
    }
    set nearest ""
    set best 0
    foreach leaf [dict get $leaves $port] {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    set feed [input_net $nearest]
    if {$::env(CTS_MACRO_FEED_LEVEL) > 1} {
        set feed [input_net [[$feed getFirstOutput] getInst]]
    }
    foreach iterm $iterms {
        $iterm connect $feed
    }
    set pins [lmap iterm $iterms {get_pins "$name/[[$iterm getMTerm] getName]"}]
    insert_buffer -buffer_cell [[$nearest getMaster] getName] -load_pins $pins \
        -location [list [microns $x] [microns $y]] -buffer_name clkbuf_macro_$port -net_name clknet_macro_$port
    puts [format "%-28s fed beside %-24s %6.1f um away" $name [$nearest getName] [microns $best]]
}
set tree_cells [expr {[llength [$block getInsts]] - $cells_before}]

# CONSTRAINTS AFTER THE TREE
# Port budgets follow the built tree, so the SDC is read again with the flag that at_mean_arrival checks

set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
estimate_parasitics -placement

# The legaliser moves the new clock buffers onto rows before any repair sees them
detailed_placement
estimate_parasitics -placement
report_cts -out_file $stage_dir/cts.rpt

# REPAIR, FUNCTIONAL MODE
# Hold buffers may use the kit's HB delay cells, which the platform's *xp* pattern bars
foreach cell [get_lib_cells -quiet */HB*xp67_ASAP7_75t_*] {
    unset_dont_use $cell
}
set cells_before [llength [$block getInsts]]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 20 -verbose
set functional_cells [expr {[llength [$block getInsts]] - $cells_before}]

# REPAIR, SHIFT MODE
# scan_en and test_mode are freed after the shift constraints are read, because repair_design leaves a
# net that case analysis holds constant unbuffered. Hold is then also repaired on the paths from both pins.
set cells_before [llength [$block getInsts]]
read_shift_constraints
free_test_controls
estimate_parasitics -placement
repair_design
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 20 -verbose
set shift_cells [expr {[llength [$block getInsts]] - $cells_before}]

read_constraints $::env(SDC_FILES)

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose -report_file_name $stage_dir/check_placement.rpt} result]} {
    fail "check_placement: $result"
}
check_macros
connect_supplies
check_supplies
save_stage cts
write_verilog $stage_dir/$top\_cts.v

# TIMING
# Shift is timed as its SDC reads, and its hold once more with scan_en and test_mode free, as it was repaired
proc slack_summary {view} {
    estimate_parasitics -placement
    report_checks -corner ss -path_delay max -group_path_count 5 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $::stage_dir/setup_paths_$view.rpt
    report_checks -corner ff -path_delay min -group_path_count 5 -endpoint_path_count 1 \
        -digits 1 > $::stage_dir/hold_paths_$view.rpt
    set slow [sta::find_scene ss]
    set fast [sta::find_scene ff]
    set figures [list [sta::worst_slack_scene $slow max] [sta::total_negative_slack_scene_cmd $slow max] \
        [sta::worst_slack_scene $fast min] [sta::total_negative_slack_scene_cmd $fast min]]
    puts $::summary [format "%-12s %10.1f %12.1f %10.1f %12.1f" $view {*}[lmap value $figures {expr {$value * 1e12}}]]
}

set summary [open $stage_dir/summary.rpt w]
puts $summary [format "%-12s %10s %12s %10s %12s" mode "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
puts $summary [format "%-12s %10s %12s %10s %12s" "" "ps at SS" "ps at SS" "ps at FF" "ps at FF"]
slack_summary func
read_shift_constraints
slack_summary shift
free_test_controls
slack_summary shift_free
read_constraints $::env(SDC_FILES)
puts $summary "shift_free also times the paths from scan_en and test_mode, so only its hold figures apply"
puts $summary ""

# SIZE
set cells 0
set slvt 0
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts $summary [format "tree cells         %8d" $tree_cells]
puts $summary [format "functional repair  %8d" $functional_cells]
puts $summary [format "shift hold repair  %8d" $shift_cells]
puts $summary [format "placed cells       %8d" $cells]
puts $summary [format "utilisation        %8.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "SLVT share         %8.1f %%  (limit $::env(SLVT_LIMIT_PCT) %%)" [expr {100.0 * $slvt / $cells}]]
close $summary
if {100.0 * $slvt / $cells > $::env(SLVT_LIMIT_PCT)} {
    fail "SLVT share [format %.1f [expr {100.0 * $slvt / $cells}]] % is above $::env(SLVT_LIMIT_PCT) %"
}

save_image -resolution 0.1 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $stage_dir/$top\_cts.png
