# SCAN CHAINS
# Chains 0 to 14 take the clk flops and chain 15 the hclk flops. The clk flops are cut into vertical
# stripes of equal count, one a chain. A chain climbs the west half of its stripe and comes back down
# the east half, row band by row band, so it starts and ends near the south edge and its ports.
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set band_height [dbu 2.16]

# Clock root of a net: through clock gates and buffers up to a port
proc clock_root {net} {
    if {[dict exists $::roots $net]} {
        return [dict get $::roots $net]
    }
    set root ""
    foreach bterm [$net getBTerms] {
        set root [$bterm getName]
    }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            foreach pin {CLK A} {
                set input [$driver findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    set root [clock_root [$input getNet]]
                    break
                }
            }
        }
    }
    dict set ::roots $net $root
    return $root
}

set roots [dict create]
set domains [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $root]} {
        fail "scan flop [$inst getName] is clocked from '$root', neither clk nor hclk"
    }
    set location [$inst getLocation]
    dict lappend domains $root [list $inst {*}$location]
}

# Order of one stripe: up the west half and down the east half, alternating direction in each band
proc stripe_order {flops} {
    set flops [lsort -integer -index 1 $flops]
    set half [expr {[llength $flops] / 2}]
    set order {}
    foreach side [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] direction {1 -1} {
        set bands [dict create]
        foreach flop $side {
            dict lappend bands [expr {$direction * ([lindex $flop 2] / $::band_height)}] $flop
        }
        set flip 0
        foreach band [lsort -integer [dict keys $bands]] {
            set row [lsort -integer -index 1 [dict get $bands $band]]
            if {$flip} {
                set row [lreverse $row]
            }
            lappend order {*}$row
            set flip [expr {!$flip}]
        }
    }
    return $order
}

set chains {}
set clk_flops [lsort -integer -index 1 [dict get $domains clk]]
set count [llength $clk_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [list clk [stripe_order [lrange $clk_flops $first $last]]]
}
lappend chains [list hclk [stripe_order [dict get $domains hclk]]]

# A chain must not end on a synchronizer's first stage, so the last other flop moves to the end
proc first_stage {flop} {
    return [string match *stage1* [[lindex $flop 0] getName]]
}

set stitched {}
foreach entry $chains {
    lassign $entry clock order
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [first_stage [lindex $order $last]]} {
        incr last -1
    }
    if {$last < 0} {
        fail "scan chain on $clock holds synchronizer first stages only"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    lappend stitched [list $clock $order]
}

# STITCHING
proc output_net {inst} {
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$inst getName]_scan]
        $qn connect $net
    }
    return $net
}

set report [open $stage_dir/scan_chains.rpt w]
puts $report [format "%-6s %-5s %6s %-9s %10s  %s" chain clock flops parity length_um "first / last flop"]
set index 0
foreach entry $stitched {
    lassign $entry clock order
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    set length 0
    set previous ""
    foreach flop $order {
        set inst [lindex $flop 0]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [output_net $inst]
        if {$previous ne ""} {
            incr length [expr {abs([lindex $flop 1] - [lindex $previous 1]) + abs([lindex $flop 2] - [lindex $previous 2])}]
        }
        set previous $flop
    }

    # The RTL ties the chain output low: the tie goes, and the last flop drives the port
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$old getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old
        }
    }

    # Every SDFH passes its scan input to QN inverted
    set parity [expr {[llength $order] % 2 ? "inverted" : "true"}]
    puts $report [format "%-6d %-5s %6d %-9s %10.1f  %s / %s" $index $clock [llength $order] $parity \
        [microns $length] [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
    incr index
}
close $report

# The scan inputs' tie has no load left
set tie [$block findInst scan_tie]
set tie_net [$block findNet scan_tie]
if {[llength [$tie_net getITerms]] > 1} {
    fail "[expr {[llength [$tie_net getITerms]] - 1}] scan inputs were left tied"
}
odb::dbInst_destroy $tie
odb::dbNet_destroy $tie_net
