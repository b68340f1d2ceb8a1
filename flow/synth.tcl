yosys -import

set out $::env(STAGE_DIR)
set threads $::env(THREADS)

# LIBRARIES
# ABC reads no compressed Liberty, so the kit's files are unpacked into the build folder
file mkdir $out/lib
set synth_libs {}
foreach lib $::env(SYNTH_LIBS) {
    set plain $out/lib/[file rootname [file tail $lib]]
    if {[file extension $lib] ne ".gz"} {
        set plain $out/lib/[file tail $lib]
    }
    exec gzip -dcf $lib > $plain
    lappend synth_libs $plain
}
foreach lib [concat $synth_libs $::env(MACRO_LIBS)] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $pattern
}

# UNIT SIZES
# Flat mapping keeps no unit names on gates, so each module is also sized on its own, as generic gates
design -save libraries
read_slang --threads $threads -D SYNTHESIS --top $::env(TOP) --keep-hierarchy {*}$::env(RTL_FILES)
hierarchy -check -top $::env(TOP)
synth -top $::env(TOP) -noabc
tee -q -o $out/modules.rpt stat
design -load libraries

# ELABORATION
read_slang --threads $threads -D SYNTHESIS --top $::env(TOP) {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::env(TOP)

# GENERIC SYNTHESIS
# No adder map and no ABC here. The single ABC run below with the SS Liberty gives the faster logic.
synth -top $::env(TOP) -flatten -noabc
select -assert-none {t:$_DLATCH*} {t:$_DLATCHSR*} {t:$_SR_*}

# FLOPS
# Flops are named after the register bits they drive, so that constraints and scan see RTL names.
# Nets are split only after mapping, because split nets ahead of this step leave every output port
# driven through an assign, which would then cost a buffer per port bit.
yosys rename -wire -suffix _reg {t:$_*DFF*}
dfflibmap -liberty $::env(FLOP_LIBS) {*}$dont_use
opt -purge

# LOGIC
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER)"
puts $constraints "set_load $::env(ABC_LOAD_FF)"
close $constraints

set libs {}
foreach lib $synth_libs {
    lappend libs -liberty $lib
}
setundef -zero
abc -D $::env(CLOCK_PERIOD_PS) -constr $out/abc.constr {*}$libs {*}$dont_use
splitnets
opt_clean -purge

# TIES AND BUFFERS
hilomap -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf BUFx2_ASAP7_75t_$::env(PRIMARY_TAG) A Y
opt_clean -purge

# CHECKS
tee -o $out/check.rpt check -mapped
check -assert -mapped
proc count {args} {
    return [lindex [tee -q -s result.string select -count {*}$args] 0]
}
set flops [count t:*DFF* t:*SDF*]
set plain_flops [count t:DFFHQN*]
if {$flops != $plain_flops} {
    error "synthesis left [expr {$flops - $plain_flops}] flops that are not DFFHQN"
}

# REPORTS
set stat_libs {}
foreach lib [concat $synth_libs $::env(MACRO_LIBS)] {
    lappend stat_libs -liberty $lib
}
tee -q -o $out/cells.rpt stat {*}$stat_libs

set gates [dict create]
set module ""
foreach line [split [read [open $out/modules.rpt]] "\n"] {
    if {[regexp {^=== \S*\$\S+?\.(u_[a-z_0-9]+)} $line -> unit]} {
        set module $unit
    } elseif {[regexp {^=== } $line]} {
        set module ""
    } elseif {$module ne "" && [regexp {^\s+(\d+) cells$} $line -> cells]} {
        dict incr gates $module $cells
    }
}
set report [open $out/units.rpt w]
puts $report [format "%-14s %14s %8s" unit "generic gates" flops]
set total [count t:*]
set listed 0
foreach unit {u_intake u_loc_table u_steer u_alloc u_bank_map u_queue0 u_queue1 u_pair_sb u_ahb_regs u_perf} {
    set unit_flops [count $::env(TOP)/c:$unit.* t:DFFHQN* %i]
    set unit_gates [expr {[dict exists $gates $unit] ? [dict get $gates $unit] : 0}]
    puts $report [format "%-14s %14d %8d" $unit $unit_gates $unit_flops]
    incr listed $unit_flops
}
puts $report [format "%-14s %14s %8d" top "" [expr {$plain_flops - $listed}]]
puts $report [format "%-14s %14s %8d" total "" $plain_flops]
puts $report "\nmapped cells $total"
foreach tag {L R SL} {
    set cells [count t:*_ASAP7_75t_$tag]
    puts $report [format "Vt %-11s %8d %7.1f%%" $tag $cells [expr {100.0 * $cells / $total}]]
}
close $report

# NETLIST
write_verilog -noexpr -nohex -nodec $out/$::env(TOP)_synth.v
