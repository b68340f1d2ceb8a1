source flow/common.tcl
load_stage fix

# FILL
filler_placement $::env(FILL_CELLS)
if {[catch {check_placement -verbose -report_file_name $stage_dir/check_placement.rpt} result]} {
    fail "check_placement: $result"
}
check_macros
connect_supplies
check_supplies

# DATABASE, DEF AND NETLIST
save_stage final
write_def $stage_dir/$top\_final.def

# Taps and fill have no function, so the netlist leaves them out
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $stage_dir/$top\_final.v

# GDS
# KLayout reads the DEF with the kit's layer map and LEFs, then takes each cell's layout from the kit's
# GDS. The LEF paths are written out in full, since relative ones would count from the DEF's folder.
set tech [read [open $::env(KLAYOUT_TECH)]]
set lef_entries [lmap lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    string cat <lef-files> [file normalize $lef] </lef-files>
}]
regsub {<lef-files>.*?</lef-files>} $tech [join $lef_entries ""] tech
set lyt [open $stage_dir/klayout.lyt w]
puts -nonewline $lyt $tech
close $lyt

set gds $stage_dir/$top\_final.gds
file delete $gds
if {[catch {exec klayout -zz -rd design_name=$top -rd in_def=$stage_dir/$top\_final.def \
        -rd in_files=$::env(GDS_FILES) -rd seal_file= -rd layer_map= -rd tech_file=$stage_dir/klayout.lyt \
        -rd out_file=$gds -r $::env(FLOW_HOME)/util/def2stream.py 2>@1} log]} {
    puts $log
    fail "KLayout did not stream $gds"
}
puts $log
if {![file exists $gds] || [regexp {\[ERROR\]|WARNING.*(not found|could not)} $log]} {
    fail "the GDS stream reported problems, see final.log"
}

# SIZE
set cells 0
set slvt 0
set fill 0
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
        incr fill
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[$master getType] ne "CORE_WELLTAP"} {
            incr cells
            if {[string match *_SL [$master getName]]} {
                incr slvt
            }
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set summary [open $stage_dir/summary.rpt w]
puts $summary [format "placed cells       %8d" $cells]
puts $summary [format "fill cells         %8d" $fill]
puts $summary [format "cell area          %8.0f um2  (taps included)" $cell_area]
puts $summary [format "utilisation        %8.1f %%  (cells, taps and macros, no fill)" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "SLVT share         %8.1f %%  (limit $::env(SLVT_LIMIT_PCT) %%)" [expr {100.0 * $slvt / $cells}]]
puts $summary "GDS                $gds  ([file size $gds] bytes)"
close $summary

save_image -resolution 0.05 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $stage_dir/$top\_final.png
