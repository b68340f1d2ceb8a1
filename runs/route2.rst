route2: second pass with the scan_en and setup fixes
====================================================

Run route1 left ``scan_en`` unbuffered and missed setup by 23.1 ps after routing, 25 ps below the estimate at global route. The tree stage now runs ``repair_design`` in the shift pass with ``scan_en`` and ``test_mode`` free, which added 333 buffers, and repairs setup to a 40 ps margin. The second pass ran these scripts by hand on the same placed database as route1 (the first outline), into a scratch build. Sign-off was not run on it.

::

    step           mode            setup WNS    setup TNS   hold WNS     hold TNS
                                    ps at SS     ps at SS   ps at FF     ps at FF
    global_repair  func                 35.5          0.0        1.4          0.0
    routing violations      0
    routed         func                 22.7          0.0       -1.9         -1.9
    routed         shift               633.7          0.0        0.1          0.0

======================== ============== ==============
Figure                   route1         route2
======================== ============== ==============
setup at SS, routed (ps) -23.1          +22.7
hold at FF, routed (ps)  +0.8           -1.9
cells at the end         46,169         46,517
utilisation              47.4%          48.0%
SLVT share               0.0%           0.1%
clk insertion, skew SS   274.6, 45.6 ps 274.5, 46.2 ps
detailed-route time      3,458 s        3,080 s
======================== ============== ==============

The one hold miss is ``u_perf.snapshot[13]_reg``, and no repair runs after detailed routing yet. The next pass runs on the new outline (run place3), which these figures do not cover.
