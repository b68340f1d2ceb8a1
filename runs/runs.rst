Runs
====

One row for each run of the flow that decided something. WNS and TNS are setup on ``clk`` at SS with 5% derates and 40 ps uncertainty, hold is on ``clk`` at FF with 8 ps. Before the clock tree both use ideal clocks and estimated wires. Area is the placed standard-cell area without taps and macros.

====== ========= ============ ========== ========== ========== ========== ========= ========= ==========================================
Run    Commit    Stage        WNS (ps)   TNS (ps)   Hold (ps)  Overflow   DRC       Area um2  Record
====== ========= ============ ========== ========== ========== ========== ========= ========= ==========================================
place1 6596711\* placement    -993.8     -2,720,049 -11.6      0          not run   6,322     place1.rst (scan_en left free in the flow)
place2 6596711   placement    +8.5       0          -11.6      0          not run   6,219     place2.rst
place3 see note  placement    +23.7      0          -11.5      0          not run   6,220     place3.rst (outline from measured growth)
route1 see note  sign-off     -23.1      -79.9      +0.8       0          300       6,499     route1.rst (first pass, first outline)
route2 eaea356   routing      +22.7      0          -1.9       0          not run   n/a       route2.rst (scan_en buffered, setup margin)
route3 see note  repair       +51.8      0          +2.9       0          not run   n/a       route3.rst (second outline, repair after routing)
place4 809d6bb   clock tree   +41.4      0          +3.7       0          not run   n/a       route3.rst (M8 straps at 2.7 um, second outline)
route4 see note  sign-off     +18.0      0          +4.5       0          0         6,621     route4.rst (final outline, RTL freeze)
eco    809d6bb   placement    see record see record not run    0          not run   n/a       eco_trial.rst (slack cost of the two ECO patches)
eco_a  3baae6b   sign-off     +9.1       0          +5.0       0          0         6,632     eco_a.rst (ECO (a) on route4's database)
eco_b  3baae6b   sign-off     +6.3       0          +4.7       0          0         6,649     eco_b.rst (ECO (b), one electrical item open)
route5 see note  sign-off     +19.0      0          +3.8       0          0         6,630     route5.rst (reserve for the late changes, netlist freeze)
eco_a2 see note  sign-off     +18.5      0          +4.7       0          0         6,640     eco_a2.rst (ECO (a) on route5's database)
eco_b2 b4f4ded   sign-off     +13.1      0          +5.0       0          0         6,656     eco_b2.rst (ECO (b) on route5's database, one electrical item open)
eco_b3 b90d385   sign-off     +9.9       0          +5.1       0          0         6,656     eco_b2.rst (ECO (b) with a buffer on ahb_hwdata[2])
grade0 see note  timing only  -120.0     -14,409    +3.8       n/a        n/a       n/a       grade0.rst (route5's final database at 1.111 ns)
grade1 see note  sign-off     +21.8      0          +4.1       0          0         6,662     grade1.rst (900 MHz grade from synthesis)
clean1 1008b51   sign-off     +9.9       0          +5.1       0          0         6,656     clean1.rst (make signoff from a clean checkout, base and ECOs)
clean1 1008b51   sign-off     +21.8      0          +4.1       0          0         6,662     clean1.rst (the same run, restarted: the grade)
route6 see note  sign-off     +23.6      0          +1.6       0          0         6,644     route6.rst (core reset mend, shift mode with every scan flop clocked, routing fix)
grade2 6277c8d   sign-off     +15.7      0          +4.7       0          0         6,669     grade2.rst (900 MHz grade on the mended RTL and shift mode)
eco_a3 38fc51c   sign-off     +25.4      0          +4.7       0          0         6,653     eco_a3.rst (ECO (a) on route6's database)
eco_b4 666a82d   sign-off     +10.2      0          +5.1       0          0         6,676     eco_b4.rst (ECO (b) on route6's database)
====== ========= ============ ========== ========== ========== ========== ========= ========= ==========================================

route1 ran place2's database through the tree, routing and final scripts before they landed, and sign-off's figures are from that database. place3 ran the flow of 6596711 with the outline of the commit that records it, given on the make command line.

route2 ran by hand with the scripts of eaea356 on route1's placed database.

route3 ran 809d6bb's flow with the earlier 1.6 um M8 straps, and 9ab780e's repair stage. route4 ran the flow of 9ab780e to the route stage, and the repair and final stages of the commit that records it.

\* place1 ran on that commit's flow with the earlier functional SDC, which left ``scan_en`` and ``test_mode`` free.

grade0 and grade1 ran at 1.111 ns, with setup on the grade's ``clk``. grade0 timed run route5's final database, rebuilt by ``make final``, with the grade's constraints and the worst-path script of the commit that records it. grade1 ran the flow of that commit in ``build/vds_900``.


Release 1.0 is commit 02e3f93. Its three revisions are the databases of runs route5, eco_a2 and eco_b3, which that commit's flow rebuilds.

route5 ran the repair and final stages of the commit that records it on route4's routed database. eco_a2 ran the ECO stages of that commit on route5's final database, and eco_b2 and eco_b3 ran those of the commits named on the same database.

clean1 ran ``make signoff`` in a clean clone of its commit. It was stopped in the grade's routing stage and finished with ``make signoff-grade`` in the same checkout. Its first row gives ECO (b)'s figures, at 1.25 ns, and its second the grade's, at 1.111 ns.

route6 ran the flow of 4ee851a from synthesis to the repair stage, and the routing fix stage of 3748feb on the repair stage's database. eco_a3 ran the ECO stages of 38fc51c on route6's final database, and eco_b4 those of 666a82d.
