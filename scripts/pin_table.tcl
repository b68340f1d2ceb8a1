source flow/pin_order.tcl
set database $::env(DATABASE)
set table $::env(PIN_TABLE)

proc fail {message} {
    puts "PIN TABLE FAILED: $message"
    exit 1
}

# Faults are gathered so that one run lists them all
set faults {}
proc fault {message} {
    lappend ::faults $message
}

if {![file isfile $database]} {
    fail "$database does not exist"
}
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# PLACED PINS
# Edge, layer and centre of every signal port, in database units
set placed [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] eq "NONE"} continue
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] == 0} {
        fault "$name has no placed pin"
        continue
    }
    if {[llength $boxes] > 1} {
        fault "$name has [llength $boxes] shapes, where one is expected"
        continue
    }
    set box [lindex $boxes 0]
    if {[$box yMax] == [$die yMax]} {
        set edge north
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
    } elseif {[$box xMin] == [$die xMin]} {
        set edge west
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
    } else {
        fault "$name lies off the die edge"
        continue
    }
    dict set placed $name [list $edge [[$box getTechLayer] getName] \
        [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]]
}

# GROUPS
# Every pin of a group must sit on the group's edge and layers, in the order that the group lists it,
# counted from the west or south end
set rows {}
set named [dict create]
dict for {group entry} $pin_groups {
    set group_edge [dict get $entry edge]
    set layers [dict get $entry layers]
    set members {}
    foreach bit [dict get $entry bits] {
        if {[dict exists $named $bit]} {
            fault "$bit is named by both [dict get $named $bit] and $group"
            continue
        }
        dict set named $bit $group
        if {![dict exists $placed $bit]} {
            fault "$bit of group $group has no placed pin"
            continue
        }
        lassign [dict get $placed $bit] edge layer x y
        if {$edge ne $group_edge} {
            fault "$bit of group $group is on the $edge edge, not $group_edge"
        }
        if {$layer ni $layers} {
            fault "$bit of group $group is on $layer, not [join $layers { or }]"
        }
        lappend members [list $bit [expr {$edge in {north south} ? $x : $y}]]
    }
    set sorted [lsort -integer -index 1 $members]
    set index 0
    foreach member $members position $sorted {
        if {[lindex $member 0] ne [lindex $position 0]} {
            fault "$group lists [lindex $member 0] as its pin $index, but [lindex $position 0] is there along the edge"
        }
        incr index
    }
    set index 0
    foreach member $sorted {
        set bit [lindex $member 0]
        lassign [dict get $placed $bit] edge layer x y
        lappend rows [list $edge $group $index $bit $layer $x $y [lindex $member 1]]
        incr index
    }
}
dict for {name place} $placed {
    if {![dict exists $named $name]} {
        fault "$name is in no group of the pin order"
    }
}
if {[llength $faults] > 0} {
    puts [join [lrange $faults 0 19] "\n"]
    fail "the pin order and [file tail $database] disagree in [llength $faults] places"
}

# TABLE
# Edges in the order north, west, east, south, and each edge from its west or south end. Centres are
# written in um to 1 nm, so a centre off that grid fails rather than being rounded.
set edge_rank {north 0 west 1 east 2 south 3}
set rows [lsort -command {apply {{a b} {
    set by_edge [expr {[dict get $::edge_rank [lindex $a 0]] - [dict get $::edge_rank [lindex $b 0]]}]
    expr {$by_edge != 0 ? $by_edge : [lindex $a 7] - [lindex $b 7]}
}}} $rows]
set output [open $table.new w]
puts $output [format "%-6s %-9s %5s  %-20s %-5s %9s %9s" edge group order pin layer x_um y_um]
foreach row $rows {
    lassign $row edge group index bit layer x y
    if {($x * 1000) % (2 * $units) || ($y * 1000) % (2 * $units)} {
        fail "the centre of $bit is off the 1 nm grid"
    }
    puts $output [format "%-6s %-9s %5d  %-20s %-5s %9.3f %9.3f" $edge $group $index $bit $layer \
        [expr {$x / 2.0 / $units}] [expr {$y / 2.0 / $units}]]
}
close $output
file rename -force $table.new $table
puts "pin table: [llength $rows] pins in $table"
