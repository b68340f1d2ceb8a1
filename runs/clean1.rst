clean1: make signoff from a clean checkout of commit 1008b51
=============================================================

A clean clone of commit 1008b51, with ``build/`` linked to an empty cache folder, ran ``make signoff`` (eight threads) from 08:06:52 UTC. The machine was otherwise idle, except that two ``signoff run --release`` runs of the earlier build (``vds_eco_a``, ``vds_900``, four threads each) ran beside the base's placement and routing for about 50 minutes. The run was stopped once in the grade's routing and restarted in the same checkout with ``make signoff-grade`` (below).

========== ============================ ======================= =================================================
Level      Verdict (``signoff run``)    Time to the verdict     Rebuilt
========== ============================ ======================= =================================================
vds        SIGNOFF PASS, 29 passed,     8,730 s                 routing and repair SPEFs, final netlist equal to
           record 21 of 21                                      run route5's (SPEF differs only in its date line)
vds_eco_a  SIGNOFF PASS, 30 passed,     3,862 s more            routing and repair SPEFs, final netlist equal to
           record 22 of 22                                      run eco_a2's
vds_eco_b  SIGNOFF PASS, 30 passed,     5,140 s more            routing SPEF equal to eco_b3's; repair summary
           record 22 of 22                                      equal to eco_b3's (+9.9 ps func at SS)
vds_900    SIGNOFF OPEN, 22 passed,     5,854 s after the       routing and repair SPEFs, final netlist equal to
           open on the locked bench     restart (see below)     run grade1's
========== ============================ ======================= =================================================

The three revisions of release 1.0 took 17,732 s (4.9 hours) to ECO (b)'s verdict. Stage times (s, wall)::

    vds        synth 69, floorplan 4, pdn 38, place 549, cts 243, route 2,832, repair 3,860, final 31
    vds_eco_a  synth 80 + 77 + 63, cones 56, route 1,173, repair 1,208, final 39
    vds_eco_b  synth 71 + 74 + 66, cones 202, route 1,538, repair 2,254, final 29
    vds_900    synth 56, floorplan 4, pdn 34, place 485, cts 224; route 2,951, repair 1,789, final 34

The rest of each level's time is its own checks (about 5 minutes) and its sign-off run (10 to 15 minutes).

The grade's stop and restart
----------------------------

The first invocation was stopped at 13:52 UTC, 36 minutes into the grade's routing stage, so that its results could land within the session. It had then run 18,544 s of work that was kept: the three revisions and the grade's stages from synthesis to the clock tree, up to the start of the grade's routing at 13:15:56. ``make signoff-grade`` was then started in the same checkout and build folder at 14:11:07 (no other change). It kept the grade's synthesis, floorplan, power grid, placement and clock tree, reported that routing had stopped before its end, and ran routing, repair, final, the grade's own checks and its sign-off run. It ended at 15:48:41 after 5,854 s, with exit code 0.

``make signoff`` of all four levels thus took 18,544 s + 5,854 s = 24,398 s (6.8 hours) of finished work, not counting the 36 minutes of routing that were stopped and run again, nor the 19 minutes between the two invocations. The time to the grade's verdict after the restart splits as routing 2,951 s (22.5 GB peak), repair 1,789 s (23.1 GB peak), final 34 s, own checks 387 s and the sign-off run 691 s. Beside the restarted run, ``signoff run signoff/vds_eco_b.toml --release -j 4`` ran on this checkout's ECO (b) database for 1,077 s during the grade's routing.

The grade rebuilt exactly. Its routing and repair SPEFs (apart from the date line) and its final netlist equal those of run grade1 in the working build, and its repair summary is grade1's line for line::

    repaired       func                 21.8          0.0        4.1          0.0
    repaired       shift               487.0          0.0        5.0          0.0
                              A ps at SS   S ps at SS
    repaired       A and S              50.2         32.4

The repair's routing stopped once at ``u_bank_map.queue0_wr_row[13]_reg/SE``, as in grade1, and the second attempt routed with 0 violations.

The grade's views
-----------------

``make views BUILD=build/vds_900`` then ran in that checkout in 321 s (each corner's timing view in a session of its own). Against the working build's views of run grade1: the pin table, LEF, netlist and the Liberty models at SS, TT and FF are equal byte for byte, and the SPEF apart from its date line. The two SDC files hold the same lines, with two derate lines of the 64x64 macro in another order. The GDS files are the same size and differ in 936 bytes, and KLayout's ``LayoutDiff`` finds the two layouts equal (157 cells each). The pin table is also equal to the base's (``build/vds/views/vds_pins.txt`` of the working build).

Verdicts of the grade and of ``--release`` in this checkout
-----------------------------------------------------------

``signoff run signoff/vds_900.toml`` gave SIGNOFF OPEN: 22 passed (record 14 of 14), and bench, coverage, mutants, gatesim, power, ir and goals open on the rows ``vds_900:*`` of ``signoff/pending``. These are the locked bench's wait-state fault of run grade1; every run fails at its first counter read. Its figures: setup +21.79 ps, hold +4.05 ps, 43,986 synthesized cells, 6,662 um2 of cells.

``signoff run signoff/vds_eco_b.toml --release -j 4`` on the ECO (b) database of this run gave SIGNOFF PASS, 30 passed, in 1,077 s (setup +9.86 ps, hold +5.05 ps, 112.62 mW, 0.565% disturbed).

ECO (b)'s repair summary in this run::

    routed         func               -162.3     -36637.7        0.5          0.0
    repaired2      func                  9.9          0.0        5.1          0.0
