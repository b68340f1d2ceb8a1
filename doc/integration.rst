Sokolov-VDS integration
=======================

Sokolov-VDS is handed to chip integration as one flat hard block, ``vds``, in ASAP7. It is closed at 800 MHz at SS, with hold met at FF, in two modes (``func`` and scan ``shift``). The block comes in three revisions with the same ports, pins, outline, supply grid and clock trees, and in a 900 MHz grade of the base. The ports and their behaviour are given in the Sokolov-VDS interface note.

Revisions
---------

The base ``vds`` is built by the flow from the RTL. ``vds_eco_a`` and ``vds_eco_b`` are each made by an ECO script on the routed database of the base and hold one change each. No revision holds both changes. The module is ``vds`` in all three, so a chip takes one of them.

=========== ===================== =========================================================== =============================================
Revision    Build folder          Change                                                      Seen at the ports and registers
=========== ===================== =========================================================== =============================================
vds         ``build/vds``         none                                                        as described in the interface note
vds_eco_a   ``build/vds_eco_a``   a non-split op keeps a reserve of two entries for a split   no new port or register bit
                                  op in its queue
vds_eco_b   ``build/vds_eco_b``   CONTROL bit 2 (BALANCE) steers non-split ops to the queue   CONTROL bit 2 is writable and reads back
                                  with more free entries
=========== ===================== =========================================================== =============================================

No port changes in name, width, direction or place. ``vds_eco_a`` only delays some non-split ops in admission, so the order, payloads, pair numbers and reports are those of the base. The cycle in which an entry appears on ``c*_q_*``, ``COUNT_STALLS`` and the queue write counts can differ. ``vds_eco_b`` adds BALANCE, which resets to 0, and with BALANCE at 0 it behaves as the base. In ``vds`` and ``vds_eco_a`` that bit is reserved, reads 0 and ignores writes. Its write data input ``ahb_hwdata[2]`` is unconnected inside ``vds`` and ``vds_eco_a``, and in ``vds_eco_b`` it drives a ``BUFx2`` beside its pin, as every other used input does, so its pin capacitance in the models differs. The rules are in the interface note, section "Revisions".

The 900 MHz grade ``vds_900`` is a fourth deliverable: the base revision closed with ``clk`` at 1.111 ns in ``build/vds_900``, for chips whose cores and neighbours run faster. It has the base's function, ports, pins and pin order, outline, macros and their places, supply grid and clock structure, so the chip's floorplan takes it in place of ``vds`` unchanged. What differs is listed below.

=========================== ======================================= =======================================
Item                        ``vds``                                 ``vds_900``
=========================== ======================================= =======================================
``clk`` period              1.25 ns                                 1.111 ns
Rename, cluster inputs      560 ps outside the block                497.7 ps (44.8% of the period)
``rst_n``                   560 ps                                  497.7 ps (44.8%)
Scan ports, chains 0 to 14  625 ps                                  555.5 ps (50%)
``ren_ready``, ROB outputs  500 ps                                  444.4 ps (40%)
Queue outputs               625 ps                                  555.5 ps (50%)
Crossing bounds             1.25 ns                                 1.111 ns
Counter read wait states    4, or 3 in a narrow phase window        3 or 4 (up to 7 back to back)
                            (up to 7 back to back)
Netlist, GDS, SPEF, models  built from the base's flow              built by the same flow at 1.111 ns
=========================== ======================================= =======================================

The AHB-Lite ports keep their 1,000 ps, and ``hclk`` and scan shift are as in the base. The threshold mix and power of the grade are given with its figures in the README.

We suggest the revision as follows:

- ``vds`` when the chip needs neither change.
- ``vds_eco_b`` when software may want balance steering. It is the base until BALANCE is set.
- ``vds_eco_a`` when split ops must not wait behind non-split ops for the last free entries of a queue. The rule has no enable.

An ECO revision can be taken once its own sign-off run passes (``signoff/vds_eco_a.toml`` or ``signoff/vds_eco_b.toml``). Its views must all come from its own build folder. The pin tables of the three revisions are the same, but the netlist, GDS, SPEF, models and SDC are not.

Views
-----

We build the views with ``make views`` once the final stage has run. ``make views BUILD=build/vds_eco_a``, ``make views BUILD=build/vds_eco_b`` and ``make views BUILD=build/vds_900`` do the same for an ECO revision and for the grade, and ``make views-all`` builds all four. Each revision's views are written to ``views/`` in its build folder, from its final database, netlist and GDS (``final/vds_final.*``) and from the SPEF of its last routing (``repair/vds_repair.spef``). The targets read these files as they are and never rerun a flow stage.

``make views-all`` first checks these four inputs for every revision and fails with the name of each missing one before it builds anything. It then builds each revision in turn and compares the four pin tables. A tool error, an empty view or a failed check stops the build, and a view whose own check fails is deleted. Each view is built again only when the content of its inputs or its settings changes. The thread count is not among the settings, so a run with another ``THREADS`` rebuilds nothing. On unchanged inputs ``make views`` takes about 3 s.

================= ============= ======== ===============================================================
File              View          Corner   How it is made
================= ============= ======== ===============================================================
``vds.gds``       layout        all      copy of the final stage's GDS
``vds.lef``       LEF abstract  all      ``write_abstract_lef -bloat_occupied_layers``
``vds.v``         gate netlist  all      copy of the final netlist, without taps and fill
``vds.spef``      parasitics    all      copy of the repair stage's SPEF, extracted with the kit's ``rcx_patterns.rules``
``vds_ss.lib``    timing model  SS       ``write_timing_model``, ``func`` mode, SS libraries alone
``vds_tt.lib``    timing model  TT       ``write_timing_model``, ``func`` mode, TT libraries alone
``vds_ff.lib``    timing model  FF       ``write_timing_model``, ``func`` mode, FF libraries alone
``vds_func.sdc``  constraints   SS, FF   ``write_sdc`` after reading ``constraints/vds_func.sdc``
``vds_shift.sdc`` constraints   SS, FF   ``write_sdc`` after reading ``constraints/vds_shift.sdc``
``vds_pins.txt``  pin table     all      ``scripts/pin_table.tcl`` on the final database
================= ============= ======== ===============================================================

The grade's models and SDC files are written from its own constraints (``constraints/vds_900_func.sdc`` and ``constraints/vds_900_shift.sdc``), under the same file names. SS is 0.63 V and 100 C, TT 0.70 V and 25 C, and FF 0.77 V and 0 C. The kit has one set of extraction rules, so the same SPEF serves every corner. The final stage adds only fill to the repaired database, so the repair stage's SPEF is the extraction of the final routing, and it is not extracted again.

These checks run while the views are built:

================= ==========================================================================================
View              Check
================= ==========================================================================================
every view        every input and the written file exist and are not empty
``vds.lef``       one pin for each port, and ``VDD`` and ``VSS`` on M9
models, SDC       the SPEF names only nets of the final database and annotates every driver that has a load
models            cell ``vds`` with clock-to-output arcs, and the ``clk`` insertion falls from SS to TT to FF
SDC               ``clk`` and ``hclk`` are propagated clocks, and the written file reads back with every object found
``vds_pins.txt``  every signal pin in exactly one group, on its group's edge and layers, in the group's order
================= ==========================================================================================

Pins
----

The signal pins sit on the die edge. Their order is set by ``flow/pin_order.tcl``, which gives each group its edge, its layers and its bits in order. Within a group the layers alternate from one pin to the next. The neighbouring blocks should take the order from that script or from the pin table rather than from the LEF.

======= ===== ============================================= ================================
Edge    Pins  Groups                                        Layers
======= ===== ============================================= ================================
north   509   ``rename`` (377), ``report`` (132)            M5 and M7, ``report`` on M7 only
west    211   ``cluster0``                                  M6
east    211   ``cluster1``                                  M6
south   132   ``bus`` (94), ``clocks`` (4), ``test`` (34)   M5 and M7
======= ===== ============================================= ================================

The pin table (``vds_pins.txt``) has a header line and then one line for each signal pin. The lines run edge by edge (north, west, east, south) and along each edge from its west or south end.

========== ==========================================================================================
Column     Content
========== ==========================================================================================
edge       ``north``, ``west``, ``east`` or ``south``
group      the group of ``flow/pin_order.tcl`` that names the pin
order      place of the pin within its group, from 0 at the west end (north and south edges) or the south end (west and east edges)
pin        port bit
layer      metal layer of the pin
x_um       x of the pin's centre in um, from the die's lower left corner, to 1 nm
y_um       y of the pin's centre, as x
========== ==========================================================================================

Each pin is 0.2 um deep, so its centre lies 0.1 um inside the die edge. The table fails to build when a signal pin is in no group, a bit of a group has no placed pin, a pin has more than one shape or lies off its group's edge or layers, or the order along the edge differs from the group's list. ``make views-all`` fails when the three tables differ.

The supply pins are not in the table. They are the straps of the block's M9 mesh, each 1.6 um wide and running north to south over the core. Straps of one net repeat every 10.8 um, with VDD and VSS alternating 5.4 um apart. The chip's grid connects to these straps.

====== ====== ====== =====================================
Pin    Use    Layer  Shape
====== ====== ====== =====================================
VDD    power  M9     every other strap of the mesh
VSS    ground M9     the straps between the VDD straps
====== ====== ====== =====================================

Clocks
------

======== ============= ============ ===================================================
Port     ``func``      ``shift``    Notes
======== ============= ============ ===================================================
clk      1.25 ns       10 ns        core clock, south centre; 1.111 ns in ``vds_900``
hclk     2.5 ns        10 ns        AHB-Lite clock, asynchronous to ``clk``
======== ============= ============ ===================================================

Both clocks have built trees inside the block. Each model gives the insertion from its clock port to the registers as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on that port, so the chip's tree should balance against those figures. Every data arc in the models is taken from the rising edge of ``clk`` or ``hclk``.

Timing models
-------------

We write a TT model as well as SS and FF. The queue and pair banks (``fakeregfile_32x46`` and ``fakeregfile_64x64``) have a typical Liberty view only, which the flow uses at every corner with a 10 % derate. TT is therefore the one corner at which the bank arcs come from their own corner, and it lets the chip time the block at the kit's typical corner as well. The block is closed at SS and FF only, so the TT model is meant for typical analysis and power estimates, not as a bound for setup or hold.

For the base, the ``clk`` insertion in the models (``max_clock_tree_path``, rising) is 229.1 ps at SS, 180.1 ps at TT and 152.5 ps at FF.

Caveats
-------

- The models stand for the ``func`` mode only. ``scan_en`` and ``test_mode`` are held at 0, so they have no arcs, and scan shift must be timed on the netlist with ``vds_shift.sdc``.
- Each model is written in a session that loads its own corner's libraries alone. With several corners loaded, ``write_timing_model`` gives the faster models the SS clock-to-output, which hides hold misses at the top.
- The models are written from a copy of the functional SDC without ``set_driving_cell``, because ``write_timing_model`` adds the clock port's driver to every arc. The chip's own clock driver must therefore be timed at the top. On the final database of ``vds`` at SS, the SDC's BUFx4 driver would add 21 to 30 ps to every clock-to-output arc.
- The derates of the functional SDC (5 % early and late, 10 % on the banks) are in force while the models are written. Because the banks have a typical view only, every arc through a bank in the SS and FF models is an estimate, and so is every figure that rests on one.
- The SDC files are written with SS and FF loaded, because they hold no delays and the register that the port budgets count from (``-reference_pin``) must sit near the mean clock arrival at both corners. That register belongs to one netlist, so every revision has its own SDC, and it must be written again with every new database. The committed SDC sources a helper script to find the register, while the written files hold plain commands only.
- ``VDD`` and ``VSS`` appear in the models as plain input pins without arcs, not as ``pg_pin`` groups.
- The abstract is blocked over the whole outline on every layer that holds a shape, M1 to M9 included, so nothing can be routed across the block. ``clk`` and ``hclk`` are marked ``USE SIGNAL`` in the LEF.
- The kit has no layout for ``fakeregfile_32x46`` and ``fakeregfile_64x64``, so their cells in the GDS are empty.
- The netlist has no supply ports, and taps and fill cells are in the GDS only.
