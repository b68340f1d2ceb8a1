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
# Stage S ends in the steering registers and in the location table, which S writes at the edge that
# ends it. Only D pins count, so the scan inputs of the same flops stay out.
set stages {
    A {u_alloc.*}
    S {u_steer.* u_loc_table.g_entry*}
}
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
