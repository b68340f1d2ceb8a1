source flow/common.tcl
load_stage floorplan
connect_supplies

# CORE GRID
# Rails on M1 and M2, upright M5 straps, and the M8 and M9 mesh that carries the block's pins.
# M5 is the only layer between the rails and the mesh, so M6 and M7 keep their tracks for signals.
# The drop estimate at placement set the M5 width and the M8 pitch. With 0.12 um straps and a 10.8 um
# pitch it read 3.6 % at SS, most of it at the banks. M8 straps of 0.6 um at 2.7 um give each bank
# twice the feed points of 1.6 um straps at 5.4 um, and read 1.60 % against 2.07 % on one placement.
set_voltage_domain -name Core -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 2.484 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M8 -width 0.6 -spacing 0.75 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The default via arrays break the deck's cut spacing on V6 and V8, hence the pitches. A stack from M5 to
# a 1.6 um M8 strap took up to 18 rows of cuts, and its M6 pads, 1.5 um tall, broke the deck's 640 nm
# limit on M6's vertical width (run route1). With at most 8 rows the pads are at most 0.614 um tall.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# Each bank's supply pins are M4 stripes across its width. M5 straps over the bank join them to the
# mesh and end at the bank's own edge, short of the core's north edge.
define_pdn_grid -name banks -voltage_domains Core -macro -cells $::env(MACRO_NAMES) \
    -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid banks -layer M5 -width 0.216 -spacing 0.864 -pitch 2.16 -offset 0.27
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 8

pdngen

# CHECKS
connect_supplies
check_supplies
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $stage_dir/$net.unconnected.rpt} result]} {
        fail "$net grid: $result"
    }
}

# The deck limits M6 shapes to 640 nm of vertical width. The pads of the via stacks are the only M6
# shapes of the grid, so each via's M6 boxes are measured here.
set limit [dbu 0.64]
set tall 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
            foreach via_box [[$box getBlockVia] getBoxes] {
                set layer [$via_box getTechLayer]
                if {$layer ne "NULL" && [$layer getName] eq "M6" && [$via_box getDY] > $limit} {
                    incr tall
                }
            }
        }
    }
}
if {$tall > 0} {
    fail "$tall M6 via pads of the grid are taller than 0.64 um"
}

save_stage pdn
