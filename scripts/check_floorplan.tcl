set odb_file build/vds/place/vds_place.odb
if {[info exists ::env(FLOORPLAN_ODB)]} {
    set odb_file $::env(FLOORPLAN_ODB)
}
set flow_dir flow
if {[info exists ::env(FLOORPLAN_FLOW_DIR)]} {
    set flow_dir $::env(FLOORPLAN_FLOW_DIR)
}

# PLAN TARGETS
# The placed database comes before the clock tree and hold repair, so it is held to the placed share
# that the settings derive from the 46 % final target and the measured growth.
if {![info exists ::env(PLACED_UTILISATION_PCT)]} {
    puts "FAILED  settings: PLACED_UTILISATION_PCT is not set"
    exit 1
}
set utilisation_target $::env(PLACED_UTILISATION_PCT)
set utilisation_tolerance 0.5
set aspect_target 1.6
set aspect_tolerance 0.02
set planned_chains 16
set top_signal_level 7
set edge_layers {north {M5 M7} south {M5 M7} west {M4 M6} east {M4 M6}}
set planned_edges {
    north {ren_* rob_*}
    west {c0_*}
    east {c1_*}
    south {ahb_* clk hclk rst_n hresetn scan_en test_mode scan_in* scan_out*}
}

# Instance pattern, master, side, and orientations in west-to-east order
set planned_macros {
    u_queue0.u_bank* fakeregfile_32x46 west {MY MY MY MY}
    u_queue1.u_bank* fakeregfile_32x46 east {R0 R0 R0 R0}
    u_pair_sb.u_bank* fakeregfile_64x64 north {MY R0 MY R0}
}

# RESULTS
# Every rule reports once, with its first few offenders
set broken [dict create]
proc broken {rule message} {
    dict lappend ::broken $rule $message
}

proc passed {rule message} {
    if {![dict exists $::broken $rule]} {
        puts "ok      $rule: $message"
    }
}

proc finish {} {
    set rules [dict keys $::broken]
    foreach rule $rules {
        set messages [dict get $::broken $rule]
        set line [join [lrange $messages 0 2] ", "]
        if {[llength $messages] > 3} {
            append line " and [expr {[llength $messages] - 3}] more"
        }
        puts "FAILED  $rule: $line"
    }
    if {[llength $rules] > 0} {
        puts "FLOORPLAN CHECK FAILED: [llength $rules] of the rules broken in $::odb_file"
        exit 1
    }
    puts "FLOORPLAN CHECK PASSED: $::odb_file"
    exit 0
}

proc setting {name} {
    if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
        broken settings "$name is not set to a number in the environment"
        finish
    }
    return $::env($name)
}

if {![file readable $odb_file]} {
    broken database "$odb_file can't be read"
    finish
}
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
proc microns {dbu} {
    return [expr {double($dbu) / $::units}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set rows [$block getRows]
if {[llength $rows] == 0} {
    broken database "$odb_file has no rows"
    finish
}
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set halo [expr {round([setting MACRO_HALO] * $units)}]

# UTILISATION
# Cells, taps and macros over the core, without fill or decap
set used 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match -nocase {DECAP*} [$master getName]]} continue
    incr used [expr {wide([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {wide([$core dx]) * [$core dy]}]
set utilisation [expr {100.0 * $used / $core_area}]
if {abs($utilisation - $utilisation_target) > $utilisation_tolerance} {
    broken utilisation [format "%.2f %% of the core, planned %.1f +- %.1f %%" \
        $utilisation $utilisation_target $utilisation_tolerance]
}
passed utilisation [format "%.2f %% (%.0f of %.0f um2)" $utilisation \
    [expr {$used / double($units) / $units}] [expr {$core_area / double($units) / $units}]]

# CORE OUTLINE
set width [$core dx]
set height [$core dy]
set aspect [expr {double(max($width, $height)) / min($width, $height)}]
if {abs($aspect / $aspect_target - 1) > $aspect_tolerance} {
    broken aspect [format "core is %.3f to 1, planned %.1f to 1 within %.0f %%" \
        $aspect $aspect_target [expr {100 * $aspect_tolerance}]]
}
passed aspect [format "%.3f to 1" $aspect]

if {$width <= $height} {
    broken "long edge" [format "core is %.3f um east-west and %.3f um north-south, so the north edge is not the long one" \
        [microns $width] [microns $height]]
}
passed "long edge" "east-west"

set core_width [setting CORE_WIDTH]
set core_height [setting CORE_HEIGHT]
if {abs($width - $core_width * $units) >= $site_width || abs($height - $core_height * $units) >= $row_height} {
    broken outline [format "core is %.3f x %.3f um, settings give %s x %s um" \
        [microns $width] [microns $height] $core_width $core_height]
}
passed outline [format "%.3f x %.3f um at (%.3f, %.3f)" [microns $width] [microns $height] \
    [microns [$core xMin]] [microns [$core yMin]]]

# MACROS
proc overlaps {a b} {
    return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
                  [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

set planned {}
foreach {pattern master_name side orients} $planned_macros {
    set group {}
    foreach inst $macros {
        if {[string match $pattern [$inst getName]]} {
            lappend group $inst
            lappend planned $inst
        }
    }
    if {[llength $group] != [llength $orients]} {
        broken "macro count" "[llength $group] macros match $pattern, planned [llength $orients]"
        continue
    }
    set group [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $group]
    foreach inst $group orient $orients {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[[$inst getMaster] getName] ne $master_name} {
            broken "macro count" "$name is a [[$inst getMaster] getName], planned $master_name"
        }
        if {[$inst getOrient] ne $orient} {
            broken "macro orientation" "$name is $side [$inst getOrient], planned $orient"
        }
        switch $side {
            west { set gap [expr {[$box xMin] - [$core xMin]}] }
            east { set gap [expr {[$core xMax] - [$box xMax]}] }
            north { set gap [expr {[$core yMax] - [$box yMax]}] }
        }
        # West and east banks sit flush within one site, the pair banks closer to the edge than the halo
        set limit [expr {$side eq "north" ? $halo : $site_width}]
        if {$gap < 0 || $gap >= $limit} {
            broken "macro side" [format "%s stands %.3f um from the %s core edge" $name [microns $gap] $side]
        }

        # Pins face the centre for the columns, and each other across a channel for the pair banks
        set pin_x 0
        set pins 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin_box [$iterm getBBox]
            incr pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            incr pins
        }
        set faces [expr {$pins && $pin_x / $pins > ([$box xMin] + [$box xMax]) / 2 ? "east" : "west"}]
        dict set facing $name $faces
    }
    if {$side eq "north"} {
        set channel [expr {round([setting PAIR_CHANNEL] * $units)}]
        foreach {left right} $group {
            set gap [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]
            if {[dict get $facing [$left getName]] ne "east" || [dict get $facing [$right getName]] ne "west" || $gap < $channel} {
                broken "macro side" [format "%s and %s do not face each other across a %.3f um channel (gap %.3f um)" \
                    [$left getName] [$right getName] [microns $channel] [microns $gap]]
            }
            if {[[$left getBBox] yMin] != [[$right getBBox] yMin]} {
                broken "macro side" "[$left getName] and [$right getName] stand at different heights"
            }
        }
    } else {
        set wanted [expr {$side eq "west" ? "east" : "west"}]
        foreach inst $group {
            if {[dict get $facing [$inst getName]] ne $wanted} {
                broken "macro side" "[$inst getName] has its pins facing [dict get $facing [$inst getName]], planned $wanted"
            }
        }
    }
}
foreach inst $macros {
    if {$inst ni $planned} {
        broken "macro count" "[$inst getName] is in no planned place"
    }
}
passed "macro count" "[llength $macros] macros"
passed "macro orientation" "queue banks MY west and R0 east, pair banks MY R0 MY R0"
passed "macro side" "columns flush west and east, pair banks in facing pairs on the north edge"

set grid [$tech getManufacturingGrid]
if {$grid <= 0} {
    set grid 1
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        broken "macro in core" "$name reaches outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid || [$box xMax] % $grid || [$box yMax] % $grid} {
        broken "macro grid" [format "%s at (%.3f, %.3f) is off the %.3f um manufacturing grid" \
            $name [microns [$box xMin]] [microns [$box yMin]] [microns $grid]]
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
        broken "macro placement grid" [format "%s at (%.3f, %.3f) is off the sites and rows" \
            $name [microns [$box xMin]] [microns [$box yMin]]]
    }
}
passed "macro in core" "every macro inside the core"
passed "macro grid" [format "every macro on the %.3f um grid" [microns $grid]]
passed "macro placement grid" "every macro on a site and a row edge"

# KEEP-OUT
# Rows stop a halo short of every macro, and no cell stands inside a halo
set keep_outs {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keep_outs [list [$inst getName] [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]]
}
foreach row $rows {
    set row_box [corners [$row getBBox]]
    foreach keep_out $keep_outs {
        if {[overlaps $row_box [lindex $keep_out 1]]} {
            broken "keep-out" "row [$row getName] enters the halo of [lindex $keep_out 0]"
        }
    }
}
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    incr cells
    set cell_box [corners [$inst getBBox]]
    foreach keep_out $keep_outs {
        if {[overlaps $cell_box [lindex $keep_out 1]]} {
            broken "keep-out" "cell [$inst getName] stands in the halo of [lindex $keep_out 0]"
        }
    }
}
passed "keep-out" [format "%.1f um halo clear of %d rows and %d cells" [microns $halo] [llength $rows] $cells]

# PINS
# Planned edge of every port from the interface, and the edge that the flow's pin order gives it
proc planned_edge {port} {
    set base [regsub {\[\d+\]$} $port ""]
    dict for {edge patterns} $::planned_edges {
        foreach pattern $patterns {
            if {[string match $pattern $base]} {
                return $edge
            }
        }
    }
    return ""
}

set pin_order $flow_dir/pin_order.tcl
set order_edges [dict create]
set reader [interp create]
if {[catch {$reader eval [list source $pin_order]; $reader eval {set pin_groups}} pin_groups]} {
    broken "pin order" "$pin_order can't be read: $pin_groups"
} else {
    dict for {group entry} $pin_groups {
        set edge [dict get $entry edge]
        foreach layer [dict get $entry layers] {
            if {$layer ni [dict get $edge_layers $edge]} {
                broken "pin order" "group $group takes $layer on the $edge edge, planned [join [dict get $edge_layers $edge] { or }]"
            }
        }
        foreach bit [dict get $entry bits] {
            dict set order_edges $bit $edge
            if {[planned_edge $bit] ne $edge} {
                broken "pin order" "group $group puts $bit on the $edge edge, planned [planned_edge $bit]"
            }
        }
    }
}

# Layers that each macro blocks: its own obstructions and pins, and the supply straps over it
set blocked [dict create]
foreach inst $macros {
    set layers {}
    set master [$inst getMaster]
    foreach obstruction [$master getObstructions] {
        lappend layers [[$obstruction getTechLayer] getName]
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                lappend layers [[$shape getTechLayer] getName]
            }
        }
    }
    dict set blocked [$inst getName] [lsort -unique $layers]
}
set halo_boxes [dict create {*}[concat {*}$keep_outs]]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getWireShapeType] ne "STRIPE"} continue
            set box [corners $sbox]
            foreach inst $macros {
                set name [$inst getName]
                set halo_box [dict get $halo_boxes $name]
                if {[overlaps $box [corners [$inst getBBox]]] &&
                    [lindex $box 0] >= [lindex $halo_box 0] && [lindex $box 2] <= [lindex $halo_box 2] &&
                    [lindex $box 1] >= [lindex $halo_box 1] && [lindex $box 3] <= [lindex $halo_box 3]} {
                    dict lappend blocked $name [[$sbox getTechLayer] getName]
                }
            }
        }
    }
}

# Macros that stand along an edge, with their span along it
set edge_macros {north {} south {} west {} east {}}
foreach inst $macros {
    set box [$inst getBBox]
    foreach edge {north south west east} gap [list [expr {[$core yMax] - [$box yMax]}] [expr {[$box yMin] - [$core yMin]}] \
        [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}]] {
        if {$gap > $halo} continue
        if {$edge in {north south}} {
            set span [list [$box xMin] [$box xMax]]
        } else {
            set span [list [$box yMin] [$box yMax]]
        }
        dict lappend edge_macros $edge [list [$inst getName] $span [lsort -unique [dict get $blocked [$inst getName]]]]
    }
}

set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr ports
    set name [$bterm getName]
    set planned [planned_edge $name]
    if {$planned eq ""} {
        broken "pin edge" "$name has no planned edge"
        continue
    }
    if {[dict size $order_edges] > 0 && ![dict exists $order_edges $name]} {
        broken "pin order" "$name is in no group of $pin_order"
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] eq "NONE"} continue
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] == 0} {
        broken "pin edge" "$name has no placed pin"
        continue
    }
    foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        if {[$box yMax] == [$die yMax]} {
            set edge north
            set span [list [$box xMin] [$box xMax]]
        } elseif {[$box yMin] == [$die yMin]} {
            set edge south
            set span [list [$box xMin] [$box xMax]]
        } elseif {[$box xMin] == [$die xMin]} {
            set edge west
            set span [list [$box yMin] [$box yMax]]
        } elseif {[$box xMax] == [$die xMax]} {
            set edge east
            set span [list [$box yMin] [$box yMax]]
        } else {
            broken "pin edge" "$name lies off the die edge"
            continue
        }
        if {$edge ne $planned} {
            broken "pin edge" "$name is on the $edge edge, planned $planned"
            continue
        }
        if {$layer ni [dict get $edge_layers $edge]} {
            broken "pin layer" "$name is on $layer, planned [join [dict get $edge_layers $edge] { or }] on the $edge edge"
        }
        foreach entry [dict get $edge_macros $edge] {
            lassign $entry macro macro_span layers
            if {[lindex $span 0] < [lindex $macro_span 1] && [lindex $macro_span 0] < [lindex $span 1] && $layer in $layers} {
                broken "pin obstruction" "$name is on $layer, which $macro blocks at its place ([join $layers { }])"
            }
        }
    }
}
passed "pin order" "every port in one group of $pin_order, on its planned edge and layers"
passed "pin edge" "$ports ports on their planned edges"
passed "pin layer" "north and south pins on M5 or M7, west and east pins on M4 or M6"
set alongside {}
dict for {edge entries} $edge_macros {
    foreach entry $entries {
        lappend alongside "[lindex $entry 0] [join [lindex $entry 2] {}]"
    }
}
passed "pin obstruction" "no pin on a layer that a macro beside it blocks ([llength $alongside] macros along the edges)"

# ROUTING LAYERS
# Signals and clocks stay on M7 and below, and only the supplies reach M8 and M9
proc level {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL"} {
        return 0
    }
    return [$layer getRoutingLevel]
}

set layer_settings 0
foreach script [glob -nocomplain $flow_dir/*.tcl] {
    set channel [open $script]
    set text [read $channel]
    close $channel
    foreach {line command} [regexp -all -inline -line {^\s*(set_routing_layers|set_global_routing_layer_adjustment|detailed_route|global_route)\M.*$} $text] {
        if {$command eq "set_routing_layers"} {
            incr layer_settings
        }
        foreach {range low high} [regexp -all -inline {\m(M\d+)-(M\d+)\M} $line] {
            if {[level $high] > $top_signal_level || [level $low] < 1} {
                broken "routing layers" "[file tail $script] gives signals $low to $high"
            }
        }
        foreach {option value} [regexp -all -inline {\-(?:max|top)_routing_layer\s+(\S+)} $line] {
            if {[level $value] > $top_signal_level} {
                broken "routing layers" "[file tail $script] routes signals up to $value"
            }
        }
    }
}
if {$layer_settings == 0} {
    broken "routing layers" "no set_routing_layers in $flow_dir, so the signal layers can't be read"
}
set top_level [$block getMaxRoutingLayer]
if {$top_level > $top_signal_level} {
    broken "routing layers" "the database routes signals up to level $top_level"
}
passed "routing layers" "set_routing_layers in $flow_dir and the database keep signals on M[$block getMinRoutingLayer] to M$top_level"

set wired 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set high {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                set shape_layer [[$via getTopLayer] getName]
            } else {
                set shape_layer [[$sbox getTechLayer] getName]
            }
            if {[level $shape_layer] > $top_signal_level} {
                lappend high $shape_layer
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        incr wired
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal_level} {
                lappend high [$layer getName]
            }
        }
    }
    if {[llength $high] > 0} {
        broken "signal wiring" "[$net getName] has wiring on [join [lsort -unique $high] { and }]"
    }
}
passed "signal wiring" [expr {$wired ? "$wired routed signal nets, none above M$top_signal_level" : "no signal wiring yet, and none above M$top_signal_level"}]

# SCAN CHAINS
# Nets are followed through buffers and inverters, and clocks also through clock gates
proc buffer_output {inst} {
    set master [$inst getMaster]
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
        return NULL
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc driver_root {net through_gates} {
    set key "$net $through_gates"
    if {[dict exists $::roots $key]} {
        return [dict get $::roots $key]
    }
    dict set ::roots $key ""
    set root "nothing"
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        set input ""
        if {[regexp {^(BUF|INV|HB)} $master_name]} {
            foreach candidate [$inst getITerms] {
                if {[$candidate isInputSignal]} {
                    set input $candidate
                }
            }
        } elseif {$through_gates && [string match ICG* $master_name]} {
            set input [$inst findITerm CLK]
        }
        if {$input ne "" && [$input getNet] ne "NULL"} {
            set root [driver_root [$input getNet] $through_gates]
        } else {
            set root "[$inst getName] ($master_name)"
        }
    }
    dict set ::roots $key $root
    return $root
}

proc is_flop {master} {
    return [expr {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"}]
}

set roots [dict create]
set chains [setting SCAN_CHAINS]
if {$chains != $planned_chains} {
    broken "scan chains" "SCAN_CHAINS is $chains, planned $planned_chains"
}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {}
if {$chain != $planned_chains || [$block findBTerm "scan_out\[$planned_chains\]"] ne "NULL"} {
    broken "scan chains" "the block has $chain scan inputs, planned $planned_chains"
}

set on_chain [dict create]
set chain_lengths {}
for {set chain 0} {$chain < $planned_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        broken "scan trace" "chain $chain has no scan_in\[$chain\] net"
        continue
    }
    set net [$scan_in getNet]
    set flops {}
    set previous "scan_in\[$chain\]"
    set ending ""
    while {1} {
        # Everything that this net reaches through buffers: scan inputs and scan outputs
        set next {}
        set queue [list $net]
        set seen [dict create]
        while {[llength $queue] > 0} {
            set queue [lassign $queue current]
            if {[dict exists $seen $current]} continue
            dict set seen $current 1
            foreach bterm [$current getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    lappend next [list port [$bterm getName]]
                }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend next [list flop $inst]
                } else {
                    set output [buffer_output $inst]
                    if {$output ne "NULL"} {
                        lappend queue $output
                    }
                }
            }
        }
        if {[llength $next] != 1} {
            set names {}
            foreach item $next {
                lappend names [expr {[lindex $item 0] eq "port" ? [lindex $item 1] : [[lindex $item 1] getName]}]
            }
            if {[llength $next] == 0} {
                broken "scan trace" "chain $chain breaks after $previous"
            } else {
                broken "scan trace" "chain $chain forks after $previous into [join [lrange $names 0 2] {, }]"
            }
            break
        }
        lassign [lindex $next 0] kind item
        if {$kind eq "port"} {
            set ending $item
            break
        }
        set inst $item
        if {[dict exists $on_chain $inst]} {
            broken "scan trace" "chain $chain reaches [$inst getName] a second time, which is on chain [dict get $on_chain $inst]"
            break
        }
        dict set on_chain $inst $chain
        lappend flops $inst
        set previous [$inst getName]
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            broken "scan trace" "chain $chain stops at [$inst getName], whose QN is open"
            break
        }
    }
    if {$ending eq ""} continue
    if {$ending ne "scan_out\[$chain\]"} {
        broken "scan trace" "chain $chain from scan_in\[$chain\] ends at $ending"
    }
    lappend chain_lengths [llength $flops]

    # Clock domain, and the last flop
    set domain [expr {$chain < $planned_chains - 1 ? "clk" : "hclk"}]
    foreach inst $flops {
        set clock [$inst findITerm CLK]
        set root [expr {[$clock getNet] eq "NULL" ? "nothing" : [driver_root [$clock getNet] 1]}]
        if {$root ne $domain} {
            broken "scan clock" "chain $chain, planned on $domain, holds [$inst getName] clocked from $root"
        }
    }
    if {[llength $flops] > 0 && [string match *stage1* [[lindex $flops end] getName]]} {
        broken "scan chain end" "chain $chain ends on the synchronizer stage [[lindex $flops end] getName]"
    }
}

set flops 0
set gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || !([$master isSequential] || [$master findMTerm GCLK] ne "NULL")} continue
    set name [$inst getName]
    if {[is_flop $master]} {
        incr flops
        if {![dict exists $on_chain $inst]} {
            broken "scan coverage" "$name ([$master getName]) is on no chain"
        }
        set enable [$inst findITerm SE]
    } else {
        incr gates
        set enable [$inst findITerm SE]
        if {$enable eq "NULL"} {
            broken "scan enable" "clock gate $name ([$master getName]) has no test enable"
            continue
        }
    }
    if {$enable eq "NULL"} continue
    set root [expr {[$enable getNet] eq "NULL" ? "nothing" : [driver_root [$enable getNet] 0]}]
    if {$root ne "scan_en"} {
        broken "scan enable" "[expr {[is_flop $master] ? {flop} : {clock gate}}] $name takes SE from $root"
    }
}

set lengths [lsort -integer $chain_lengths]
passed "scan chains" "$planned_chains chains, SCAN_CHAINS $chains"
passed "scan trace" "every chain from scan_in to its scan_out, [lindex $lengths 0] to [lindex $lengths end] flops"
passed "scan clock" "chains 0 to [expr {$planned_chains - 2}] on clk, chain [expr {$planned_chains - 1}] on hclk"
passed "scan chain end" "no chain ends on a synchronizer's first stage"
passed "scan coverage" "[dict size $on_chain] of $flops flops on a chain"
passed "scan enable" "every flop and $gates clock gates take SE from scan_en"

finish
