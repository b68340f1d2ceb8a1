source flow/common.tcl
source flow/pin_order.tcl

# LIBRARIES AND NETLIST
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
# The netlist is linked against the LEF alone, since no timing is done here
suppress_message ORD 2011
read_verilog $build_dir/synth/$top\_synth.v
link_design $top
set block [ord::get_db_block]

# OUTLINE
# The core is a whole number of sites and rows, and the margin holds the pins
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(SITE)]
    if {$site ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set margin [expr {[dbu $::env(CORE_MARGIN)] / $row_height * $row_height}]
set core_width [expr {[dbu $::env(CORE_WIDTH)] / $site_width * $site_width}]
set core_height [expr {[dbu $::env(CORE_HEIGHT)] / $row_height * $row_height}]
initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 [microns [expr {$core_width + 2 * $margin}]] [microns [expr {$core_height + 2 * $margin}]]] \
    -core_area [list [microns $margin] [microns $margin] [microns [expr {$margin + $core_width}]] [microns [expr {$margin + $core_height}]]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]

# MACROS
proc macros {master pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 4} {
        fail "expected 4 instances of $master named $pattern, found [llength $found]"
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] -orientation $orient
    $inst setPlacementStatus FIRM
}

proc round_up {value step} {
    return [expr {($value + $step - 1) / $step * $step}]
}

# A bank's pins sit on M4 tracks only on every eighth row, so each bank starts on such a row.
# Starting from y, the search steps one row at a time, up or down.
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set track_origin [lindex $m4_tracks 0]
set track_pitch [expr {[lindex $m4_tracks 1] - $track_origin}]
proc track_row {master y step} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} break
    }
    set pin [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set y [expr {$::core_bottom + ($y - $::core_bottom) / $::row_height * $::row_height}]
    while {($y + $pin_y - $::track_origin) % $::track_pitch} {
        incr y [expr {$step * $::row_height}]
    }
    return $y
}

# Queue banks stand in one column on each side, bank 0 at the top, with their pins facing the centre
set queue_master [[ord::get_db] findMaster fakeregfile_32x46]
set queue_width [$queue_master getWidth]
set queue_pitch [round_up [$queue_master getHeight] $row_height]
while {$queue_pitch % $track_pitch} {
    incr queue_pitch $row_height
}
set column_bottom [track_row $queue_master [expr {$core_bottom + ($core_height - 4 * $queue_pitch) / 2}] 1]
set column_top [expr {$column_bottom + 4 * $queue_pitch}]
set east_column [expr {$core_left + ($core_width - $queue_width) / $site_width * $site_width}]
foreach bank [macros fakeregfile_32x46 u_queue0.u_bank*] slot {3 2 1 0} {
    place $bank $core_left [expr {$column_bottom + $slot * $queue_pitch}] MY
}
foreach bank [macros fakeregfile_32x46 u_queue1.u_bank*] slot {3 2 1 0} {
    place $bank $east_column [expr {$column_bottom + $slot * $queue_pitch}] R0
}

# Pair banks stand in a row along the north edge, east of the centre. Banks 0 and 1 face each other
# across one channel, and banks 2 and 3 across another, so each channel serves the pins of two banks.
set pair_master [[ord::get_db] findMaster fakeregfile_64x64]
set pair_width [round_up [$pair_master getWidth] $site_width]
set channel [round_up [dbu $::env(PAIR_CHANNEL)] $site_width]
set row_width [expr {4 * $pair_width + 2 * $channel}]
set row_left [expr {$core_left + (int($core_width * $::env(PAIR_ROW_CENTRE)) - $row_width / 2) / $site_width * $site_width}]
set row_right [expr {$row_left + $row_width}]
set row_bottom [track_row $pair_master [expr {$core_top - [$pair_master getHeight]}] -1]
foreach bank [macros fakeregfile_64x64 u_pair_sb.u_bank*] \
    offset [list 0 [expr {$pair_width + $channel}] [expr {2 * $pair_width + $channel}] [expr {3 * $pair_width + 2 * $channel}]] \
    orient {MY R0 MY R0} {
    place $bank [expr {$row_left + $offset}] $row_bottom $orient
}

# HOLD BUFFER ROOM
# Bank inputs need about 50 ps of hold, some five buffers each. Global placement fills the pair
# channels and a strip beside each column only to part density, so those buffers find room later.
set room [dbu $::env(HOLD_ROOM)]
set density $::env(HOLD_ROOM_DENSITY)
proc keep_room {left bottom right top} {
    create_blockage -region [list [microns $left] [microns $bottom] [microns $right] [microns $top]] \
        -max_density $::density
}
keep_room [expr {$core_left + $queue_width}] $column_bottom [expr {$core_left + $queue_width + $room}] $column_top
keep_room [expr {$east_column - $room}] $column_bottom $east_column $column_top
foreach channel_left [list [expr {$row_left + $pair_width}] [expr {$row_left + 3 * $pair_width + $channel}]] {
    keep_room $channel_left $row_bottom [expr {$channel_left + $channel}] $core_top
}

check_macros

# ROWS, TAPS AND ENDCAPS
# Rows stop a halo short of each macro, and every row piece beside a macro gets its own taps
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo -halo_width_y $halo

# PINS
# Each group spreads evenly over its span, every pin on a track of its layer
proc place_group {group from to} {
    set edge [dict get $::pin_groups $group edge]
    set layers [dict get $::pin_groups $group layers]
    set bits [dict get $::pin_groups $group bits]
    set die [$::block getDieArea]
    set step [expr {double($to - $from) / [llength $bits]}]
    set taken {}
    foreach bit $bits {
        set index [llength $taken]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        set grid [$::block findTrackGrid $tech_layer]
        set along [expr {$from + ($index + 0.5) * $step}]
        if {$edge in {north south}} {
            set tracks [$grid getGridX]
        } else {
            set tracks [$grid getGridY]
        }
        set origin [lindex $tracks 0]
        set pitch [expr {[lindex $tracks 1] - $origin}]
        set along [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
        if {"$layer $along" in $taken} {
            fail "pin $bit has no free track on $layer in its span"
        }
        lappend taken "$layer $along"
        set width [microns [$tech_layer getWidth]]
        set depth 0.2
        switch $edge {
            north { set location [list [microns $along] [expr {[microns [$die yMax]] - $depth / 2}]] }
            south { set location [list [microns $along] [expr {[microns [$die yMin]] + $depth / 2}]] }
            west { set location [list [expr {[microns [$die xMin]] + $depth / 2}] [microns $along]] }
            east { set location [list [expr {[microns [$die xMax]] - $depth / 2}] [microns $along]] }
        }
        if {$edge in {north south}} {
            set size [list $width $depth]
        } else {
            set size [list $depth $width]
        }
        if {[$::block findBTerm $bit] eq "NULL"} {
            fail "pin order names $bit, which is no port of $::top"
        }
        place_pin -pin_name $bit -layer $layer -location $location -pin_size $size
    }
}

set die_width [[$block getDieArea] xMax]
set gap [dbu 2.0]
place_group rename [expr {$core_left + $gap}] [expr {$row_left - $gap}]
place_group report $row_left $row_right
place_group cluster0 $column_bottom $column_top
place_group cluster1 $column_bottom $column_top
place_group bus [expr {int($die_width * 0.05)}] [expr {int($die_width * 0.44)}]
place_group clocks [expr {int($die_width * 0.48)}] [expr {int($die_width * 0.52)}]
place_group test [expr {int($die_width * 0.56)}] [expr {int($die_width * 0.95)}]

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        fail "port [$bterm getName] has no place in the pin order"
    }
}

# SCAN FLOPS
source flow/scan_swap.tcl

# SUPPLIES
connect_supplies
check_supplies

report_design_area
save_stage floorplan
