Sokolov-VDS integration
=======================

Sokolov-VDS is handed to chip integration as one flat hard block, ``vds``, in ASAP7. It is closed at 800 MHz at SS, with hold met at FF, in two modes: ``func`` and scan ``shift``. The ports and their behaviour are given in interface.rst. This note lists the views, the pins and what the views leave out.

Views
-----

We build the views with ``make views`` after ``make final``. They are written to ``build/vds/views/`` from the final database (``vds_final.odb``) and from the GDS and netlist that the final stage wrote. The target reads these files as they are and does not rerun the flow. A missing or empty input, a tool error or an empty view stops it. Each view is built again when the content of its inputs or its settings changes.

============================= ============== ======= ===========================================================
File                          View           Corner  How it is made
============================= ============== ======= ===========================================================
``vds.gds``                   layout         all     copy of the final stage's GDS
``vds.lef``                   LEF abstract   all     ``write_abstract_lef -bloat_occupied_layers``
``vds_ss.lib``                timing model   SS      ``write_timing_model``, ``func`` mode, SS libraries alone
``vds_ff.lib``                timing model   FF      ``write_timing_model``, ``func`` mode, FF libraries alone
``vds.v``                     gate netlist   all     copy of the final netlist, without taps and fill
``vds.spef``                  parasitics     all     ``extract_parasitics`` with the kit's ``rcx_patterns.rules``
``vds_func.sdc``              constraints    SS, FF  ``write_sdc`` after reading ``constraints/vds_func.sdc``
``vds_shift.sdc``             constraints    SS, FF  ``write_sdc`` after reading ``constraints/vds_shift.sdc``
============================= ============== ======= ===========================================================

SS is 0.63 V and 100 C. The kit has one set of extraction rules, so the same SPEF serves both corners, and both models were written from it.

Pins
----

The signal pins sit on the die edge. Their order along each edge is set by ``flow/pin_order.tcl``, and the neighbouring blocks should read the same script rather than the LEF.

======= ===== ===================================== ============================================
Edge    Pins  Interfaces                            Layers
======= ===== ===================================== ============================================
north   509   rename, ROB report                    M5 and M7, M7 only over the pair banks
west    211   cluster 0                             M4 and M6, M6 only alongside the bank column
east    211   cluster 1                             M4 and M6, M6 only alongside the bank column
south   132   AHB-Lite, clocks, resets, scan        M5 and M7, clocks and resets at the centre
======= ===== ===================================== ============================================

The supply pins are the straps of the block's M9 mesh. Each strap runs north to south over the core and is 1.6 um wide. Straps of one net repeat every 10.8 um, with VDD and VSS alternating 5.4 um apart. The chip's grid connects to these straps.

====== ====== ============ =====================================
Pin    Use    Layer        Shape
====== ====== ============ =====================================
VDD    power  M9           every other strap of the mesh
VSS    ground M9           the straps between the VDD straps
====== ====== ============ =====================================

Clocks
------

======== ============= ============ ===================================================
Port     ``func``      ``shift``    Notes
======== ============= ============ ===================================================
clk      1.25 ns       10 ns        core clock, south centre
hclk     2.5 ns        10 ns        AHB-Lite clock, asynchronous to ``clk``
======== ============= ============ ===================================================

Both clocks have built trees inside the block. Each model gives the insertion from its clock port to the registers as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on that port, so the chip's tree should balance against those figures. Every data arc in the models is taken from the rising edge of ``clk`` or ``hclk``.

Caveats
-------

- The models stand for the ``func`` mode only. ``scan_en`` and ``test_mode`` are held at 0, so they have no arcs, and scan shift must be timed on the netlist with ``vds_shift.sdc``.
- Each model was written in a session that loaded its own corner's libraries alone. With both corners loaded, ``write_timing_model`` gives the FF model the SS clock-to-output, which hides hold misses at the top.
- The models were written from a copy of the functional SDC without ``set_driving_cell``, because ``write_timing_model`` adds the clock port's driver to every arc. The chip's own clock driver must therefore be timed at the top. On an earlier routed database the driver added about 31 ps to every clock-to-output arc at SS.
- The derates of the functional SDC (5 % early and late, 10 % on the banks) were in force while the models were written. The banks have a typical Liberty view only, so every arc through a bank is an estimate.
- ``VDD`` and ``VSS`` appear in the models as plain input pins without arcs, not as ``pg_pin`` groups.
- The abstract is blocked over the whole outline on every layer that holds a shape, M1 to M9 included, so nothing can be routed across the block. ``clk`` and ``hclk`` are marked ``USE SIGNAL`` in the LEF.
- The SDC files are written by ``write_sdc`` with both corners loaded and the SPEF read. Port budgets count from one register clock pin near the mean clock arrival (``-reference_pin``), so they hold only for this netlist and must be written again with every new database. The committed SDC sources a helper script to find that pin, while the written files hold plain commands only.
- The kit has no layout for ``fakeregfile_32x46`` and ``fakeregfile_64x64``, so their cells in the GDS are empty.
- The netlist has no supply ports, and taps and fill cells are in the GDS only.
