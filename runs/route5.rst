route5: setup reserve in A and S for the late changes
=====================================================

Netlist freeze asks for setup slack at SS in stages A and S at least equal to each late change's measured cost (plan, "Netlist freeze"). On run route4's database the changes cost 221.4 ps (ECO (a)) and 412.4 ps (ECO (b)) in A, and 330.5 ps (ECO (b)) in S, against +77.0 ps and +30.8 ps in the base. Three attempts were made on that database, and the third became the base's repair stage.

Attempts
--------

``make freeze-trial`` (``scripts/freeze_trial.tcl``) times the frozen database at SS on its extracted wires, one session a trial, and writes nothing back.

1. Threshold bound. Every cell in the fan-in of A and S, launching registers included, was swapped to its SLVT twin (17,676 cells). The twins share footprint and pins, so the wires still hold, and no threshold swap can give more. A reached +370.5 ps and S +393.2 ps, with 38.5% SLVT cells, over the 28% limit. Threshold swaps alone cannot hold ECO (b)'s 412.4 ps in A.
2. Sizing and threshold repair held to the two stages. ``repair_timing`` with sizing, pin swaps and threshold swaps (no buffering) and a 420 ps margin, with a false path to every other endpoint in that session. It resized 2,503 cells (437 up, 2,066 threshold) and swapped pins on 92, before legalisation and routing. A reached +432.9 ps, S +421.0 ps, the rest of the block stayed at +18.0 ps, and SLVT rose to 4.3%.
3. The same moves in the base's repair stage. ``flow/repair.tcl`` now ends with a second repair in which the 2,280 registers of A and S carry their reserve as extra setup uncertainty at their clock pins (``RESERVE_A_PS`` = 440, ``RESERVE_S_PS`` = 360: the larger cost in each stage and 25 ps for legalisation and routing). Every other endpoint keeps its 10 ps margin. Hold is repaired again in both modes, the changed cells are legalised with the rest locked, their nets are routed again and the database is extracted.

::

    trial                        A   A loop        S    other     SLVT %  leak mW (SS)
    frozen base (route4)      77.0     77.0     30.8     18.0       0.07    1.810
    1, all cones SLVT        370.5    370.5    393.2     18.0      38.47    3.060
    2, cones sized, SLVT     432.9    432.9    421.0     18.0       4.28    1.970

Run route5
----------

``make final`` with the repair stage of the commit that records this run, on run route4's routed database (the stages up to routing are unchanged and were not run again). The first repair gave route4's figures exactly. The reserve repair resized 1,352 times on 1,084 cells (237 larger, 1,115 threshold moves), swapped pins on 123 and added 10 hold buffers. The stage routed 8,025 nets again with 0 violations and took 3,618 s on 8 threads with a 23.4 GB peak.

::

    step           mode            setup WNS    setup TNS   hold WNS     hold TNS
                                    ps at SS     ps at SS   ps at FF     ps at FF
    repaired       func                 18.0          0.0        4.5          0.0
                                  A ps at SS   S ps at SS
    repaired       A and S              77.0         30.8
    reserve clock pins   2280, clock uncertainty 40.0 ps
    cells changed        1094
    nets rerouted        8025
    routing violations      0
    reserved       func                 19.0          0.0        4.1          0.0
    reserved       shift               708.7          0.0        4.7          0.0
    reserved       A and S             407.9        344.9

Legalisation and routing took 32 ps of the 440 in A and 15 ps of the 360 in S. A ends 4.5 ps short of ECO (b)'s cost as measured on route4, and S holds ECO (b)'s cost with 14.4 ps to spare. Both ECO costs were measured again on this database as each ECO was made (runs eco_a2 and eco_b2).

Before and after
----------------

=================================== ================ ================
Figure                              route4           route5
=================================== ================ ================
Setup slack at SS, A                +77.0 ps         +407.9 ps
Setup slack at SS, A loop           +77.0 ps         +411.2 ps
Setup slack at SS, S                +30.8 ps         +344.9 ps
Setup WNS, ``func``, SS             +18.0 ps         +19.0 ps
Hold WNS at FF (sign-off)           +4.5 ps          +3.8 ps
SLVT share (final stage)            0.1%             2.3%
Leakage, TT (sign-off)              1.57 mW          1.59 mW
Power on the workload, TT           112.4 mW         112.5 mW
Cell area                           6,620.6 um2      6,630.2 um2
Utilisation (final stage)           45.9%            45.9%
``clk`` insertion / skew, SS        271.3 / 64.6 ps  272.5 / 65.9 ps
``clk`` insertion / skew, TT        206.6 / 53.7 ps  207.4 / 54.7 ps
``clk`` insertion / skew, FF        171.0 / 48.0 ps  171.6 / 48.9 ps
``hclk`` insertion / skew, SS       82.8 / 4.1 ps    82.8 / 4.1 ps
Placed cells                        46,652           46,662
=================================== ================ ================

Stage slack is from ``make worst-paths``, the clock figures from ``make clocks``. The worst block path is still the scoreboard head select (+19.0 ps), which the reserve does not touch. The clock pins of the swapped registers load the leaves a little differently, so insertion rose by 1.2 ps and skew by 1.3 ps at SS. The worst hold path is now an input (``ren_psrc[68]`` into ``u_intake``, +3.8 ps at FF), whose register went to a faster threshold.

Sign-off
--------

``signoff run signoff/vds.toml --record`` on the final database, at the commit that records this run (-j 6, beside the ECO (a) stage)::

    SIGNOFF PASS vds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=43986 die_area_um2=20579 core_area_um2=18412 cell_area_um2=6630.2 wire_length_um=4.3045e+05
             power_mw=112.51 period_ns=1.25 setup_slack_ns=0.018988 hold_slack_ns=0.003823 ...

=========================================== =============================================
Figure (sign-off)                            route5
=========================================== =============================================
Setup WNS, ``func``, SS / TT / FF           +19.0 / +253.9 / +360.8 ps, TNS 0
Setup WNS, ``shift``, SS / TT / FF          +708.7 / +881.3 / +972.6 ps, TNS 0
Hold WNS, both modes, FF / TT / SS          +3.8 / +10.0 / +19.1 ps, TNS 0
Static IR drop                              1.38%
Power on the workload, TT                   112.5 mW: macros 89.4, sequential 9.5, combinational 7.3, clock 6.3
DRC                                         0 judged markers, 0 router violations
Utilisation                                 45.9%
=========================================== =============================================

The project's checks on the final database pass: ``make clocks`` (above), ``make four-state`` and ``make four-state-final``, ``make check-floorplan`` and ``make scan-shift`` (16 chains, 615 edges on each clock).
