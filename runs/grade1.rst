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

The repair stage's routing stopped once with ``[ERROR DRT-1231] Pin u_bank_map.queue0_wr_row\[13\]_reg/SE does not have access point``, a flop beside a new hold buffer. The handler in ``flow/reroute.tcl`` that clears such a cell's nets and routes again could not find the cell, because the router escapes the brackets and the database does not. It now tries both names, and the second attempt routed with 0 violations. The base's repair in this build ran before this fix and never reached the handler (its log has no such stop), so its database was kept for the ECO stages rather than rebuilt for the changed script.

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

The final database is pictured in ``runs/grade1.png``, written by the final stage and scaled down. Its layout is the base's, with the same banks, pins and channels.

Sign-off
--------

``signoff run signoff/vds_900.toml --record`` gave SIGNOFF OPEN: 21 checks passed, and bench, coverage, mutants, gatesim, power, ir and the throughput goal are open in ``signoff/pending``. Every run of the locked testbench stops at its first counter read::

    fail run/test=workload: BENCH FAIL, after: ERROR at 926.620 ns, clk cycle 833: AHB read of 048: 3 wait states,
    106 cycles after a counter read, expected 4 to 4

The bench expects 4 wait states for a lone counter read (``READ_WAITS``), which the interface note gives for the nominal clocks. At 1.111 ns the core side of the handshake is shorter, so a read can end after 3. The bench is locked, so the fault is listed and not mended. As a probe, the same sign-off ran on a scratch copy of the project whose bench lowers that bound to 3 at clocks under 1.2 ns, with nothing else changed: all twelve runs passed, with 4.0 ops a cycle, and the workload gave 121.8 mW at TT (1.6 mW of leakage) and a static drop of 1.48%. Those figures are not sign-off results.

============================ =========================== ===========================
Sign-off figure              ``vds`` (run route5)        ``vds_900`` (grade1)
============================ =========================== ===========================
Setup ``func`` SS / TT / FF  +19.0 / +253.9 / +360.8 ps  +21.8 / +223.2 / +306.5 ps
Setup ``shift`` SS / TT / FF +708.7 / +881.3 / +972.6 ps +487.0 / +677.0 / +779.4 ps
Hold FF / TT / SS            +3.8 / +10.0 / +19.1 ps     +4.1 / +8.3 / +17.6 ps
Utilisation                  45.9%                       46.1%
SLVT share                   2.3%                        0.5%
Power, leakage at TT         112.5, 1.6 mW               probe: 121.8, 1.6 mW
Static IR drop               1.38%                       probe: 1.48%
DRC, judged markers          0                           0
============================ =========================== ===========================
