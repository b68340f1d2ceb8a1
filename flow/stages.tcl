# PIPELINE STAGES BY ENDPOINT
# Stage S ends in the steering registers and in the location table, which S writes at the edge that
# ends it. Only D pins count, so the scan inputs of the same flops stay out.
set stages {
    A {u_alloc.*}
    S {u_steer.* u_loc_table.g_entry*}
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc stage_pins {patterns} {
    set pins {}
    foreach pin [all_registers -edge_triggered -data_pins] {
        if {[get_property $pin lib_pin_name] eq "D" && [matches [get_full_name $pin] $patterns]} {
            lappend pins $pin
        }
    }
    return $pins
}
