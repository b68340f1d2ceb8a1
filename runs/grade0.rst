grade0: the base's final database at 1.111 ns
================================================

Before any change for the 900 MHz grade we timed the base as it stands at the grade's period. The database is run route5's final database with the parasitics of its repair stage, rebuilt in this build by ``make final``, which gave route5's figures exactly (+19.0 ps at SS, A +407.9 ps and S +344.9 ps after the reserve round, 1,094 cells changed and 8,025 nets routed again). The timing is ``make grade-evidence``'s: ``scripts/worst_paths.tcl`` with ``constraints/vds_900_func.sdc``, one openroad session a corner, 5% OCV, the port budgets from the mean clock arrival with the reference pin (83 s on 4 threads).

Failing endpoints at SS
-----------------------

::

    187 endpoints, TNS -14409.1 ps
    start -> end                             endpoints worst ps
    u_pair_sb -> u_pair_sb                         149   -120.0
    u_perf -> u_perf                                10    -59.5
    u_alloc -> u_perf                                5    -48.3
    rst_core -> u_pair_sb                           15    -27.2
    c1_credit -> u_queue1                            4    -23.1
    c0_credit -> u_queue0                            4    -13.5

The ten worst paths are the scoreboard's head select, from ``u_pair_sb.head[0]_reg`` to the report register ``rob_word``, 16 levels with 11 to 12% of the delay in wires, as at 1.25 ns (``runs/freeze.rst``). Every other endpoint has at least 0 ps.

Groups at SS, base period against grade period
----------------------------------------------

============== ============ ============
Group          1.25 ns      1.111 ns
============== ============ ============
A              +407.9 ps    +268.9 ps
A loop         +411.2 ps    +272.2 ps
S              +344.9 ps    +205.9 ps
ren inputs     +130.6 ps    +53.8 ps
c0 inputs      +63.3 ps     -13.5 ps
c1 inputs      +53.6 ps     -23.1 ps
rst_n          +435.1 ps    +358.3 ps
hclk to clk    +708.7 ps    +569.7 ps
============== ============ ============

Hold at FF does not move (+3.8 ps on ``ren_psrc[68]``). A and S keep most of the late-change reserve, so the misses sit in the scoreboard, the counters and the credit inputs, which the base repaired only to its 1.25 ns period.

What it decided: the base's netlist and floorplan are 120 ps short at the worst endpoint, and the stages that the plan calls hardest have slack to spare. The grade is therefore built from synthesis with its own constraints, so that placement, the tree's repair and the repair after routing see the 1.111 ns period (run grade1).
