route6: the base on the mended core reset and the corrected shift mode
======================================================================

``make final`` from synthesis in an empty build folder, eight threads, with the RTL, constraints and flow of commit 4ee851a: the handshake outputs cleared one cycle ahead of the internal reset, and the shift SDC holding ``scan_en`` at 1 at the scan flops only. The stamps of every stage up to routing were checked against that commit's files. No earlier database was reused.

The stages up to repair met their targets, but the repair stage ended with 2,848 router violations, so the base is not closed. Sign-off of the database that the repair stage left passes every check but the record. The revisions were not rebuilt on it.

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
=============== ============ ============ ============ =========== ===========================================

Figures are the stage summaries' ``func`` view. The reserve round held A at +400.5 ps and S at +265.2 ps (``make worst-paths``), against +407.9 ps and +344.9 ps in run route5. The final database has 46,992 cells, 2,545 taps and end caps and 12 macros (49,549 instances), 3.5% SLVT cells and 46.0% utilisation.

Router violations
-----------------

The reserve round changed half as many cells again as route5's (1,629 against 1,094). Its detailed route stopped at the second optimization iteration with DRT-1231 on ``u_bank_map.queue0_wr_data[163]_reg/SI`` at 3,202 violations. ``route_changed`` then cleared that cell's nets and routed again from the start, which went from 21,798 violations to 2,848 in 64 iterations and stopped there. The repair stage did not fail on them::

    1498 Lef58EolKeepOut   537 Short   358 Lef58SpacingEndOfLine   316 Metal Spacing
     101 Recheck            32 Lef58CutSpacingTable   6 Cut Short

Every marker lies in the middle of the core, between about 40 and 100 um in x and 40 and 80 um in y, where A and S were sized up.

A routing fix stage now follows repair (``flow/fix.tcl``, ``make fix``). It clears the wires of the nets that a marker names and of every cell within ``FIX_REACH_UM`` (1 um) of a marker, routes them again on their global guides with every other wire kept, repeats up to ``FIX_ROUNDS`` (3) times, and fails if violations remain. A database without violations passes through. With ``FIX_ROUNDS`` at 0 it failed on this database as it should ("2848 routing violations left after 0 rounds").

On this database its first round ran into DRT-1231 again, at ``u_steer.s_psrc[5]_reg/SI`` in the second iteration after reaching 3,152 violations. It started again from 22,205 and ended at 2,806 after 64 iterations (371 shorts), so the count had settled near the repair stage's in both routes. The second round was stopped, to give the 900 MHz grade's routing the machine, and the stage wrote no database.

The violations are the density of the middle of the core after the reserve round's upsizing, which routing again on the same cells has not cleared. Placing with room there, or a reserve round held to threshold swaps, which keep every footprint, would be the next trials.

Sign-off of the repaired database
---------------------------------

``signoff run signoff/vds.toml`` on the final database that ``make final`` built from the repair stage, before the fix stage existed (not recorded)::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
            note: 29782 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed
    FAIL  record       20 of 21 items passed
            fail wire_length_um: 4.419e+05, recorded as 4.3045e+05 (within 8.61e+03)
    SIGNOFF FAIL vds (not signed off): 28 passed; failed: record

=============================== ================== ==================
Figure                          route6             route5
=============================== ================== ==================
Setup ``func``, SS / TT / FF    +16.4 / +259.2 /   +19.0 / +253.9 /
                                +348.6 ps          +360.8 ps
Setup ``shift``, SS / TT / FF   +603.7 / +822.8 /  +708.7 / +881.3 /
                                +937.4 ps          +972.6 ps
Hold, both modes, FF / TT / SS  +1.8 / +6.1 /      +3.8 / +10.0 /
                                +16.1 ps           +19.1 ps
Power at TT, workload           112.7 mW           112.5 mW
Static IR drop                  1.38%              1.38%
Utilisation                     46.0%              45.9%
=============================== ================== ==================

Shift mode now times every scan flop. In the stages' own shift view the hold paths into the gated registers (``u_pair_sb.w_data[34]_reg``, for one) carry a propagated capture clock through the gate. The own checks on the same final database passed: ``make clocks`` (``clk`` 273.8 / 42.8 ps at SS, 207.8 / 36.4 at TT, 172.0 / 34.6 at FF; ``hclk`` 84.9 / 3.4, 62.9 / 3.4, 51.3 / 3.5 ps), the four-state reset check on the RTL, the synthesized and the final netlists, and, new for the base, the floorplan and scan check and the scan shift through all 16 chains on the final database and netlist (``make final-checks``, 615 edges on each clock).

The record was not renewed, because the router's own violations stand, and the deck that sign-off judges DRC with is not a full ASAP7 deck.

Not done
--------

- The router violations are not cleared, so the base is not closed and ``make final`` stops at the fix stage.
- The fix stage's search for cells near a marker repeats that of ``flow/reroute.tcl``, which was left as it was because it is an input of the repair stage.
- ECO (a) and ECO (b) were not rebuilt on the new base, and their sign-off is that of release 1.0.
