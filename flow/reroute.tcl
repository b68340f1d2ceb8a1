# ROUTING AFTER A CHANGE ON THE ROUTED DATABASE
# Nets whose pins changed lose their wires, and so do the nets of every cell within
# ROUTED_REROUTE_REACH_UM of a new or resized cell. On a trial with run route1's database the router
# stopped with DRT-1231 on an old flop's pin beside a new hold buffer, and finding every access point
# again left 22,000 violations.

# Each net's pins with their cells' masters and places, to find the nets that a change touches
proc net_pins {} {
    set pins [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set entries {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend entries [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $entries]
    }
    return $pins
}

proc destroy_wires {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Returns the names of the nets that lose their wires
proc clear_changed_wires {pins_before changed} {
    set rerouted [dict create]
    dict for {name entries} [net_pins] {
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $entries} continue
        dict set rerouted $name 1
    }

    set bins [dict create]
    set bin_size [dbu 5]
    foreach inst [$::block getInsts] {
        lassign [$inst getLocation] x y
        dict lappend bins [list [expr {$x / $bin_size}] [expr {$y / $bin_size}]] $inst
    }
    set reach [dbu $::env(ROUTED_REROUTE_REACH_UM)]
    foreach name $changed {
        set box [[$::block findInst $name] getBBox]
        set x_low [expr {[$box xMin] - $reach}]
        set y_low [expr {[$box yMin] - $reach}]
        set x_high [expr {[$box xMax] + $reach}]
        set y_high [expr {[$box yMax] + $reach}]
        for {set column [expr {$x_low / $bin_size - 1}]} {$column <= $x_high / $bin_size} {incr column} {
            for {set row [expr {$y_low / $bin_size - 1}]} {$row <= $y_high / $bin_size} {incr row} {
                if {![dict exists $bins [list $column $row]]} continue
                foreach inst [dict get $bins [list $column $row]] {
                    set other [$inst getBBox]
                    if {[$other xMax] < $x_low || [$other xMin] > $x_high || [$other yMax] < $y_low || [$other yMin] > $y_high} continue
                    foreach iterm [$inst getITerms] {
                        set net [$iterm getNet]
                        if {$net ne "NULL" && ![$net isSpecial]} {
                            dict set rerouted [$net getName] 1
                        }
                    }
                }
            }
        }
    }
    foreach name [dict keys $rerouted] {
        set net [$::block findNet $name]
        if {$net ne "NULL"} {
            destroy_wires $net
        }
    }
    return [dict keys $rerouted]
}

# Should a pin still have no access, its cell's nets lose their wires too and the route runs again
proc route_changed {report} {
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $::stage_dir/drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1} message]
        set log [utl::teeStringEnd]
        if {!$failed} break
        if {$attempt >= 3 || ![regexp {Pin (\S+) does not have access point} $log -> pin]} {
            fail "detailed routing stopped on attempt $attempt: $message"
        }
        puts $report "detailed route attempt $attempt stopped at $pin"
        # The router escapes the brackets of a bus bit in the name, which the database may hold either way
        set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$::block findInst [string map {\\ {}} $name]]
        }
        if {$inst eq "NULL"} {
            fail "detailed routing stopped at $pin, whose cell is not in the database"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                destroy_wires $net
            }
        }
    }
    set violations [llength [regexp -all -inline -line {^\s*violation type:} [read [open $::stage_dir/drc.rpt]]]]
    puts $report [format "routing violations %6d" $violations]
}
