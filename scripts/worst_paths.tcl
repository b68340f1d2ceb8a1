source scripts/path_session.tcl

# PATH SHAPE
# Levels are the cells after the launching register or bank. The data delay runs from the launching
# clock pin, so it holds the clock-to-output arc. That arc is taken from the worst arrivals at the clock
# pin and the output, because a crossing's path drops the clock latency from its own arrivals. Every
# register and bank here launches on the rising edge. From an input port the delay runs from the first
# cell input, as the first step holds the SDC's driving cell.
proc path_shape {path} {
    set points [get_property $path points]
    set first [get_property [lindex $points 0] pin]
    set start_arrival [get_property [lindex $points 0] arrival]
    set index 1
    if {[get_property $first is_port]} {
        set start_arrival [get_property [lindex $points 1] arrival]
        set index 2
    } else {
        set launch [[$path path] start_path]
        set pins [[$path path] pins]
        set at [lsearch -exact [lmap pin $pins {get_full_name $pin}] [get_full_name $first]]
        set clock_pin [lindex $pins [expr {$at + 1}]]
        if {$at < 0 || $clock_pin eq ""} {
            fail "no launching clock pin before [get_full_name $first]"
        }
        set output [sta::vertex_worst_arrival_path_rf [lindex [$first vertices] 0] [$launch edge] $::side]
        set clock [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise $::side]
        if {$output eq "NULL" || $clock eq "NULL"} {
            fail "no arrival at [get_full_name $clock_pin] or [get_full_name $first]"
        }
        set clock_to_output [sta::time_sta_ui [expr {[$output arrival] - [$clock arrival]}]]
        set start_arrival [expr {$start_arrival - $clock_to_output}]
    }
    set levels 0
    set wire 0.0
    set previous [get_property [lindex $points [expr {$index - 1}]] arrival]
    foreach point [lrange $points $index end] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            incr levels
        } else {
            set wire [expr {$wire + $arrival - $previous}]
        }
        set previous $arrival
    }
    set total [expr {$previous - $start_arrival}]
    return [list $levels [expr {$total > 0 ? 100.0 * $wire / $total : 0.0}]]
}

proc path_line {path} {
    set endpoint [get_property $path endpoint]
    lassign [path_shape $path] levels wire
    return [format "%8.1f %6d %6.1f  %-12s %s -> %s" [get_property $path slack] $levels $wire \
        [endpoint_label $endpoint] [get_full_name [get_property $path startpoint]] [get_full_name $endpoint]]
}

proc worst_paths {count} {
    set paths [find_timing_paths -path_delay $::side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        fail "no timed path at [string toupper $::corner]"
    }
    return [lrange $paths 0 [expr {$count - 1}]]
}

set header [format "%8s %6s %6s  %-12s %s" "slack ps" levels "wire %" "end in" "start -> end"]
set source "$database, $spef, [join $::env(SDC_FILES) {, }], [string toupper $corner]"

# WORST HOLD AT FF
if {$corner eq "ff"} {
    set report [open $stage_dir/hold.rpt w]
    puts $report "Five worst hold paths, $source"
    puts $report $header
    foreach path [worst_paths 5] {
        puts $report [path_line $path]
    }
    puts $report ""
    close $report
    exit 0
}

# WORST SETUP AT SS
set report [open $stage_dir/setup.rpt w]
puts $report "Ten worst setup paths, $source"
puts $report $header
foreach path [worst_paths 10] {
    puts $report [path_line $path]
}
puts $report ""

# FAILING ENDPOINTS
# Counted by the unit or port that launches the path and the group of its endpoint
proc start_label {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        return [regsub {\[\d+\]$} $name {}]
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[regexp {^(u_[^.]+)\.} $cell -> unit]} {
        return $unit
    }
    return [regsub {(\[\d+\])?_reg$} $cell {}]
}
set failing [dict create]
set total 0.0
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    if {$slack >= 0} continue
    set key "[start_label [get_property $path startpoint]] -> [endpoint_label [get_property $path endpoint]]"
    lassign [expr {[dict exists $failing $key] ? [dict get $failing $key] : {0 0.0}}] ends worst
    dict set failing $key [list [incr ends] [expr {min($worst, $slack)}]]
    set total [expr {$total + $slack}]
    incr count
}
puts $report "Failing setup endpoints, $source"
puts $report [format "%d endpoints, TNS %.1f ps" $count $total]
puts $report [format "%-40s %9s %8s" "start -> end" endpoints "worst ps"]
foreach entry [lsort -real -index 2 [lmap {key value} $failing {list $key {*}$value}]] {
    puts $report [format "%-40s %9d %8.1f" {*}$entry]
}
puts $report ""
close $report

# GROUPS
# Each group is a set of options to find_timing_paths. A group that selects nothing or times no path
# fails the run once the table is written.
set groups {}
set broken {}
proc add_group {name size options} {
    if {$size == 0} {
        lappend ::broken "$name: no object matches"
    }
    lappend ::groups $name $size $options
}

dict for {stage patterns} $stages {
    set pins [stage_pins $patterns]
    add_group $stage [llength $pins] [list -to $pins]
    if {$stage eq "A"} {
        set loop_starts {}
        if {[llength $pins] > 0} {
            set loop_starts [get_cells -of_objects $pins]
        }
        add_group "A loop" [llength $loop_starts] [list -from $loop_starts -to $pins]
    }
}
dict for {master kind} $bank_kinds {
    set pins [bank_pins $master $write_pins]
    add_group "$kind write" [llength $pins] [list -to $pins]
    set pins [bank_pins $master $read_pins]
    add_group "$kind read" [llength $pins] [list -through $pins]
}
foreach {name direction patterns} $port_groups {
    set ports [group_ports $direction $patterns]
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    add_group $name [llength $ports] [list $option $ports]
}
foreach {launch capture} {clk hclk hclk clk} {
    set from [get_clocks -quiet $launch]
    set to [get_clocks -quiet $capture]
    set size [expr {[llength $from] && [llength $to] ? 2 : 0}]
    add_group "$launch to $capture" $size [list -from $from -to $to]
}

set report [open $stage_dir/groups.rpt w]
puts $report "Worst setup slack by group, $source"
puts $report [format "%-18s %7s %8s %6s %6s  %s" group objects "slack ps" levels "wire %" "start -> end"]
foreach {name size options} $groups {
    if {$size == 0} {
        puts $report [format "%-18s %7d %8s %6s %6s  %s" $name $size - - - "no object matches"]
        continue
    }
    set worst ""
    foreach path [find_timing_paths {*}$options -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} {
        lappend broken "$name: no timed path"
        puts $report [format "%-18s %7d %8s %6s %6s  %s" $name $size - - - "no timed path"]
        continue
    }
    lassign [path_shape $worst] levels wire
    puts $report [format "%-18s %7d %8.1f %6d %6.1f  %s -> %s" $name $size [get_property $worst slack] \
        $levels $wire [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
close $report
if {[llength $broken] > 0} {
    fail "[llength $broken] groups can't be timed: [join $broken {, }]"
}
