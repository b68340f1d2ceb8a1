set source $::env(VARIANT_SOURCE)
set out $::env(VARIANT_DIR)
file mkdir $out

# Each variant breaks one rule of check_floorplan.tcl. Its .expect file holds the rule and the text
# that the check must print for it, and its .env file any settings that differ from the flow's.
proc expect {name text {settings {}}} {
    if {![regexp {^([^:]+): (.+)$} $text -> rule message]} {
        error "expected text '$text' names no rule"
    }
    set channel [open $::out/$name.expect w]
    puts $channel $rule
    puts $channel $message
    close $channel
    set channel [open $::out/$name.env w]
    foreach setting $settings {
        puts $channel $setting
    }
    close $channel
}

proc open_source {} {
    set ::db [odb::dbDatabase_create]
    odb::read_db $::db $::source
    set ::block [[$::db getChip] getBlock]
    set ::tech [$::db getTech]
    set ::core [$::block getCoreArea]
    set ::die [$::block getDieArea]
    set ::units [$::block getDbUnitsPerMicron]
    set ::site_width [[[lindex [$::block getRows] 0] getSite] getWidth]
    set ::row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
}

proc save {name} {
    odb::write_db $::db $::out/$name.odb
    odb::dbDatabase_destroy $::db
}

proc find {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in $::source"
    }
    return $inst
}

proc microns {dbu} {
    return [format %.3f [expr {double($dbu) / $::units}]]
}

proc set_core {x0 y0 x1 y1} {
    set rect [odb::Rect]
    $rect init $x0 $y0 $x1 $y1
    $::block setCoreArea $rect
}

# Macros are FIRM, which locks their place and orientation
proc move_macro {name dx dy {orient ""}} {
    set inst [find $name]
    $inst setPlacementStatus PLACED
    if {$orient ne ""} {
        lassign [$inst getLocation] x y
        $inst setOrient $orient
        $inst setLocation $x $y
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus FIRM
}

proc move_pin {port edge layer} {
    set bterm [$::block findBTerm $port]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set coordinates [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set depth [expr {[$box getDX] < [$box getDY] ? [$box getDY] : [$box getDX]}]
    set width [expr {[$box getDX] < [$box getDY] ? [$box getDX] : [$box getDY]}]
    switch $edge {
        south { set coordinates [list [$box xMin] [$::die yMin] [expr {[$box xMin] + $width}] [expr {[$::die yMin] + $depth}]] }
    }
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$::tech findLayer $layer] {*}$coordinates
    $bpin setPlacementStatus PLACED
}

proc copy_flow {name file from to} {
    set flow_copy $::out/$name.flow
    file mkdir $flow_copy
    foreach script [glob flow/*.tcl] {
        file copy -force $script $flow_copy
    }
    set channel [open $flow_copy/$file]
    set text [read $channel]
    close $channel
    if {[string first $from $text] < 0} {
        error "flow/$file no longer holds '$from'"
    }
    set channel [open $flow_copy/$file w]
    puts -nonewline $channel [string map [list $from $to] $text]
    close $channel
    return $flow_copy
}

# Flops of one chain, following scan inputs through buffers
proc chain_flops {chain} {
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {1} {
        set found ""
        set queue [list $net]
        while {$found eq "" && [llength $queue] > 0} {
            set queue [lassign $queue current]
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    set found $inst
                    break
                }
                if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} {
                            lappend queue [$output getNet]
                        }
                    }
                }
            }
        }
        if {$found eq ""} {
            return $flops
        }
        lappend flops $found
        set net [[$found findITerm QN] getNet]
    }
}

# A buffer whose output, maybe through more buffers, drives a scan output port
proc reaches_scan_out {inst} {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        return 0
    }
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach bterm [[$output getNet] getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return 1
            }
        }
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal] && [reaches_scan_out [$iterm getInst]]} {
                return 1
            }
        }
    }
    return 0
}

proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    if {$net ne "NULL"} {
        $iterm connect $net
    }
}

# Takes a flop out of its chain, joining its neighbours
proc unlink {flops index} {
    set flop [lindex $flops $index]
    set feed [[$flop findITerm SI] getNet]
    set next [lindex $flops [expr {$index + 1}]]
    if {$next ne ""} {
        reconnect $next SI $feed
    }
    reconnect $flop SI NULL
    return $flop
}

# UTILISATION
# Unconnected buffers worth five points of the core, at its centre
open_source
set master [$::db findMaster BUFx16f_ASAP7_75t_R]
if {$master eq "NULL"} {
    error "BUFx16f_ASAP7_75t_R is not in $::source"
}
set target [expr {0.05 * [$::core dx] * [$::core dy]}]
set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
set x [expr {([$::core xMin] + [$::core xMax]) / 2 / $::site_width * $::site_width}]
set y [expr {[$::core yMin] + ([$::core dy] / 2) / $::row_height * $::row_height}]
set used 0
foreach inst [$::block getInsts] {
    set cell [$inst getMaster]
    if {[$cell getType] ne "CORE_SPACER" && ![string match -nocase {DECAP*} [$cell getName]]} {
        incr used [expr {wide([$cell getWidth]) * [$cell getHeight]}]
    }
}
for {set i 0} {$i * $cell_area < $target} {incr i} {
    set inst [odb::dbInst_create $::block $master variant_buffer_$i]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr used [expr {wide([$master getWidth]) * [$master getHeight]}]
}
expect utilisation [format "utilisation: %.2f %% of the core" [expr {100.0 * $used / (wide([$::core dx]) * [$::core dy])}]]
save utilisation

# CORE OUTLINE
open_source
set_core [$::core xMin] [$::core yMin] [$::core xMax] [expr {[$::core yMax] - 10 * $::units}]
save aspect
expect aspect "aspect: core is 1.7"

open_source
set_core [$::core xMin] [$::core yMin] [expr {[$::core xMin] + [$::core dy] * 10 / 16}] [$::core yMax]
save long_edge
expect long_edge "long edge: core is"

open_source
set_core [$::core xMin] [$::core yMin] [expr {[$::core xMax] - $::units}] [$::core yMax]
expect outline "outline: core is [microns [expr {[$::core dx] - $::units}]] x"
save outline

# MACROS
open_source
odb::dbInst_destroy [find u_pair_sb.u_bank3.u_macro]
save macro_count
expect macro_count "macro count: 3 macros match u_pair_sb.u_bank*"

open_source
move_macro u_queue0.u_bank2.u_macro 0 0 R0
save macro_orientation
expect macro_orientation "macro orientation: u_queue0.u_bank2.u_macro is west R0, planned MY"

open_source
move_macro u_queue1.u_bank3.u_macro [expr {-100 * $::site_width}] 0
expect macro_side "macro side: u_queue1.u_bank3.u_macro stands [microns [expr {[$::core xMax] - [[[find u_queue1.u_bank3.u_macro] getBBox] xMax]}]] um from the east"
save macro_side

open_source
move_macro u_queue1.u_bank0.u_macro [expr {20 * $::site_width}] 0
save macro_in_core
expect macro_in_core "macro in core: u_queue1.u_bank0.u_macro reaches outside the core"

# The database grid is 1 nm, so this variant coarsens it to 2 nm and moves one bank by 1 nm
open_source
$::tech setManufacturingGrid 2
move_macro u_pair_sb.u_bank3.u_macro 1 0
save macro_grid
expect macro_grid "macro grid: u_pair_sb.u_bank3.u_macro at"

open_source
move_macro u_pair_sb.u_bank0.u_macro [expr {$::site_width / 2}] 0
save macro_placement_grid
expect macro_placement_grid "macro placement grid: u_pair_sb.u_bank0.u_macro at"

# KEEP-OUT
# One buffer moved into the halo east of a west bank
open_source
set bank [[find u_queue0.u_bank1.u_macro] getBBox]
foreach inst [$::block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} break
}
$inst setLocation [expr {[$::core xMin] + ([$bank xMax] + $::units / 2 - [$::core xMin]) / $::site_width * $::site_width}] \
    [expr {[$bank yMin] + 2 * $::row_height}]
expect keep_out "keep-out: cell [$inst getName] stands in the halo of u_queue0.u_bank1.u_macro"
save keep_out

# PINS
open_source
move_pin ren_valid\[0\] south M5
save pin_edge
expect pin_edge "pin edge: ren_valid\[0\] is on the south edge, planned north"

open_source
move_pin c1_credit\[0\] east M5
save pin_layer
expect pin_layer "pin layer: c1_credit\[0\] is on M5"

open_source
move_pin c0_q_valid\[0\] west M4
save pin_column
expect pin_column "pin obstruction: c0_q_valid\[0\] is on M4, which u_queue0"

# A report pin over a pair bank, moved from M7 to M5, where the bank's supply straps run
open_source
set banks {}
foreach inst [$::block getInsts] {
    if {[string match u_pair_sb.u_bank* [$inst getName]]} {
        lappend banks [$inst getBBox]
    }
}
set over ""
foreach bterm [$::block getBTerms] {
    if {![string match rob_* [$bterm getName]]} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    foreach bank $banks {
        if {[$box xMin] >= [$bank xMin] && [$box xMax] <= [$bank xMax]} {
            set over [$bterm getName]
        }
    }
    if {$over ne ""} break
}
move_pin $over north M5
save pin_pair_bank
expect pin_pair_bank "pin obstruction: $over is on M5, which u_pair_sb"

expect pin_order "pin order: group report takes M6 on the north edge" \
    [list FLOORPLAN_ODB=$source FLOORPLAN_FLOW_DIR=[copy_flow pin_order pin_order.tcl \
        "dict set pin_groups report layers {M7}" "dict set pin_groups report layers {M6}"]]

# ROUTING LAYERS
expect routing_settings "routing layers: place.tcl gives signals M2 to M8" \
    [list FLOORPLAN_ODB=$source FLOORPLAN_FLOW_DIR=[copy_flow routing_settings place.tcl "-signal M2-M7" "-signal M2-M8"]]

open_source
$::block setMaxRoutingLayer 8
save routing_database
expect routing_database "routing layers: the database routes signals up to level 8"

open_source
set net [[$::block findBTerm ren_ready] getNet]
set x [expr {([$::core xMin] + [$::core xMax]) / 2}]
set y [expr {([$::core yMin] + [$::core yMax]) / 2}]
if {[$net getWire] eq "NULL"} {
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [$::tech findLayer M8] ROUTED
    $encoder addPoint $x $y
    $encoder addPoint [expr {$x + 10 * $::units}] $y
    $encoder end
} else {
    odb::dbSBox_create [odb::dbSWire_create $net ROUTED] [$::tech findLayer M8] $x $y [expr {$x + 10 * $::units}] [expr {$y + 100}] STRIPE
}
expect signal_wiring "signal wiring: [$net getName] has wiring on M8"
save signal_wiring

# SCAN
expect scan_chains "scan chains: SCAN_CHAINS is 15, planned 16" [list FLOORPLAN_ODB=$source SCAN_CHAINS=15]

open_source
set flops [chain_flops 5]
reconnect [lindex $flops 100] SI NULL
expect scan_trace "scan trace: chain 5 breaks after [[lindex $flops 99] getName]"
save scan_trace

open_source
set flop [unlink [chain_flops 15] 10]
set flops [chain_flops 3]
reconnect $flop SI [[[lindex $flops 99] findITerm QN] getNet]
reconnect [lindex $flops 100] SI [[$flop findITerm QN] getNet]
expect scan_clock "scan clock: chain 3, planned on clk, holds [$flop getName] clocked from hclk"
save scan_clock

open_source
set flop [unlink [chain_flops 8] 200]
expect scan_coverage "scan coverage: [$flop getName] ([[$flop getMaster] getName]) is on no chain"
save scan_coverage

# The hclk chain's last flop hands its scan output to a synchronizer's first stage
open_source
set flops [chain_flops 15]
for {set index 0} {![string match *stage1* [[lindex $flops $index] getName]]} {incr index} {}
set last [lindex $flops end]
set stage [unlink $flops $index]
set tail_net [[$last findITerm QN] getNet]
set stage_net [[$stage findITerm QN] getNet]
foreach iterm [$tail_net getITerms] {
    if {[$iterm isInputSignal] && [reaches_scan_out [$iterm getInst]]} {
        $iterm disconnect
        $iterm connect $stage_net
    }
}
foreach bterm [$tail_net getBTerms] {
    $bterm disconnect
    $bterm connect $stage_net
}
reconnect $stage SI $tail_net
expect scan_chain_end "scan chain end: chain 15 ends on the synchronizer stage [$stage getName]"
save scan_chain_end

open_source
foreach gate [$::block getInsts] {
    if {[string match ICG* [[$gate getMaster] getName]]} break
}
set tie [odb::dbInst_create $::block [$::db findMaster TIELOx1_ASAP7_75t_L] variant_tie]
set tie_net [odb::dbNet_create $::block variant_tie]
[$tie findITerm L] connect $tie_net
reconnect $gate SE $tie_net
expect scan_enable "scan enable: clock gate [$gate getName] takes SE from variant_tie"
save scan_enable

expect database "database: $out/missing.odb can't be read" [list FLOORPLAN_ODB=$out/missing.odb]
