source flow/common.tcl
set corner $::env(CORNER)
set database $::env(DATABASE)
set spef $::env(SPEF)

# The kit's SS and FF views differ in a few arcs, and some of its tables name output pins
suppress_message STA 1111
suppress_message STA 1212

# Runs a read command and fails on a warning that names an object the database does not hold
proc read_checked {args} {
    utl::teeStringBegin
    set status [catch {uplevel 1 $args} message]
    set log [utl::teeStringEnd]
    if {$status} {
        fail "[lindex $args 0]: $message"
    }
    foreach line [split $log "\n"] {
        if {[regexp {WARNING STA-\d+\] .*(not found|no valid objects)} $line]} {
            fail "[lindex $args 0] [lindex $args end]: $line"
        }
    }
}

# ONE CORNER
# Each corner is timed in a session of its own, as sign-off does
switch $corner {
    ss {
        set libraries $::env(CLOSE_SLOW_LIBS)
        set side max
    }
    ff {
        set libraries $::env(CLOSE_FAST_LIBS)
        set side min
    }
    default {
        fail "CORNER is $corner, not ss or ff"
    }
}
foreach library $libraries {
    read_liberty $library
}
foreach file [list $database $spef] {
    if {![file isfile $file]} {
        fail "$file does not exist"
    }
}
read_db $database
set block [ord::get_db_block]

# PARASITICS
read_checked read_spef $spef

# The only drivers without parasitics may be inputs that nothing reads
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [split [utl::teeStringEnd] "\n"]
set unannotated {}
set counted 0
foreach line $annotation {
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        incr counted
        if {$count > 0} {
            fail "$spef leaves $count drivers partly unannotated"
        }
    } elseif {[regexp {^Found (\d+) unannotated drivers} $line]} {
        incr counted
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        set port [$block findBTerm $name]
        if {$port eq "NULL" || [$port getIoType] ne "INPUT" || [llength [[$port getNet] getITerms]] > 0} {
            lappend unannotated $name
        }
    }
}
if {$counted != 2} {
    fail "report_parasitic_annotation gave no counts to check"
}
if {[llength $unannotated] > 0} {
    fail "$spef has no parasitics for [llength $unannotated] loaded drivers, for example [lrange $unannotated 0 4]"
}

# CONSTRAINTS
# The port budgets follow the propagated clocks, so the SDC is read after the parasitics
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    read_checked read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ENDPOINT GROUPS
source flow/stages.tcl
set bank_kinds {
    fakeregfile_32x46 "queue bank"
    fakeregfile_64x64 "pair bank"
}
set write_pins {wdata_in* waddr_in* wen_in}
set read_pins {rdata_out*}
set port_groups {
    "ren inputs"      input  {ren_*}
    "ren_ready"       output {ren_ready}
    "rob outputs"     output {rob_*}
    "c0 inputs"       input  {c0_*}
    "c0 outputs"      output {c0_*}
    "c1 inputs"       input  {c1_*}
    "c1 outputs"      output {c1_*}
    "ahb inputs"      input  {ahb_*}
    "ahb outputs"     output {ahb_*}
    "rst_n"           input  {rst_n}
    "hresetn"         input  {hresetn}
}

proc bank_pins {master patterns} {
    set pins {}
    foreach bank [get_cells -quiet * -filter "ref_name == $master"] {
        foreach pin [get_pins -of_objects $bank] {
            if {[matches [get_property $pin lib_pin_name] $patterns]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

proc group_ports {direction patterns} {
    set ports {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            if {[get_property $port direction] eq $direction} {
                lappend ports $port
            }
        }
    }
    return $ports
}

# Stage, bank kind or port group of an endpoint, or else the unit that holds it
proc endpoint_label {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        foreach {label direction patterns} $::port_groups {
            if {[get_property $pin direction] eq $direction && [matches $name $patterns]} {
                return $label
            }
        }
        return port
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[dict exists $::bank_kinds $master]} {
        return [dict get $::bank_kinds $master]
    }
    if {[get_property $pin lib_pin_name] eq "D"} {
        dict for {stage patterns} $::stages {
            if {[matches $name $patterns]} {
                return $stage
            }
        }
    }
    if {[regexp {^(u_[^.]+)\.} [get_full_name $cell] -> unit]} {
        return $unit
    }
    return $::top
}

