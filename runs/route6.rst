route6: the base on the mended core reset and the corrected shift mode
======================================================================

``make final`` from synthesis in an empty build folder, eight threads, with the RTL, constraints and flow of commit 4ee851a: the handshake outputs cleared one cycle ahead of the internal reset, and the shift SDC holding ``scan_en`` at 1 at the scan flops only. The stamps of every stage up to routing were checked against that commit's files. No earlier database was reused.

The stages up to repair met their targets, but the reserve round of the repair stage ended with 2,848 router violations. The routing fix stage that follows repair routed every signal net of that database again on its global guides and ended with none (commit 3748feb). Sign-off of the final database gives **SIGNOFF PASS**, 28 passed, and its figures are the new record.

Stages
------

=============== ============ ============ ============ =========== ===========================================
Stage           Setup at SS  Hold at FF   Violations   Time        Notes
=============== ============ ============ ============ =========== ===========================================
placement       -58.8 ps     n/a          n/a          615 s       ideal clocks, loc table inputs
clock tree      +42.6 ps     +2.9 ps      n/a          244 s       shift +592.3 ps setup
routing         +1.4 ps      -4.9 ps      0            3,213 s     22.1 GB peak
repair          +20.9 ps     +3.7 ps      0                        247 cells added, 2,967 nets routed again
reserve         +16.4 ps     +1.8 ps      2,848        6,176 s     1,629 cells changed, 10,310 nets again, 24.3 GB
routing fix     +23.6 ps     +1.6 ps      0            2,291 s     47,165 signal nets again, 21.0 GB
=============== ============ ============ ============ =========== ===========================================

Figures are the stage summaries' ``func`` view. After the routing fix, ``make worst-paths`` gives +409.8 ps in A, +442.0 ps in the A loop and +271.2 ps in S, against +407.9, +411.2 and +344.9 ps in run route5. The final database has 46,992 cells, 2,545 taps and end caps and 12 macros (49,549 instances), 3.5% SLVT cells and 46.0% utilisation.

Router violations
-----------------

The reserve round changed half as many cells again as route5's (1,629 against 1,094). Its detailed route stopped at the second optimization iteration with DRT-1231 on ``u_bank_map.queue0_wr_data[163]_reg/SI`` at 3,202 violations. ``route_changed`` then cleared that cell's nets and routed again from the start, which went from 21,798 violations to 2,848 in 64 iterations and stopped there. The repair stage did not fail on them::

    1498 Lef58EolKeepOut   537 Short   358 Lef58SpacingEndOfLine   316 Metal Spacing
     101 Recheck            32 Lef58CutSpacingTable   6 Cut Short

Every marker lies in the middle of the core, between about 40 and 100 um in x and 40 and 80 um in y, where A and S were sized up.

A routing fix stage now follows repair (``flow/fix.tcl``, ``make fix``). It clears the wires of the nets that a marker names and of every cell within ``FIX_REACH_UM`` (1 um) of a marker, routes them again on their global guides with every other wire kept, repeats up to ``FIX_ROUNDS`` (3) times, and fails if violations remain. A database without violations passes through. With ``FIX_ROUNDS`` at 0 it failed on this database as it should ("2848 routing violations left after 0 rounds").

On this database its first round ran into DRT-1231 again, at ``u_steer.s_psrc[5]_reg/SI`` in the second iteration after reaching 3,152 violations, and ended at 2,806 after 64 iterations. In both routes most wires were kept, and the count stood still for 60 iterations, so the router was not working the markers off against the kept wires.

The fix stage therefore routes every signal net again when a database has more than ``FIX_LOCAL_MAX`` (200) markers. The clock nets keep their wires unless a marker names one, so that the clock latencies stay those that repair timed. On the repair stage's database this destroyed the wires of 47,165 nets, kept 955 clock nets, and routed with the global guides of the repair stage::

    iteration      0       1       2       3       4       5
    violations  25,776   4,567   3,023     274      28       0

The route took 2,079 s of the stage's 2,291 s, with a 21.0 GB peak, and the wire length is 440,357 um (repair stage 441,641 um). Setup at SS went from +16.4 to +23.6 ps and hold at FF from +1.8 to +1.6 ps.

Sign-off
--------

``signoff run signoff/vds.toml --record`` on the final database of the fix stage, with the testbench of commit 187073b::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
            note: 28823 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/vds.toml --release`` on the same database compared the record::

    SIGNOFF PASS vds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=============================== ================== ==================
Figure                          route6             route5
=============================== ================== ==================
Setup ``func``, SS / TT / FF    +23.6 / +269.0 /   +19.0 / +253.9 /
                                +359.9 ps          +360.8 ps
Setup ``shift``, SS / TT / FF   +604.5 / +822.2 /  +708.7 / +881.3 /
                                +936.5 ps          +972.6 ps
Hold, both modes, FF / TT / SS  +1.6 / +5.6 /      +3.8 / +10.0 /
                                +15.2 ps           +19.1 ps
Power at TT, workload           112.6 mW           112.5 mW
Static IR drop                  1.38%              1.38%
Wire length                     440,357 um         430,449 um
Utilisation                     46.0%              45.9%
=============================== ================== ==================

Shift mode times every scan flop, and the worst hold path of both modes is a scan path into a gated register (``u_bank_map.pw_data[41]_reg`` to ``u_pair_sb.w_data[27]_reg/SI``). Mutants were 30 of 30 and 20 of 20 in control logic, coverage 100% of lines and 99.3% of branches. The own checks passed on the same final database (``make clocks four-state four-state-final final-checks worst-paths``): ``clk`` 274.8 / 44.4 ps at SS, 208.9 / 38.1 at TT and 173.0 / 35.7 at FF, ``hclk`` 84.9 / 3.4, 62.9 / 3.4 and 51.3 / 3.4 ps, the four-state reset check on the RTL and the final netlist, and the floorplan and scan check and the scan shift through all 16 chains on the final database and netlist.

``make views-all`` then built the views of the base, both revisions and the grade (runs eco_a3, eco_b4 and grade2) in 1,259 s, with equal pin tables.

Not done
--------

- The fix stage's search for cells near a marker repeats that of ``flow/reroute.tcl``, which was left as it was because it is an input of the repair stage.
- The deck that sign-off judges DRC with is not a full ASAP7 deck, and it ran on 44 of the die's 216 windows.
