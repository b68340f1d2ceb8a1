eco_a3: ECO (a) on the database of run route6
==============================================

``make eco-a`` took the final database of run route6 and the same patch as runs eco_a and eco_a2, with the cone script of commit 38fc51c. The ECO stages, from the cones to the final stage, took 2,238 s.

Cones
-----

The first two attempts stopped in the cone stage, and the third routed with a large miss, so the script was mended three times before this run.

- Synthesis named the words of ``u_perf.increment`` differently in the base and in the patched netlist, and gave the name ``u_perf.increment[1][0]_reg`` to a bit of ``ev_uops`` in one and of ``ev_q1_writes`` in the other. The script took this as a change that removes registers and stopped. It now also matches a register whose namesake in the base differs in both next state and fanout, so the 17 registers of ``increment`` were renamed after the base by next state (commit 1179fce).
- The positive form of ``slot_fits[2]`` has no net in the new base, only its inverse, so the three change points left 2,206 mismatching bits. The search by new nets, which the script's comment already described but which was held behind an undocumented variable, now runs wherever bits remain (commit 1179fce).
- That search gave the new function to every net of a buffer tree at once, so a copied OR4x1 drove 217 loads, and the revision routed at -1,255 ps at SS. Only the root of a tree now takes it (commit 38fc51c).

The cone stage then found the 3 change points, gave 6 base nets a new function, copied 77 gates and proved all 469 changed endpoints equal to the patched netlist after the edits (477 z3 proofs, 61 s). The patch stage added 77 cells, removed 8, moved no base cell and routed 658 nets again with 0 violations (978 s, 21.1 GB).

Slack before and after
----------------------

``make worst-paths`` on the routed database before repair (``scripts/worst_paths.tcl`` on the route stage's database and SPEF) and on the final database:

=================== ============ ================ ==============
Stage               Base         ECO, routed      ECO, repaired
=================== ============ ================ ==============
A and the A loop    +409.8 ps    +174.0 ps        +174.1 ps
S                   +271.2 ps    +271.1 ps        +271.1 ps
Block               +23.6 ps     +25.4 ps         +25.4 ps
=================== ============ ================ ==============

The patch costs 235.8 ps in A on this database, against 307.8 ps on route5's, and the reserve holds it. The repair stage resized nothing, added 14 hold delay cells and routed 235 nets with 0 violations (1,061 s, 22.9 GB). Hold at FF went from +2.9 to +4.7 ps. The routing fix stage found nothing to fix.

Sign-off
--------

``signoff run signoff/vds_eco_a.toml --record``::

    SIGNOFF PASS vds_eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=========================================== =============================================
Figure (sign-off)                            ECO (a) on route6
=========================================== =============================================
Cells added, moved, removed                 91, 0, 8 (0.20% of 49,549; limit 1.5%)
Cells resized                               0
Setup WNS, ``func``, SS / TT / FF           +25.4 / +270.4 / +360.5 ps, TNS 0
Setup WNS, ``shift``, SS / TT / FF          +604.5 / +822.2 / +936.5 ps, TNS 0
Hold WNS, both modes, FF / TT / SS          +4.7 / +9.8 / +20.1 ps, TNS 0
Static IR drop                              1.38%
Power on the workload, TT                   112.7 mW (leakage 1.6 mW)
DRC                                         0 judged markers, 0 router violations
Frozen ports, pins, pin order, outline,     0 changes
clock tree
Utilisation                                 46.1%
SLVT share (final stage)                    3.4%
=========================================== =============================================

Mutants were 30 of 30 and 20 of 20 in control logic, and coverage 100% of lines and 99.3% of branches, with the revision's bench patch. The project's checks on the revision's final database (``make eco-checks-a``) pass: ``make clocks`` (``clk`` 275.1 ps of insertion and 44.4 ps of skew at SS, 209.2 and 38.1 ps at TT, 173.3 and 36.8 ps at FF; ``hclk`` 84.9, 62.9 and 51.3 ps with 3.4 ps of skew), the four-state check on the patched RTL and on the final netlist, the floorplan and scan check, and the scan shift through all 16 chains (615 edges on each clock).

``signoff run signoff/vds_eco_a.toml --release`` on the same database compared the record::

    SIGNOFF PASS vds_eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make views-all`` built the revision's views from the same database, with the pin table of the base.
