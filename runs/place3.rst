place3: outline from the measured growth
========================================

Run place2 placed at 45.4% in a 167.56 x 104.76 um core. A first clock tree on that database (946 tree cells) and its setup and hold repair (1,497 cells) took it to 46,101 cells and 47.4%, so the final database would have missed the 46% target by more than a point.

::

    cts on place2 (trial)
    tree cells              946
    functional repair      1497
    placed cells          46101
    utilisation            47.4 %

The cells, taps and macros after the tree cover 8,319 um2. A core of 8,319 / 0.46 = 18,085 um2 at 1.6 to 1 is 170.1 x 106.3 um, which the flow rounds to whole sites and rows (170.10 x 106.11 um, 18,049 um2). We placed the same netlist in that outline. Routing repair has not been measured yet, so the final figure may still come out a few tenths above 46%.

::

    SETUP AT SS, functional
    clock        WNS ps       TNS ps  endpoints    failing
    clk            23.7          0.0      14926          0
    hclk          703.5          0.0        125          0
     23.7     19  u_steer.previous_location[6]_reg/QN -> u_loc_table.g_entry[58].g_held.held[1]_reg/D

    placed cells          43664
    taps and endcaps       2541
    utilisation            44.2 %
    global route       Total 2757336 699102 25.35% 0 / 0 / 0

======================== ================ ================
Figure                   place2           place3
======================== ================ ================
core (um)                167.56 x 104.76  170.10 x 106.11
placed utilisation       45.4%            44.2%
clk WNS at SS (ps)       +8.5             +23.7
hold at FF (ps)          -11.6            -11.5
placed instances         46,154           46,217
VDD drop (estimate)      1.51%            1.40%
======================== ================ ================

The placed database is now held to 44.2% by the floorplan check, which is the 46% target less the growth measured above. Run on 8 threads, placement took 564 s.
