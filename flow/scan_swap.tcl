# SCAN FLOPS
# scan_replace does not work on ASAP7, so each DFFHQN becomes the SDFH of the same drive by hand.
# The two masters differ in pins, so the flop is rebuilt under its own name rather than swapped.
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    fail "port scan_en drives no net"
}

# Scan inputs are tied low until the chains are stitched after placement
set tie_master [$db findMaster [lindex $::env(TIE_LOW) 0]]
set tie [odb::dbInst_create $block $tie_master scan_tie]
set tie_net [odb::dbNet_create $block scan_tie]
[$tie findITerm [lindex $::env(TIE_LOW) 1]] connect $tie_net

set swapped [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} continue
    set scan_master [$db findMaster SDFHx${drive}_$suffix]
    if {$scan_master eq "NULL"} {
        fail "$master_name has no scan twin SDFHx${drive}_$suffix"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $tie_net
    dict incr swapped "$master_name -> [$scan_master getName]"
}

set report [open $stage_dir/scan_swap.rpt w]
dict for {pair count} $swapped {
    puts $report [format "%-50s %6d" $pair $count]
}
close $report

set left {}
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        lappend left [$inst getName]
    }
}
if {[llength $left] > 0} {
    fail "[llength $left] flops have no scan, for example [lrange $left 0 4]"
}
