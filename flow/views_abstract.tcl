source flow/common.tcl
load_stage final

# ABSTRACT
# Every layer that holds a shape is blocked over the whole outline, so nothing is routed across the block
set lef $stage_dir/$top.lef
write_abstract_lef -bloat_occupied_layers $lef
if {![file exists $lef] || [file size $lef] == 0} {
    fail "$lef was not written or is empty"
}

# Every port must be a pin, and the supplies must come out on M9
set text [read [open $lef]]
set pins [regexp -all {\n\s*PIN } $text]
set ports [llength [$block getBTerms]]
if {$pins != $ports} {
    fail "$lef has $pins pins for $ports ports"
}
foreach {net use} {VDD POWER VSS GROUND} {
    if {![regexp "PIN $net\\s+DIRECTION \\S+ ;\\s+USE $use ;\\s+PORT\\s+LAYER M9 ;" $text]} {
        fail "$lef has no $use pin $net on M9"
    }
}
puts "abstract: $pins pins, supplies on M9"
