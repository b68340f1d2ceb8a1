grade2: the 900 MHz grade on the mended core reset and the corrected shift mode
================================================================================

``make grade`` built the grade from synthesis in an empty build folder on eight threads, with the RTL, constraints and flow of commit 6277c8d (the core reset mend, the shift SDC that holds ``scan_en`` at 1 at the scan flops only, and the routing fix stage). Synthesis to the clock tree ran beside the base's run route6, and routing and repair ran alone. It closed at the first attempt, as grade1 did.

Stages
------

Setup is WNS on ``clk`` at SS and hold is WNS at FF, both ``func``, from each stage's summary. Before the tree the clocks are ideal and the wires estimated.

================================ ========================== ==========================
Stage                            grade1                     grade2
================================ ========================== ==========================
Placement, setup                 -72.8 ps                   -169.7 ps, 495 endpoints
Clock tree and repair            +39.4 ps, hold +4.7        +40.8 ps, hold +3.8
Global route, before repair      -2.2 ps                    -24.0 ps
Global route, after repair       +32.6 ps                   +20.4 ps
Routed, 0 violations             +9.6 ps, hold -3.4         +7.6 ps, hold -1.1
Repaired, 0 violations           +21.8 ps, hold +4.1        +15.7 ps, hold +4.7
Routing fix                      no stage                   nothing to fix (0 markers)
Final cells, utilisation         47,103, 46.1%              47,410, 46.1%
SLVT share                       0.5%                       0.7%
================================ ========================== ==========================

The route stage took 3,041 s with a 21.8 GB peak, and the repair stage 1,320 s with a 23.2 GB peak (74 cells added, 1,003 nets routed again). The repair stage keeps no reserve in the grade, so none of the base's reserve-round trouble (run route6) arose.

Worst setup paths at SS (``make worst-paths BUILD=build/vds_900``)::

    slack ps levels wire %  end in       start -> end
        15.7     15    6.7  u_pair_sb    u_pair_sb.half0_pair[0]_reg/QN -> u_pair_sb.ev_stray[1]_reg/D
        22.7     19    2.8  u_pair_sb    u_pair_sb.head_plus1[0]_reg/QN -> u_pair_sb.head_plus1[7]_reg/D
        23.2     11    3.7  S            u_intake.head_psrc[11]_reg/QN -> u_steer.s_table_location[3]_reg/D

A, the A loop and S have +44.2, +50.3 and +23.2 ps. The worst hold path at FF is a queue bank write (+4.7 ps).

Clocks (``make clocks BUILD=build/vds_900``, limits 350 ps and 80 ps)::

    clk     SS 273.3 ps, skew 40.6   TT 207.9 ps, skew 35.2   FF 171.9 ps, skew 33.3
    hclk    SS  83.8 ps, skew 3.9    TT  62.0 ps, skew 3.7    FF  50.5 ps, skew 3.7

``make grade-checks`` passed: clocks, worst paths, the four-state reset check on the final netlist, the floorplan and scan check on the final database, and the scan shift through all 16 chains on the final netlist (615 edges on each clock). The final database is pictured in ``runs/grade2.png``, scaled down from the final stage's picture.

Sign-off
--------

``signoff run signoff/vds_900.toml --record`` gave SIGNOFF OPEN, 21 passed, with bench, coverage, mutants, gatesim, power, ir and the throughput goal open in ``signoff/pending`` on the locked bench's wait-state check, as for grade1. The record was renewed.

================================ ============================ ============================
Sign-off figure                  grade1                       grade2
================================ ============================ ============================
Setup ``func`` SS / TT / FF      +21.8 / +223.2 / +306.5 ps   +15.7 / +221.6 / +303.0 ps
Setup ``shift`` SS / TT / FF     +487.0 / +677.0 / +779.4 ps  +476.3 / +677.2 / +788.2 ps
Hold FF / TT / SS, both modes    +4.1 / +8.3 / +17.6 ps       +4.7 / +9.5 / +19.2 ps
Utilisation                      46.1%                        46.1%
DRC, judged markers              0                            0 (30,002 in 16 rules that stock blocks break)
================================ ============================ ============================

grade1's ``shift`` figures left out the registers behind the four clock gates, which that shift SDC did not clock. grade2's include them.

Not done
--------

- ``make views BUILD=build/vds_900`` was not run on this database, so its pin table was not compared with the base's again.
- The probe with a bench that accepts 3 wait states was not repeated, and the probe figures in the README and in ``signoff/pending`` are grade1's.
- ``--release`` was not run.
