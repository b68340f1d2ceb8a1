route3: full pass on the second outline, and the repair stage after routing
==========================================================================

The third pass ran ``make final`` on the second outline (170.10 x 106.11 um) with the scripts of commit 809d6bb, except that the M8 straps were still 1.6 um at 5.4 um. Its power grid limits each M5-to-M8 via stack to eight rows of cuts. The repair stage that finished it is the one of commit 9ab780e. The route stage met setup and missed hold at FF by 6.9 ps on the bank inputs. Hold misses after routing are meant to go to the new repair stage, and this run is where that stage was made to work.

::

    step           mode            setup WNS    setup TNS   hold WNS     hold TNS
                                    ps at SS     ps at SS   ps at FF     ps at FF
    tree           func                 47.5          0.0        3.7          0.0
    tree           shift_free                                  -4.9        -72.9
    global_route   func                 -8.4         -8.4        2.0          0.0
    global_repair  func                 38.1          0.0       -0.5         -0.5
    routing violations      0
    routed         func                 51.3          0.0       -6.9         -6.9
    routed         shift_free                                  -6.9        -84.7

The worst hold paths end on the banks' write ports. A bank's clock arrives about 31 ps after its source register's at FF (157.0 against 126.3 ps), and its hold time is 50 ps, so a one-inverter path from ``u_queue1.w_row[19]_reg`` to ``waddr_in[4]`` misses by 6.9 ps.

Repair after routing
--------------------

The first trial of the repair stage ran on run route1's routed database. Repair added 41 hold buffers and resized 26 cells, and detailed routing then stopped in its third iteration with::

    [ERROR DRT-1231] Pin u_perf.counter\[1\]\[24\]_reg/SI does not have access point

The flop had kept its place, but a new hold buffer had been legalised beside it. Running ``pin_access`` for the whole block before the route removed that stop, but on this run's database it moved enough access points that the first iteration ended with 22,473 violations, and the stage was stopped. The stage now takes the wires off every cell within 0.3 um of a new or resized cell, as well as off every net whose pins changed, and keeps a retry on DRT-1231 as a fallback. On this run's database it gave:

::

    cells added            57
    nets rerouted         952
    routing violations      0   (2,470, 139, 77, 4, 2, 0 over the iterations)
    repaired       func                 51.8          0.0        2.9          0.0
    repaired       shift               535.9          0.0        2.9          0.0
    repaired       shift_free                                   2.9          0.0

The stage took 1,148 s on 8 threads with a 22 GB peak, and the route stage 2,723 s with 21.8 GB.

Outcome
-------

============================ ============== ==============
Figure                       routed         repaired
============================ ============== ==============
setup at SS (ps)             +51.3          +51.8
hold at FF, func (ps)        -6.9           +2.9
hold at FF, shift_free (ps)  -6.9           +2.9
routing violations           0              0
============================ ============== ==============

The tree took the block from 44.2% to 46.7% of the core, above the 46% target for the final database, so the outline grew again (run route4). The OpenROAD drop estimate at placement read 2.07% on VDD with the eight-row stacks, against 1.40% with the full stacks on run place3. Most of the drop sat at the queue banks. On the same placement, M8 straps of 0.6 um at 2.7 um read 1.60%, so the grid now uses them. That grid was placed and given its tree on this outline as run place4 (placed WNS +18.9 ps, after the tree +41.4 ps and hold +3.7 ps, 46.7%), and not routed.

Not run on this database: the final stage and sign-off, because the outline changed.
