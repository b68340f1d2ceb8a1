source flow/common.tcl
source flow/timing.tcl
read_db $::env(DATABASE)
read_timing

# ENDPOINT GROUPS
# Registers are picked by instance name, as synthesis named them after the RTL. Stage S ends in the
# steering registers and in the location table, which S writes at the edge that ends it.
set groups {
    A {u_alloc.*}
    S {u_steer.* u_loc_table.g_entry*}
}

proc group_pins {patterns} {
    set pins {}
    foreach pin [all_registers -edge_triggered -data_pins] {
        set name [get_full_name $pin]
        if {[get_property $pin lib_pin_name] ne "D"} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend pins $pin
                break
            }
        }
    }
    return $pins
}

set endpoints [dict create]
dict for {stage patterns} $groups {
    set pins [group_pins $patterns]
    if {[llength $pins] == 0} {
        fail "stage $stage: no register matches $patterns"
    }
    dict set endpoints $stage $pins
}

# The S chain also ends in A, in the hold and buffer registers, so the admission loop (paths that start
# in A) gets a line of its own.
dict set endpoints A_loop [dict get $endpoints A]
set loop_starts [get_cells -of_objects [dict get $endpoints A]]

# WORST SETUP AT SS
# The functional view of flow/place.tcl, with scan_en and test_mode held low
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
puts [format "%-7s %9s %9s %6s  %s" stage endpoints "slack ps" stages "start -> end"]
dict for {stage pins} $endpoints {
    set from {}
    if {$stage eq "A_loop"} {
        set from [list -from $loop_starts]
    }
    set worst ""
    foreach path [find_timing_paths {*}$from -to $pins -corner ss -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} {
        fail "stage $stage: no timed path ends in its registers"
    }
    set stages 0
    foreach point [get_property $worst points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            incr stages
        }
    }
    puts [format "%-7s %9d %9.1f %6d  %s -> %s" $stage [llength $pins] [get_property $worst slack] $stages \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
