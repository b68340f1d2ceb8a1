eco_b: the BALANCE bit as an ECO on the frozen base
====================================================

``make eco-b`` took the final database of run route4 and the patch ``eco/b/rtl.patch``: CONTROL bit 2 in ``vds_ahb_regs``, its synchronizer in ``vds_steer``, a registered compare of the free counts in ``vds_alloc``, and a select after the steering chain (interface note, "vds_eco_b").

This run started from run route4's database, which held no reserve for the late changes. The revision is now made from run route5's database (run eco_b2), and the figures below are kept for the patch costs that set the reserve.

What changed
------------

The patched RTL was synthesized with the base's script and once more with ``chosen0`` to ``chosen3``, ``cluster``, ``destination_location`` and the queue needs kept. ``scripts/eco_cones.py`` found 495 changed endpoints and four new registers. 17 bits of the change points were found in the base, and three queue-need bits have no base net of their own, their function being merged into the sums. z3 proved the 27 base nets that take a new function. 13 took a select in front of the old net (the new register's choice of ``queue1_more_free``), and 14 a copy of the marked netlist's cone. One endpoint, the CONTROL read data bit 2, changes only on a read of one address, which no random pattern hit; it was found because it reads a register that the base's does not, and was rewired to a copied cone. All 499 endpoints that the edits reach were proved equal to the resynthesized netlist (568 z3 proofs, 178 s).

::

    endpoints changed by the patch        495
    new registers                        4
    change points found in the base      17
    change points not found              3
    base nets that take a new function   27
    endpoints rewired to a copied cone   1
    gates copied                         245
    base nets reused in copied cones     165
    endpoints proved after the edits     499

The new flops hang on existing leaves of their own clock: ``u_ahb_regs.balance_reg`` on the ``hclk`` leaf of ``ahb_hrdata[30]``, 15.8 um away, and the three ``clk`` flops on leaves 0.4 to 2.1 um away. They join scan chains 15 (``hclk``), 6 and 7, after flops that have a successor, so no chain ends on the synchronizer's first stage.

A first attempt put the selects on every root, so each slot's select fed the next slot's chain and four stood in series: -664.9 ps after routing. Leaving the loads that lead only to another point on the old function took that to -335.4 ps.

The patch stage added 246 cells and removed 19, moved no base cell and routed 2,210 nets again with no violation.

Slack before and after
----------------------

Worst setup slack at SS in ``func`` (``make worst-paths`` on each database):

=================== ============ ================ ================
Stage               Base         ECO, routed      ECO, repaired
=================== ============ ================ ================
A                   +77.0 ps     -335.4 ps        +13.5 ps
A loop              +77.0 ps     +72.2 ps         +73.7 ps
S                   +30.8 ps     -299.7 ps        +6.3 ps
Block               +18.0 ps     -335.4 ps        +6.3 ps
=================== ============ ================ ================

The first round of repair resized 106 cells and added 28 (20 of them hold delay cells at bank write pins and on the new flops' scan links, where shift hold was -12.1 ps), on nets estimated from placement, which read +10.9 ps. On the wires routed after it the block read -54.3 ps, so the stage ran a second round on that extraction: 131 cells resized, one added, +6.3 ps. After repair the worst path in S runs from ``u_steer.s_split[1]_reg`` through the steering chain and the new select to a location table entry, 21 levels, 5.0% wire, and the worst in A from ``u_steer.previous_location[6]_reg`` into the hold register.

Sign-off
--------

``signoff run signoff/vds_eco_b.toml --record`` passed 28 checks and failed one: **SIGNOFF FAIL vds_eco_b**. Equivalence with the resynthesized patched netlist and with the patched RTL, the crossings (the new BALANCE synchronizer among them), the frozen items, every timing check, DRC, LVS and IR drop pass.

::

    FAIL  electrical   12 of 13 items passed, 332 s
            fail port_buffers: 9 ports meet logic with no buffer or pad between: ahb_haddr[0], ahb_haddr[1],
            ahb_haddr[4], ahb_haddr[5], ahb_hsize[0] and 4 more

The cone copied for the CONTROL read data bit 2 decodes the AHB address and size. ``scripts/eco_cones.py`` maps an input port to the port's own net, which in the base drives only the port's input buffer, so the copied gates read the pad side of the buffer. The script now maps an input port to the net after its buffer. On the same dumps its edits change only in the 9 inputs' connections, and z3 proves all 499 touched endpoints again, while ECO (a)'s edits come out unchanged. The revision has not been made again with it, so the item stands in ``signoff/pending``.

=========================================== =============================================
Figure (sign-off)                            ECO (b)
=========================================== =============================================
Cells added, moved, removed                 275, 4, 19 (0.61% of 49,209; limit 1.5%)
Cells resized                               198
Setup WNS, ``func``, SS / TT / FF           +6.3 / +254.4 / +360.6 ps, TNS 0
Hold WNS, both modes, FF / TT / SS          +4.7 / +9.6 / +18.2 ps, TNS 0
Clock insertion and skew (sign-off)         232.2 ps and 59.9 ps
Static IR drop                              1.38%
Power on the workload, TT                   112.5 mW (leakage 1.6 mW)
DRC                                         0 judged markers (44 of 216 windows)
Utilisation                                 46.0%
SLVT share (final stage)                    0.5%
=========================================== =============================================

Checks of the project on the revision's final database: ``make clocks`` (``clk`` 271.3 ps of insertion and 65.1 ps of skew at SS, 206.6 and 54.1 ps at TT, 171.0 and 48.4 ps at FF; ``hclk`` 83.0 and 4.2 ps at SS), the four-state check on the patched RTL and on the final netlist, the floorplan and scan check (one clock per chain), and the scan shift through all 16 chains (616 edges on each clock), all pass.
