set_thread_count $::env(THREADS)
set top $::env(TOP)
set stage_dir $::env(STAGE_DIR)
set build_dir $::env(BUILD_DIR)

proc fail {message} {
    puts "FLOW CHECK FAILED: $message"
    exit 1
}

proc load_stage {stage} {
    read_db $::build_dir/$stage/$::top\_$stage.odb
    set ::block [ord::get_db_block]
}

proc save_stage {stage} {
    write_db $::stage_dir/$::top\_$stage.odb
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# MACROS
# Every macro inside the core, on the manufacturing grid, on a row edge and a site, and clear of the others
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row [lindex [$block getRows] 0]
    set site [$row getSite]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set placed {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            fail "macro $name is off the manufacturing grid"
        }
        if {([$box yMin] - [$core yMin]) % [$site getHeight] || ([$box xMin] - [$core xMin]) % [$site getWidth]} {
            fail "macro $name is off the placement rows"
        }
        foreach other $placed {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                fail "macro $name overlaps [$other getName]"
            }
        }
        lappend placed $inst
    }
}

# SUPPLIES
proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
}

proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open] > 0} {
        fail "[llength $open] supply pins are not connected, for example [lrange $open 0 4]"
    }
}
