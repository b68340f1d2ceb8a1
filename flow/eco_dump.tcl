source flow/common.tcl

# SOURCE
# The base's final database as it stands, or the resynthesized netlist linked against the kit's views
if {[info exists ::env(DUMP_ODB)]} {
    read_db $::env(DUMP_ODB)
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_verilog $::env(DUMP_VERILOG)
    link_design $top
}
set block [ord::get_db_block]

# CONNECTIVITY
# One line an instance, a signal pin or a port. Supply pins, and cells without signal pins, are left out.
set dump [open $::env(DUMP_OUT) w]
foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set mterm [$iterm getMTerm]
        lappend pins [list [$mterm getName] [expr {$net eq "NULL" ? "-" : [$net getName]}] [$mterm getIoType]]
    }
    if {[llength $pins] == 0} continue
    lassign [$inst getLocation] x y
    puts $dump "I\t[$inst getName]\t[[$inst getMaster] getName]\t$x\t$y\t[$inst getPlacementStatus]"
    foreach pin $pins {
        puts $dump "P\t[$inst getName]\t[join $pin \t]"
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    puts $dump "B\t[$bterm getName]\t[$bterm getIoType]\t[expr {$net eq "NULL" ? "-" : [$net getName]}]"
}
close $dump
