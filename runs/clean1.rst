clean1: make signoff from a clean checkout of commit 1008b51
=============================================================

A clean clone of commit 1008b51, with ``build/`` linked to an empty cache folder, ran ``make signoff`` (eight threads) from 08:06:52 UTC. The machine was otherwise idle, except that two ``signoff run --release`` runs of the earlier build (``vds_eco_a``, ``vds_900``, four threads each) ran beside the base's placement and routing for about 50 minutes.

========== ============================ ======================= =================================================
Level      Verdict (``signoff run``)    Time to the verdict     Rebuilt
========== ============================ ======================= =================================================
vds        SIGNOFF PASS, 29 passed,     8,730 s                 routing and repair SPEFs, final netlist equal to
           record 21 of 21                                      run route5's (SPEF differs only in its date line)
vds_eco_a  SIGNOFF PASS, 30 passed,     3,862 s more            routing and repair SPEFs, final netlist equal to
           record 22 of 22                                      run eco_a2's
vds_eco_b  SIGNOFF PASS, 30 passed,     5,140 s more            routing SPEF equal to eco_b3's; repair summary
           record 22 of 22                                      equal to eco_b3's (+9.9 ps func at SS)
vds_900    not reached                  stopped in routing      synthesis to clock tree ended (802 s of stages)
========== ============================ ======================= =================================================

The three revisions of release 1.0 took 17,732 s (4.9 hours) to ECO (b)'s verdict. Stage times (s, wall)::

    vds        synth 69, floorplan 4, pdn 38, place 549, cts 243, route 2,832, repair 3,860, final 31
    vds_eco_a  synth 80 + 77 + 63, cones 56, route 1,173, repair 1,208, final 39
    vds_eco_b  synth 71 + 74 + 66, cones 202, route 1,538, repair 2,254, final 29
    vds_900    synth 56, floorplan 4, pdn 34, place 485, cts 224; route stopped after about 37 minutes

The rest of each level's time is its own checks (about 5 minutes) and its sign-off run (10 to 15 minutes).

The run was stopped in the grade's routing stage, so the four-level time is not measured. With the grade's stages at 5,574 s in the working build (run grade1) and its sign-off run at about 19 minutes, the four levels come to about 7.2 hours. A ``make signoff`` started again in the same checkout keeps the grade's finished stages and resumes at its routing.

ECO (b)'s repair summary in this run::

    routed         func               -162.3     -36637.7        0.5          0.0
    repaired2      func                  9.9          0.0        5.1          0.0
