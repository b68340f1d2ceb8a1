eco_a: the reserve rule as an ECO on the frozen base
=====================================================

``make eco-a`` took the final database of run route4 and the patch ``eco/a/rtl.patch``, which adds one term to each slot's admit condition in ``vds_alloc`` (interface note, "vds_eco_a").

This run started from run route4's database, which held no reserve for the late changes. The revision is now made from run route5's database (run eco_a2), and the figures below are kept for the patch costs that set the reserve.

What changed
------------

The patched RTL was synthesized with the base's script (44,092 cells against the base's 43,986) and once more with ``slot_fits`` kept. ``scripts/eco_cones.py`` found 469 changed endpoints, all in A, and the old function of ``slot_fits[0]`` to ``slot_fits[2]`` in the base, each in both polarities (``slot_fits[3]`` does not change, since no op follows slot 3). z3 proved the six base nets equal to the old functions. Four took their new function as an AND or an OR with a copied term, and two as a copy of the marked netlist's cone. Every one of the 469 endpoints after the edits was proved equal to the resynthesized netlist (479 z3 proofs, 187 s for the whole script).

::

    endpoints changed by the patch        469
    change points found in the base      3
    base nets that take a new function   6
    gates copied                         87
    base nets reused in copied cones     49
    endpoints proved after the edits     469

The patch stage added 87 cells and removed 8 dead ones, moved no base cell and routed 671 nets again with no violation (1,265 s, 20.9 GB). The repair stage met setup in its first round with 34 cells resized and 20 hold cells added, and routed 861 nets with no violation (1,595 s, 22.7 GB).

Slack before and after
----------------------

Worst setup slack at SS in ``func`` (``make worst-paths`` on each database):

=================== ============ ================ ==============
Stage               Base         ECO, routed      ECO, repaired
=================== ============ ================ ==============
A and the A loop    +77.0 ps     -144.4 ps        +9.1 ps
S                   +30.8 ps     +30.7 ps         +31.3 ps
Block               +18.0 ps     -144.4 ps        +9.1 ps
=================== ============ ================ ==============

The worst path before repair ran from ``u_alloc.queue0_free[2]_reg`` through the copied reserve compare (an inverter, OA31, OR5, AOI211 and AO211 at minimum drive, 400 ps) into the OR that replaces an old ``slot_fits`` net, and on through the free-count update. After repair the worst path is ``u_alloc.hold[2][5]_reg`` to ``u_alloc.hold[0][51]_reg``, 15 levels, 13.4% wire.

Sign-off
--------

``signoff run signoff/vds_eco_a.toml --record`` gave **SIGNOFF PASS vds_eco_a**, 29 checks passed, none failed (not applicable: antenna, rebuilt, levels, faults, record), in about 25 minutes on 4 jobs beside other runs. Equivalence with the resynthesized patched netlist and with the patched RTL pass, and the frozen ports, pins, pin order, outline and clock tree are unchanged.

=========================================== =============================================
Figure (sign-off)                            ECO (a)
=========================================== =============================================
Cells added, moved, removed                 107, 1, 8 (0.24% of 49,209; limit 1.5%)
Cells resized                               28
Setup WNS, ``func``, SS / TT / FF           +9.1 / +254.9 / +360.4 ps, TNS 0
Setup WNS, ``shift``, SS / TT / FF          +708.7 / +881.3 / +972.6 ps, TNS 0
Hold WNS, both modes, FF / TT / SS          +5.0 / +9.4 / +17.7 ps, TNS 0
Clock insertion and skew (sign-off)         231.8 ps and 59.2 ps
Static IR drop                              1.38%
Power on the workload, TT                   112.4 mW (leakage 1.6 mW)
DRC                                         0 judged markers (44 of 216 windows)
Utilisation                                 45.9%
SLVT share (final stage)                    0.1%
=========================================== =============================================

The 20 cells added beyond the 87 of the patch are hold delay cells at bank write pins that the base left at +4.5 ps, which the repair's 5 ps hold margin reached.

Checks of the project on the revision's final database: ``make clocks`` (``clk`` 270.9 ps of insertion and 64.3 ps of skew at SS, 206.2 and 53.3 ps at TT, 170.6 and 47.6 ps at FF; ``hclk`` 82.8 and 4.1 ps at SS), the four-state check on the patched RTL and on the final netlist, the floorplan and scan check with the final utilisation target, the scan shift through all 16 chains, all pass.

Not run: both changes together, which no revision holds.
