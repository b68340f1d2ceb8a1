eco_a2: ECO (a) on the database of run route5
==============================================

``make eco-a`` took the final database of run route5 and the same patch as run eco_a. The cone stage found the same change points and gave the same edits: 87 cells copied, 8 removed, no base cell moved, 670 nets routed again with 0 violations (1,047 s, 21.1 GB).

Slack before and after
----------------------

``make worst-paths`` on the routed database before repair and on the final database:

=================== ============ ================ ==============
Stage               Base         ECO, routed      ECO, repaired
=================== ============ ================ ==============
A and the A loop    +407.9 ps    +100.1 ps        +100.3 ps
S                   +344.9 ps    +345.0 ps        +344.9 ps
Block               +19.0 ps     +18.2 ps         +18.5 ps
=================== ============ ================ ==============

The patch costs 307.8 ps in A on this database, and the reserve holds it, so the revision routed with positive setup slack everywhere. Its worst A path runs from ``u_alloc.queue0_free[2]_reg`` through the copied reserve compare into the hold register, 15 levels, 11.9% wire. The repair stage resized nothing and added 3 hold delay cells, routed 80 nets with 0 violations (1,067 s, 22.8 GB), and stopped after its first round.

Sign-off
--------

``signoff run signoff/vds_eco_a.toml --record`` (-j 5, beside the ECO (b) stage)::

    SIGNOFF PASS vds_eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=========================================== =============================================
Figure (sign-off)                            ECO (a) on route5
=========================================== =============================================
Cells added, moved, removed                 90, 0, 8 (0.20% of 49,219; limit 1.5%)
Cells resized                               0
Setup WNS, ``func``, SS / TT / FF           +18.5 / +254.8 / +360.8 ps, TNS 0
Setup WNS, ``shift``, SS / TT / FF          +708.7 / +881.3 / +972.6 ps, TNS 0
Hold WNS, both modes, FF / TT / SS          +4.7 / +10.3 / +19.1 ps, TNS 0
Static IR drop                              1.38%
Power on the workload, TT                   112.5 mW (leakage 1.6 mW)
DRC                                         0 judged markers, 0 router violations
Utilisation                                 46.0%
SLVT share (final stage)                    2.3%
=========================================== =============================================

Checks of the project on the revision's final database (``make eco-checks-a``) pass: ``make clocks`` (``clk`` 272.2 ps of insertion and 65.7 ps of skew at SS, 207.1 and 54.4 ps at TT, 171.3 and 48.6 ps at FF; ``hclk`` 82.8 and 4.1 ps at SS), the four-state check on the patched RTL and on the final netlist, the floorplan and scan check, and the scan shift through all 16 chains.

``signoff run signoff/vds_eco_a.toml --release`` on the same database compared the record and gave the same verdict twice, before and after the bench gained a test in ``test=registers`` (the second at commit b90d385)::

    SIGNOFF PASS vds_eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make views-all`` built the revision's views from the same database, with the pin table of the base.
