eco_b4: ECO (b) on the database of run route6
==============================================

``make eco-b`` took the final database of run route6 and the patch of run eco_b, with the cone script of commit 38fc51c and the patch script of commit 666a82d.

Cones
-----

The cone stage ran with the same two fixes as ECO (a) (``runs/eco_a3.rst``). It found 13 of the 20 change-point bits in the base, where route5's base had 17. The 7 left have no net of their own in the new base, so the points left 1,391 mismatching bits. The search by new nets tried 3 substitutions, kept 2 and left none. In all, 25 base nets take a new function, one endpoint was rewired to a copied cone, 254 gates were copied and 4 new registers made, and all 499 endpoints that the edits reach were proved equal to the patched netlist (558 z3 proofs, 176 s).

Patch and the scan enable
-------------------------

A first make of this revision, with the patch script of commit 38fc51c, connected the four new flops' SE pins to the ``scan_en`` port's own net. Its sign-off failed one electrical item::

    FAIL  electrical   12 of 13 items passed, 246 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

``flow/eco_patch.tcl`` now gives a new flop the enable net of the flop it follows in its chain, a leaf of the enable's buffer tree (commit 666a82d), and the revision was made again. The patch stage added 257 cells, removed 24, moved no base cell and routed 2,318 nets again with 0 violations (1,440 s, 21.4 GB). The new flops went into chains 7, 8 and 15.

Slack before and after
----------------------

``make worst-paths`` on the routed database before repair (``scripts/worst_paths.tcl`` on the route stage's database and SPEF) and on the final database:

=================== ============ ================ ==============
Stage               Base         ECO, routed      ECO, repaired
=================== ============ ================ ==============
A                   +409.8 ps    -123.2 ps        +35.6 ps
A loop              +442.0 ps    +260.1 ps        +260.2 ps
S                   +271.2 ps    -134.0 ps        +10.2 ps
=================== ============ ================ ==============

The reserve does not cover ECO (b)'s cost, as on route5's base (``signoff/pending``, ``eco_slack_reserve``), and its repair closed it in two rounds:

=============== ========== ========== ============ ============ ==============
Round           Added      Resized    Nets routed  Setup at SS  Hold at FF
=============== ========== ========== ============ ============ ==============
routed          257        0          2,318        -134.0 ps    -1.7 ps
repair round 1  43         18         960          -8.0 ps      +5.0 ps
repair round 2  1          4          116          +10.2 ps     +5.1 ps
=============== ========== ========== ============ ============ ==============

The repair stage took 2,712 s at a 23.6 GB peak, and the routing fix stage found nothing to fix. The final database has 47,269 cells, 46.2% utilisation and 3.5% SLVT cells.

Sign-off
--------

``signoff run signoff/vds_eco_b.toml --record``::

    PASS  electrical   13 of 13 items passed
    SIGNOFF PASS vds_eco_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=========================================== =============================================
Figure (sign-off)                            ECO (b) on route6
=========================================== =============================================
Cells added, moved, removed                 301, 0, 24 (0.66% of 49,549; limit 1.5%)
Cells resized                               6
Setup WNS, ``func``, SS / TT / FF           +10.2 / +270.8 / +360.7 ps, TNS 0
Setup WNS, ``shift``, SS / TT / FF          +603.4 / +821.5 / +936.0 ps, TNS 0
Hold WNS, both modes, FF / TT / SS          +5.1 / +11.6 / +21.7 ps, TNS 0
Static IR drop                              1.38%
Power on the workload, TT                   112.7 mW (leakage 1.6 mW)
DRC                                         0 judged markers, 0 router violations
Frozen ports, pins, pin order, outline,     0 changes
clock tree
Utilisation                                 46.2%
SLVT share (final stage)                    3.5%
=========================================== =============================================

Mutants were 30 of 30 and 20 of 20 in control logic, and coverage 100% of lines and 99.3% of branches, with the revision's bench patch. The project's checks on the revision's final database (``make eco-checks-b``) pass: ``make clocks`` (``clk`` 276.1 ps of insertion and 45.7 ps of skew at SS, 210.0 and 39.2 ps at TT, 174.0 and 36.7 ps at FF; ``hclk`` 85.4, 63.4 and 51.7 ps with 3.3 to 3.5 ps of skew), the four-state check on the patched RTL and on the final netlist, the floorplan and scan check, and the scan shift through all 16 chains (616 edges on each clock).

``signoff run signoff/vds_eco_b.toml --release`` on the same database compared the record::

    SIGNOFF PASS vds_eco_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make views-all`` built the revision's views from the same database, with the pin table of the base.
