route4: full pass on the final outline, and sign-off
====================================================

The fourth pass ran the whole flow on the final outline (core 171.774 x 107.19 um) with the power grid of run place4, then the repair stage, the final stage and the whole sign-off run. It is the pass from which the RTL freeze and the outline were declared.

::

    step           mode            setup WNS    setup TNS   hold WNS     hold TNS
                                    ps at SS     ps at SS   ps at FF     ps at FF
    placed         func                  0.4          0.0
    tree           func                 43.2          0.0        4.3          0.0
    global_route   func                -36.7       -543.1       -9.5       -178.6
    global_repair  func                 27.9          0.0        1.7          0.0
    routing violations      0
    routed         func                  7.7          0.0       -0.7         -1.1
    routed         shift_free                                   -0.5         -0.5
    repaired       func                 18.0          0.0        4.5          0.0
    repaired       shift               708.7          0.0        5.0          0.0
    repaired       shift_free                                   4.5          0.0

Placement covered 43.3% of the core, the tree 45.8% and the final database 45.9%. The route stage took 2,672 s on 8 threads with a 22.0 GB peak, and the repair stage 1,236 s with 22.6 GB.

First sign-off
--------------

The first sign-off run on this pass, with the repair stage of commit 9ab780e, passed every check except three that only asked for pending rows to be removed and one real miss::

    FAIL  electrical   fail slew/func/SS: 3 pins over; worst _67963_/C1 0.3208 ns (at most 0.32), _67922_/A2 0.3205 ns (at most 0.32)
    FAIL  slack        fail pending/setup/func/SS: nothing fails under the pending row vds:slack:setup/func/SS: remove the row
    FAIL  drc          fail pending/rule/M6.W.2: nothing fails under the pending row vds:drc:rule/M6.W.2: remove the row
    figures: ... setup_slack_ns=0.021509 hold_slack_ns=0.004302 ... ir_drop_pct=1.379 ... utilisation_pct=45.88

OpenROAD's own extraction read those pins under 320 ps, so the repair stage never looked at slew. The stage now runs ``repair_design`` with a 5% slew and capacitance margin ahead of timing repair. On this database it found 7 nets, inserted 9 buffers and 53 hold buffers in all, rerouted 1,048 nets with 0 violations, and ended at setup +18.0 ps and hold +4.5 ps.

Second sign-off
---------------

The second run, on the database that this repair gave, passed the electrical check and was recorded with ``--record`` (``runs/signoff.csv``). A third run, with the pending rows that sign-off named removed, ended::

    SIGNOFF PASS vds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... synth_cells=43986 die_area_um2=20579 core_area_um2=18412 cell_area_um2=6620.6 wire_length_um=4.3108e+05
             power_mw=112.39 period_ns=1.25 setup_slack_ns=0.01798 hold_slack_ns=0.004476 ...

============================== ================= =================
Figure                         first sign-off    final
============================== ================= =================
setup at SS, ``func`` (ps)     +21.5             +18.0
setup at TT and FF (ps)        +254.8, +360.4    +254.4, +360.4
hold at FF (ps)                +4.3              +4.5
pins over the slew limit       3                 0
DRC markers judged             0                 0
IR drop                        1.38%             1.38%
utilisation                    45.88%            45.88%
placed cells                   46,640            46,652
============================== ================= =================

The project's checks on the final database: ``make clocks`` reads ``clk`` at 271.3 ps of insertion and 64.6 ps of skew at SS, 206.6 and 53.7 ps at TT and 171.0 and 48.0 ps at FF, and ``hclk`` at 82.8 and 4.1 ps at SS, all within 350 and 80 ps. The TT figures come from the clock report of the commit that records this run, which added that corner. ``make four-state``, ``make check-floorplan`` and ``make scan-shift`` (16 chains, 615 edges on each clock) pass. The final stage counts 0.1% SLVT cells. Sign-off reads 100% of lines and 99.3% of branches covered and every mutant caught, 1.38% of static drop and 112.4 mW on the workload, of which 89.4 mW is the macros' planning figure.

A ``make signoff`` from a clean clone of commit 54d5f13 rebuilt every stage on 8 threads. Its placed and tree databases were byte for byte those of this run, its route, repair and final summaries were the same, and sign-off ended ``SIGNOFF PASS vds: 28 passed`` with the same figures (the lock has nothing to compare against outside this checkout).

Not judged by any run: DRC inside the register-file macros, which have no layout in the kit, and the 172 windows of the die that the DRC deck did not draw (it ran on 44 of 216).
