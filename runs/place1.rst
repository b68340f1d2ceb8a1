place1: first placement with scan_en free
=========================================

The first placement of the full netlist (43,998 cells from synthesis, ``LOC_ENTRIES`` = 224) read the functional SDC without case analysis on ``scan_en`` and ``test_mode``, so that shift paths would also be repaired. ``scan_en`` then carried a 625 ps input budget to the SE pin of 6,858 scan flops and four clock gates.

::

    SETUP AT SS, scan_free
    clock        WNS ps       TNS ps  endpoints    failing
    clk          -993.8   -2720049.3      21743       5953
       -993.8     26  scan_en -> u_intake.spare_rob_word[151]_reg/SE

    SETUP AT SS, functional
    clk            13.8          0.0      14926          0
       13.8     22  u_steer.previous_location[2]_reg/QN -> u_loc_table.g_entry[119].g_held.held[0]_reg/D

``repair_design`` chained 26 large buffers on ``scan_en`` for its fanout, and every SE pin then missed by up to 1 ns. These paths only matter in shift, which runs at 100 MHz, and capture is not at speed, so the functional SDC now holds both pins at 0 by case analysis, and shift paths are timed and hold-repaired with the shift SDC after the clock tree. The functional paths were already met.

========================== ============ ============
Figure                     place1       place2
========================== ============ ============
clk WNS, SS (ps)           -993.8       +8.5
clk TNS, SS (ps)           -2,720,049   0
failing endpoints          5,953        0
placed cells               44,037       43,646
utilisation                46.0%        45.4%
========================== ============ ============
