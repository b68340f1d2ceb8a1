grade1: the 900 MHz grade from synthesis
========================================

``make grade`` built the grade in ``build/vds_900`` with the flow of the commit that records this run, on eight threads: the base's RTL, floorplan and scripts with ``flow/settings_900.mk`` and the grade's constraints. It is the first of the attempts that the plan allows, and the cheapest. Synthesis takes the grade's period, placement is timing-driven against the grade's constraints, and the repair after the clock tree, at global route and after routing works to 1.111 ns with SLVT cells allowed up to the 28% share.

Synthesis with ``CLOCK_PERIOD_PS`` at 1,111 gave the base's netlist exactly (``cmp`` of the two netlists). ABC's own worst path at SS is 917 ps with no wires, so ABC had nothing to map for. Trial runs at 850 and 750 ps (``build/scratch_synth_*``, not kept) gave 825 and 748 ps in ABC by swapping 130 and 440 RVT cells to LVT, with the same 43,998 cells. That is what repair does later with real wires, so we kept the grade's period.

Stage by stage against the base
-------------------------------

Setup is WNS on ``clk`` at SS and hold is WNS at FF, both ``func``, from each stage's summary. Before the tree the clocks are ideal and the wires estimated.

================================ ==================== ====================
Stage                            ``vds`` at 1.25 ns   ``vds_900`` at 1.111 ns
================================ ==================== ====================
Placement, setup                 +0.4 ps              -72.8 ps, 514 endpoints, TNS -22.0 ns
Clock tree and repair, setup     +43.2 ps             +39.4 ps
Clock tree and repair, hold      +4.3 ps              +4.7 ps
Cells added by the tree's repair 1,542 and 336        1,545 and 335
Global route, before repair      -36.7 ps             -2.2 ps
Global route, after repair       +27.9 ps             +32.6 ps
Routed, 0 violations             +7.7 ps, hold -0.5   +9.6 ps, hold -3.4
Repaired                         +18.0 ps, hold +4.5  +21.8 ps, hold +4.1
Reserve round                    +19.0 ps             none (no late change)
Final cells, utilisation         46,662, 45.9%        47,103, 46.1%
SLVT share                       2.3%                 0.5%
================================ ==================== ====================

The placed grade misses by 72.8 ps in the S chain into the location table (``u_steer.previous_location[6]`` to ``g_entry[67].held[1]``, 21 levels). The tree's repair met that with 0.3% SLVT cells and three more cells than the base's repair. The route stage took 3,820 s with a 21.9 GB peak, of which about 16 minutes were a hold while the base's routing ran, and the repair stage 4,737 s with a 22.7 GB peak, of which about 50 minutes were a hold while the base's repair ran (two such stages never ran together).

The repair stage's routing stopped once with ``[ERROR DRT-1231] Pin u_bank_map.queue0_wr_row\[13\]_reg/SE does not have access point``, a flop beside a new hold buffer. The handler in ``flow/reroute.tcl`` that clears such a cell's nets and routes again could not find the cell, because the router escapes the brackets and the database does not. It now tries both names, and the second attempt routed with 0 violations.

Worst paths of the final database
---------------------------------

``make worst-paths BUILD=build/vds_900`` (SS for setup, FF for hold, extracted wires):

::

    slack ps levels wire %  end in       start -> end
        21.8     13    8.7  u_pair_sb    u_pair_sb.half0_pair[1]_reg/QN -> u_pair_sb.ev_stray[1]_reg/D
        25.5     13    8.7  u_pair_sb    u_pair_sb.half0_pair[1]_reg/QN -> u_pair_sb.ev_stray[0]_reg/D
        32.4     19    9.0  S            u_steer.previous_location[6]_reg/QN -> u_loc_table.g_entry[192].g_held.held[1]_reg/D
        33.8     18    5.0  u_pair_sb    u_pair_sb.head[0]_reg/QN -> u_pair_sb.head_plus1[5]_reg/D

    0 endpoints, TNS 0.0 ps

    Five worst hold paths at FF
         4.1      0    0.5  u_queue1     u_bank_map.queue1_wr_data[140]_reg/QN -> u_queue1.w_data[152]_reg/SI

The head select that limited the base at 1.111 ns (run grade0, -120.0 ps) now has +33.8 ps, and A, the A loop and S have +50.2, +69.3 and +32.4 ps. The credit inputs, which missed in grade0, have +68.1 ps (``c0``) and +57.3 ps (``c1``).

Clocks
------

``make clocks BUILD=build/vds_900`` on the final database (limits 350 ps and 80 ps):

======= ===================== ===================== =====================
Clock   SS                    TT                    FF
======= ===================== ===================== =====================
clk     277.5 ps, skew 47.4   211.3 ps, skew 41.1   175.0 ps, skew 38.5
hclk    83.2 ps, skew 4.1     61.6 ps, skew 3.8     50.1 ps, skew 3.7
======= ===================== ===================== =====================

No useful skew was used.
