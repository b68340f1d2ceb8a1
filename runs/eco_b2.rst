eco_b2 and eco_b3: ECO (b) on the database of run route5
=========================================================

``make eco-b`` took the final database of run route5 and the patch of run eco_b (``runs/eco_b.rst``). Run eco_b2 (commit b4f4ded) was the first make of the revision on that base, with the cone copy that reads an input port after its buffer. Run eco_b3 (commit b90d385) made it again after one more port fix.

eco_b2
------

The cone stage found the same 17 change points, 4 new registers and 27 base nets as on route4, and proved all 499 touched endpoints (568 z3 proofs). The patch stage added 246 cells, removed 19, moved no base cell and routed 2,198 nets again with 0 violations (1,180 s, 21.6 GB).

Before repair the revision routed at -161.0 ps in A and -140.5 ps in S (``make worst-paths`` on the routed database). The reserve of route5 took 174 ps off the cost in A against route4, but ECO (b)'s new cells start at minimum drive behind selects that reach 19 to 22 levels. Repair closed it in two rounds:

=============== ========== ========== ============ ============ ==============
Round           Added      Resized    Nets routed  Setup at SS  Hold at FF
=============== ========== ========== ============ ============ ==============
routed          246        0          2,198        -161.0 ps    +0.3 ps
repair round 1  9          9          416          -5.3 ps      +4.9 ps
repair round 2  3          3          143          +13.1 ps     +5.0 ps
=============== ========== ========== ============ ============ ==============

The repair stage took 2,252 s and 23.8 GB. An earlier try of this stage had been stopped in its second round, and its first round's database was left under the stage's final name, so make took the stage as done. The Makefile now reruns a stage whose ``runtime.txt`` is empty.

``signoff run signoff/vds_eco_b.toml --record`` gave **SIGNOFF OPEN**, 28 passed, with every timing, layout, equivalence and frozen check passing and one electrical item open::

    OPEN  electrical   12 of 13 items passed, 338 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: ahb_hwdata[2]

The port fix of commit c053e08 took away 8 of the 9 inputs found on route4. ``ahb_hwdata[2]`` is unread in the base, which gave it no input buffer, so the cone stage connected the new CONTROL write gate to the port's own net. ``scripts/eco_cones.py`` now gives such an input a new ``BUFx2`` like the base's, and ``flow/eco_patch.tcl`` places it beside its port. On the same dumps ECO (a)'s edits come out unchanged, and ECO (b)'s change only in that buffer (247 cells, every touched endpoint proved). A placed copy of the patch put the buffer at (33.156, 3.780) um, beside the pin at x = 33.120 um, as the base's buffer of ``ahb_hwdata[1]`` is beside its own.

eco_b3
------

The cone stage gave the same edits plus the input buffer: 246 gates copied, 499 endpoints proved (568 z3 proofs, 168 s). The patch stage added 247 cells, removed 19, moved none and routed 2,196 nets again with 0 violations (1,469 s, 21.5 GB). Repair again took two rounds (2,547 s, 23.7 GB). While its repair ran, the clean-checkout run of ``make signoff`` was held before its ECO stages, so that two 22 GB stages never ran together.

Worst setup slack at SS in ``func`` (``make worst-paths`` on each database):

=================== ============ ================ ================
Stage               Base         ECO, routed      ECO, repaired
=================== ============ ================ ================
A                   +407.9 ps    -162.3 ps        +26.9 ps
A loop              +411.2 ps    +367.5 ps        +364.7 ps
S                   +344.9 ps    -139.7 ps        +9.9 ps
Block               +19.0 ps     -162.3 ps        +9.9 ps
=================== ============ ================ ================

=============== ========== ========== ============ ============ ==============
Round           Added      Resized    Nets routed  Setup at SS  Hold at FF
=============== ========== ========== ============ ============ ==============
routed          247        0          2,196        -162.3 ps    +0.5 ps
repair round 1  9          9          416          -5.9 ps      +5.0 ps
repair round 2  3          3          143          +9.9 ps      +5.1 ps
=============== ========== ========== ============ ============ ==============

Before repair the worst paths in A and S start at ``u_steer.s_split[1]_reg`` and run 19 to 22 levels through the steering chain and the new select. After repair the worst in S runs from ``u_steer.s_previous_select[44]_reg`` to a location table entry (20 levels, 5.5% wire), and the worst in A from the same register into the hold register (21 levels).

``signoff run signoff/vds_eco_b.toml --record`` (-j 4) on eco_b3's final database, after the pending row of the port buffer item was removed (the first try failed because nothing failed under that row)::

    SIGNOFF PASS vds_eco_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=========================================== =============================================
Figure (sign-off)                            ECO (b) on route5, run eco_b3
=========================================== =============================================
Cells added, moved, removed                 259, 0, 19 (0.56% of 49,219; limit 1.5%)
Cells resized                               1 base cell
Setup WNS, ``func``, SS / TT / FF           +9.9 / +253.9 / +360.7 ps, TNS 0
Setup WNS, ``shift``, SS / TT / FF          +708.0 / +881.0 / +972.4 ps, TNS 0
Hold WNS, both modes, FF / TT / SS          +5.1 / +9.9 / +18.8 ps, TNS 0
Static IR drop                              1.38%
Power on the workload, TT                   112.6 mW (leakage 1.6 mW)
DRC                                         0 judged markers, 0 router violations
Utilisation                                 46.1%
SLVT share (final stage)                    2.3%
=========================================== =============================================

Checks of the project on the final database (``make eco-checks-b``) pass: ``make clocks`` (``clk`` 272.7 ps of insertion and 65.9 ps of skew at SS, 207.5 and 54.6 ps at TT, 171.6 and 48.7 ps at FF; ``hclk`` 83.1 and 4.4 ps at SS), the four-state check on the patched RTL and on the final netlist, the floorplan and scan check, and the scan shift through all 16 chains (616 edges on each clock). ``make views-all`` built the views of all three revisions from the working build, and their pin tables are the same.

The freeze condition stays unmet for this change: the reserve did not cover its cost in A and S, and the revision meets timing only after its own repair (``signoff/pending``, ``eco_slack_reserve``).

``make signoff`` in a clean checkout later made this revision again from scratch and gave the same routing and repair summaries, and SIGNOFF PASS with 30 passed (the record compared).
