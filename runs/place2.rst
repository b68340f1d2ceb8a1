place2: trial placement at 1.25 ns
==================================

The trial netlist placed on the designed floorplan (queue bank columns on the west and east edges, pair banks along the north edge, 16 scan chains stitched after global placement) meets setup at SS before the clock tree. Run on 8 threads, synthesis took 55 s and placement 595 s.

::

    SETUP AT SS, functional
    clock        WNS ps       TNS ps  endpoints    failing
    clk             8.5          0.0      14926          0
    hclk          672.1          0.0        125          0
      8.5     18  u_pair_sb.half1_pair[8]_reg/QN -> u_pair_sb.ev_stray[1]_reg/D
     34.7     22  u_steer.previous_location[3]_reg/QN -> u_loc_table.g_entry[146].g_held.held[0]_reg/D

    placed cells          43646
    taps and endcaps       2496
    macros                   12  1753 um2
    utilisation            45.4 %
    SLVT share              0.0 %  (limit 28 %)
    VDD  worst drop     9.5 mV   1.51 %
    VSS  worst drop     6.5 mV   1.03 %
    global route       Total 2685930 703940 26.21% 0 / 0 / 0

The worst path is the stray count of the pair scoreboard, which decodes a completion's pair number against the allocated bits of 256 pairs. The next is the steering result written into the location table, which fans out to the 446 table flops across the centre. Both have little margin for the clock tree, so they are the first to watch after it.

Hold at FF misses by 11.6 ps on the pair banks' data pins, which the macros' 50 ps hold time sets. Hold is repaired after the clock tree.

Not checked in this run: clock tree, routing, DRC, hold repair, the shift mode and sign-off's own timing. The drop figures are OpenROAD's estimate with default activity, not sign-off's.
