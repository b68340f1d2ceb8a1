Sokolov-VDS plan
================

Sokolov-VDS is the vector dispatch steering unit of one core. It takes four renamed vector micro-ops a cycle, splits each 256-bit op into two 128-bit halves, steers each narrower op to one of two vector clusters, and writes the entries into one 128-entry dispatch queue per cluster. Split ops also take a pair entry, and a pair scoreboard reports finished pairs to the reorder buffer. The ports, registers and visible behaviour are given in interface.rst. This note gives the structure, the pipeline, the floorplan and clocking, and the sizes and margins behind them.

The block is one flat level, ``vds``, in ASAP7, closed at 800 MHz at SS (0.63 V, 100 C) with hold also met at FF. We keep it flat because the allocation loop reads both queues' state and the pair list in one cycle, so any partition edge would cut the hardest path.

Units
-----

===================== ========================================================================================
Module                Job
===================== ========================================================================================
``vds``               top level: reset pipeline, unit instances
``vds_intake``        two-group skid buffer, ``ren_ready`` from a register, split marks
``vds_loc_table``     ``LOC_ENTRIES`` x 2 bits (held in cluster 0, held in cluster 1), 12 read and 4 write ports
``vds_steer``         cluster choice of non-split ops, same-group and previous-group bypasses
``vds_alloc``         the one-cycle admission loop over both queues' free counts and the pair free count
``vds_bank_map``      slot-to-bank words for each queue and for the pair banks
``vds_dqueue``        one per cluster: write registers, 4 banks, head, read rotation, credit counter, output registers
``vds_pair_sb``       completion intake, done bits, in-order report of up to two pairs a cycle, 4 pair banks
``vds_ahb_regs``      AHB-Lite slave, control register, ``hclk`` side of the counter read
``vds_perf``          performance counters and the ``clk`` side of the counter read
``vds_ram_32x46``     queue bank wrapper (``fakeregfile_32x46``)
``vds_ram_64x64``     pair bank wrapper (``fakeregfile_64x64``)
``vds_clock_gate``    clock gate wrapper (ASAP7 ICG)
``vds_sync``          two-flop synchronizer
===================== ========================================================================================

Pipeline
--------

A group moves through these stages. Edge ``t`` is the rising edge at which rename transfers it.

====== ================ ======= ===========================================================================
Stage  Place            Edge    Work
====== ================ ======= ===========================================================================
R      north            t       group captured in the skid buffer, wide ops marked as split
L      centre           t+1     12 location reads, same-group source/destination matches
S      centre           t+2     previous-group bypass, steering chain over the four slots, location writes
A      centre           t+3     admit the longest oldest-first prefix that fits, assign entries and pairs
M      centre           t+4     slot-to-bank selection into bank-ordered words
W      edges and north  t+5     words registered beside the banks; the macros write at ``t+6``
====== ================ ======= ===========================================================================

The requirement allows six cycles from the transfer to the queue write, and the macros write at edge ``t+6``. We spend the spare cycle on the wire, because the bank-ordered words have to cross up to 80 um from the M register to the W registers beside the bank columns.

**L.** The table is read at all twelve sources of the group in the skid buffer's head. In the same cycle each source is compared with the destinations of the older slots of its group, so S only has to select.

**S.** The group one ahead writes its destinations into the table at the edge that ends its S cycle, which is the same edge at which this group's L reads are registered. Those reads miss the write, so S replaces a source's location with the location that the group one ahead gave it, when their numbers match. Inside the group the choices are chained through the four slots: slot ``i`` sees the locations that slots ``0`` to ``i-1`` just gave their destinations. The choice therefore depends on the op stream alone, not on stalls.

**S to A.** A holds one group. The next group waits in a one-group S-to-A buffer and passes straight through it when A empties in the same cycle. S stalls only while that buffer is full. S writes the table at the edge at which its group leaves S, which is the edge at which L registers its reads, so a bypass from the one group ahead is enough and the reads need not be repeated.

**A.** Each op needs an entry in queue 0, queue 1, both queues and a pair, or none of these. A forms prefix sums of the needs over the four slots, compares each with the free counts (queue 0 free, queue 1 free, pair free), and admits the longest prefix that fits all three. Ops that are not admitted stay in A and are tried again in the next cycle ahead of the next group. A also assigns each admitted entry its queue position (tail plus prefix) and each split op its pair number.

Entries sent to the clusters and pairs reported come back to A as registered counts two cycles late, so the loop never leaves the centre. This holds back at most eight queue entries and four pairs from A's view, and costs no throughput, because a queue with fewer than eight entries to spare is sending at its credit rate anyway.

**M and W.** Queue entry ``i`` lives in bank ``i mod 4``, row ``i div 4``, so four consecutive entries always use four different banks. Pair ``p`` lives in pair bank ``p mod 4``, row ``p div 4``. The M register in the centre holds bank-ordered words, and the W registers beside the banks drive the macro pins.

**Queue read.** A queue reads the four banks at its head window every cycle, rotates the words into slot order and loads the output registers. A bank is not read at an edge at which it writes the addressed row. That entry is taken from a copy of the W register instead, so an entry written at edge ``w`` can leave at edge ``w+1``. The two possible read rows of each bank come from flops, and the send count only selects between them. The credit counter sits at the cluster's edge, because the 560 ps input budget leaves little time for wire.

**Pair report.** Completions are registered at the west and east edges, registered again beside the scoreboard, and then set the done bits. The head rows of the pair banks are read every cycle, before their done bits are known. A pair whose halves are both done is loaded into the report register with its bank data. A completion at edge ``t`` sets its done bit at ``t+2`` and, with no older pair waiting, reaches ``rob_*`` after edge ``t+3``, well inside the six cycles allowed. A pair becomes allocated at the edge at which its ROB word is written into the bank, edge ``t+6`` for a group transferred at edge ``t``, so a report never uses a read that met a write. Each pair decodes its own set and clear terms, so no multiplexer sits in front of the 1,024 state bits.

Unit boundaries
---------------

Every core-domain unit takes ``clk`` and the internal reset ``rst`` (active high, synchronous). The widths below are for one queue or one pair bank group.

==================== ========================= ===== =====================================================================
From                 To                        Width Signal
==================== ========================= ===== =====================================================================
``vds_bank_map``     ``vds_dqueue``            4     ``wr_valid``: bank ``b`` is written (M register)
``vds_bank_map``     ``vds_dqueue``            4x5   ``wr_row``: row in bank ``b``
``vds_bank_map``     ``vds_dqueue``            4x46  ``wr_data``: payload for bank ``b``
``vds_dqueue``       ``vds_alloc``             3     ``sent``: entries sent to the cluster at the previous edge (registered)
``vds_bank_map``     ``vds_pair_sb``           4     ``pw_valid``: pair bank ``b`` is written (M register); allocates the pair
``vds_bank_map``     ``vds_pair_sb``           4x6   ``pw_row``: row in pair bank ``b``
``vds_bank_map``     ``vds_pair_sb``           4x64  ``pw_data``: ROB word
``vds_pair_sb``      ``vds_alloc``             2     ``reported``: pairs reported at the previous edge (registered)
``vds_intake``       ``vds_perf``              1+3+3 groups, ops and split ops taken at the previous edge (registered)
``vds_bank_map``     ``vds_perf``              3+3   queue 0 and queue 1 entries in the M register
``vds_alloc``        ``vds_perf``              1     ops held in A in the previous cycle were not all admitted (registered)
``vds_pair_sb``      ``vds_perf``              2+3   pairs reported, stray completions
``vds_ahb_regs``     ``vds_perf``              1+1   ``COUNT_EN``, ``COUNT_CLEAR`` (``hclk`` registers, synchronized in ``vds_perf``)
``vds_ahb_regs``     ``vds_perf``              1+3   counter read request (``hclk`` register) and counter index (held while the request is high)
``vds_perf``         ``vds_ahb_regs``          1+32  acknowledge (``clk`` register) and snapshot (held while the acknowledge is high)
``vds``              ``vds_ahb_regs``          1     core domain in reset (``clk`` register), synchronized in ``vds_ahb_regs``
==================== ========================= ===== =====================================================================

Memories
--------

====================== =============== ====== =============================================== ========================
Macro (1R1W)           Size            Count  Use                                             Place
====================== =============== ====== =============================================== ========================
``fakeregfile_32x46``  6.08 x 16.8 um  8      queue banks, four a cluster, one payload a row  west and east columns
``fakeregfile_64x64``  8.36 x 28 um    4      ROB words of 256 pairs                          row at the north centre
====================== =============== ====== =============================================== ========================

Both macros have typical Liberty only, so their paths carry a 10% derate and every figure that rests on them is an estimate. The kit's Verilog models have a port list that does not match the LEF and OR each write into the old row, so we use our own models (``macros/``) with the LEF's pins. A read of the row that is being written returns X. The wrappers tie the write masks high and both clock pins to ``clk``.

Clocks, resets and modes
------------------------

========= ========= =========== ========================================
Clock     Port      ``func``    ``shift``
========= ========= =========== ========================================
``clk``   clk       1.25 ns     10 ns
``hclk``  hclk      2.5 ns      10 ns, asynchronous to ``clk`` in both
========= ========= =========== ========================================

Both resets are synchronous to their own clocks, because the core's reset controller and the AHB fabric release them on those clocks, and because ASAP7's scan flops have no asynchronous reset. ``rst_n`` is registered at its pin and passes two more registered stages before it reaches the units as ``rst``. In test mode ``rst`` follows ``rst_n`` directly, so the tester controls it in one cycle. ``hresetn`` drives the ``hclk`` domain directly, so the slave takes a transfer in the first cycle after release.

Every signal that accepts a transfer (``ren_ready``, the credit counters, the completion intake) is reset by ``rst``. Every clock gate's enable includes its domain's reset, and valid and done bits sit on ungated clocks.

The crossings are these:

- Each CONTROL bit passes its own ``vds_sync`` into ``clk`` as a static setting.
- A counter read is a four-phase level handshake. The request rises only while the synchronized acknowledge is low and the synchronized core reset is clear. The index is held while the request is high, and the snapshot is held while the acknowledge is high. The snapshot register has no reset and loads only on a newly synchronized request.
- The core reset state passes one ``vds_sync`` into ``hclk``.

Scan
----

Full mux-D scan with ``SDFHx*`` cells, every flop included. Chains 0 to 14 are on ``clk`` and chain 15 on ``hclk``, and no chain mixes clocks or ends on a synchronizer's first stage. They are stitched by location after global placement by our own odb script, since ``scan_replace`` does not work on ASAP7. ``scan_en`` drives every clock gate's test enable. The shift constraints hold ``scan_en`` at 1 at the scan flops' SE pins only and leave the clock gates' SE free, because OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so the registers behind the gates get their shift setup and hold checks like every other flop. Shift-mode hold and the ``scan_en`` and ``test_mode`` nets are repaired with both pins free everywhere, because ``repair_design`` leaves a net that case analysis holds constant unbuffered.

Size
----

The first synthesis (``LOC_ENTRIES`` = 224) maps to 43,998 cells and 6,858 flops. The location table and the pair scoreboard are the two large units, at about 15,800 and 18,400 generic gates. Placement adds buffers for fanout and slew and 2,496 taps and end caps, so the placed database of run place2 holds 43,646 cells, 2,496 taps and 12 macros, 46,154 instances in all.

The clock trees, timing repair and the repair after routing added about 3,000 cells, mostly hold buffers on the bank inputs and scan paths and buffers on ``scan_en``. The final database of run route4 held 46,652 cells, 2,545 taps and end caps and 12 macros, 49,209 instances in all, against the planned 50,000, and the reserve repair of run route5 added 10 hold buffers (49,219 instances). On the current RTL, run route6 ends with 46,992 cells, 2,545 taps and end caps and 12 macros, 49,549 instances in all. We keep ``LOC_ENTRIES`` at 224.

Floorplan
---------

The core is 171.774 x 107.19 um (1.60 to 1, long edge north, 3,181 sites by 397 rows), inside a 3.78 um ring that holds the pins, so the die is 179.334 x 114.75 um. The outline was sized twice from measured growth. The first outline, 167.56 x 104.76 um, was sized so that the first placement covered 46%, and its tree and repair (run route1) took the block to 47.4%. The second, 170.10 x 106.11 um, allowed for that growth, but the tree and repair of runs route3 and place4 took cells, taps and macros from 7,978 to 8,429 um2, or 46.7% of it. The final target of 46% with room for the repair after routing needs 18,412 um2 of core. The placed database covers 43.4% of it, and the floorplan check holds it there.

- West: the four queue banks of cluster 0 stand in one column flush with the west core edge, bank 0 at the top, mirrored so that their M4 pins face the centre. The W registers, read rotation, output registers and credit counter of queue 0 sit between the column and the centre.
- East: the mirror image for cluster 1, with the banks unmirrored.
- North: the four pair banks stand in a row flush with the north core edge, centred at 0.62 of the core width under the ROB pins. They are placed in mirrored pairs, so that each pair's facing pin edges share one 10 um channel. The scoreboard sits below them.
- Centre: location table, steering, admission and bank map. The skid buffer sits under the rename pins.
- South: AHB slave, control register, synchronizers and counters.

Every bank starts on a row where its pins land on M4 tracks. Each macro has a 2 um halo, and the mouths of the bank channels have partial blockages during global placement, to keep room for about five hold buffers on each macro input.

The pins are placed by one script (``flow/pin_order.tcl``) that gives the order along each edge. Integration of the neighbouring blocks reads the same script.

======= ===== ===================================== ============================================
Edge    Pins  Interfaces                            Layers
======= ===== ===================================== ============================================
north   509   rename (377), ROB report (132)        M5 and M7; M7 only over the pair banks
west    211   cluster 0                             M4 and M6; M6 only alongside the bank column
east    211   cluster 1                             M4 and M6; M6 only alongside the bank column
south   132   AHB-Lite (94), clocks, resets, scan   M5 and M7, clocks at the centre
======= ===== ===================================== ============================================

Timing budget
-------------

At SS the period of 1,250 ps loses 40 ps to uncertainty, about 5% of each path to the OCV derate, and about 60 ps to clock-to-output and setup of the flops, which leaves about 1,080 ps of logic and wire per stage. A macro read costs 218 ps plus its 10% derate, and its setup 50 ps.

========================== ============== ==========================================
Path                       Before place   After placement (run place2, SS, ideal clock)
========================== ============== ==========================================
Stray count in scoreboard  not timed      +8.5 ps
S chain into the table     +269 ps        +34.7 ps (wire to the 446 table flops)
Admission loop in A        +295 ps        positive, not among the worst five
L table reads              +529 ps        positive
Cluster credit input       +126 ps        positive (560 ps of the period is outside)
========================== ============== ==========================================

The slack before placement comes from a synthesis with ideal wires. The placed figures are in runs/.

Clock plan
----------

Both clock pins sit at the south centre. The plan was a trunk on upper layers to the die centre. The first pass instead lets the tree builder build each tree from its pin, with its upper levels on M4 to M7, BUFx24 drivers and double spacing on the root nets, and that tree met both limits with room (run route1), so we keep it. The farthest sink is about 90 um across and 105 um up from the pin, so the tree has five to six buffer levels. At about 40 ps a level at SS and a trunk of about 60 ps, insertion comes to 260 to 300 ps, against the limit of 350 ps. The four clock gates sit just below the trunk. The banks' clock pins are hung on the register tree after it is built, each through a buffer of its own fed two levels above the flops' leaf buffers. Fed from one level above, the banks arrived about 40 ps after the flops at SS. No useful skew is planned. Skew is measured over the clock pins of the flops and banks, and the clock gates' inputs, which sit higher in the tree, count for insertion only. On the final database of run route5 the project's clock report reads 272.5 ps of insertion and 65.9 ps of skew for ``clk`` at SS, 207.4 and 54.7 ps at TT, and 171.6 and 48.9 ps at FF, with the banks inside the flops' spread.

Power grid
----------

Rails on M1 and M2 follow the rows. Upright M5 straps (0.216 um at 5.4 um pitch) carry the current to an M8 and M9 mesh (0.6 um M8 straps at 2.7 um pitch and 1.6 um M9 straps at 10.8 um), whose M9 straps are the block's supply pins. The M8 pitch gives each queue bank's own straps, where most of the drop sits, twice the feed points of 1.6 um straps at 5.4 um. M6 and M7 carry no supply, so they keep their tracks for signals. Each bank's M4 supply stripes are joined by its own M5 straps, which end at the bank's edge, short of the north edge. Each via stack from M5 to M8 has at most eight rows of cuts, because its M6 pads must stay within the 640 nm vertical width that the DRC deck allows on M6. With the full 1.6 um of the M8 strap the pads were 1.5 um tall (run route1).

The block's share of the chip's drop is 2% per rail, with 3 mW for each macro. At placement OpenROAD's estimate gives 1.60% on VDD and 1.50% on VSS at SS with default activity. Sign-off, with the workload's activity, reads 1.38% on the final databases of runs route4 and route5.

Protocol models
---------------

Two Murphi models (``model/murphi``, ``make model``, rumur on 4 threads) check the link rules and the centre pipeline at the smallest sizes at which requests collide. Both ran clean in about 1.5 minutes together.

=========================== ====================================================================== ===========
Model                       Contents                                                               States
=========================== ====================================================================== ===========
``vds_link``, data links    rename valid and ready (two slots), queue 0 with its credits, pair       1,588,152
                            links with duplicate and stray completions, in-order reports, each
                            reset alone
``vds_link``, counter read  four-phase handshake across the clocks, snapshot without reset,           2,852
                            ERROR on a core reset, each reset alone
``vds_pipeline``            L, S and A cycle by cycle with the table, the one-group bypass, the      729,330
                            same-group chain, the S-to-A buffer and the returns two cycles late
=========================== ====================================================================== ===========

They check ownership (no entry or pair given twice, credits conserved), data (a counter read returns a value that the counter held during the read, a report carries its own pair), order (queue order, report order, steering against the program-order table) and deadlock (every op reaches its cluster and every finished pair is reported once rename stops and the clusters drain).

The models leave out the following, to stay under five minutes: groups that mix split and non-split ops in the link model, queue 1 and ``rob_fault``, the counters' values, chain order across more than two slots, and the reset widths in cycles (a reset is held until every stage has acted on it). In the pair links only one port of each cluster carries duplicates and strays. The data links and the counter read meet only at the resets, so they are checked apart.

The link model found one fault in the rules as first written. A cluster that sends a completion for a half it has not yet received, while that pair number is being allocated, completes the half of the new pair. No design can tell such a completion from a real one, so the rule is now the cluster's (interface.rst, "Cluster interfaces"), and strays are judged when they reach the scoreboard.

Where the documents were silent the models take these choices. The model allocates a pair one edge before its bank row is written, where the RTL allocates it at the write, which leaves the model's window for a wrong early completion one cycle wider than the design's. Returned entries and pairs reach A's free counts two edges after they leave; when the slave sees the acknowledge and the core reset in the same cycle, either OKAY with the snapshot or ERROR is correct; ``STATUS.CORE_RESET`` comes from a two-stage synchronizer that resets to 1.

Late changes
------------

Two functional changes come after netlist freeze, each as a script on the routed database (interface note, "Revisions").

- ECO (a) lets a non-split op take a queue's last two free entries only when no split op follows it in its group. It changes the admit condition of each slot (``slot_fits`` in ``vds_alloc``) by one more term, a compare of the slot's queue need plus two against the free count, gated by the later slots' split marks.
- ECO (b) adds CONTROL bit 2 (BALANCE), synchronized into ``clk``, a registered compare of A's two free counts, and a select after the steering chain that sends every non-split op of the group to the queue with more free entries (``cluster`` in ``vds_steer``). The select follows the chain, so the chain keeps its length.

Both lengthen the A and S stages. Base slack in A and S at least equal to each patch's measured cost is a condition of netlist freeze. New flops join the nearest clock leaf of their own clock and a scan chain of that clock. Neither change needs spare cells, because the rows at 46% have room beside their fan-in.

RTL freeze
----------

The RTL of commit 8321e0f is frozen. A change to ``rtl/`` from here on needs a reason from a report, a review or a failing test, and is recorded in runs/. The outline is fixed with it and never grows:

============================ =====================
Figure                       Value
============================ =====================
Core                         171.774 x 107.19 um
Die                          179.334 x 114.75 um
Die area                     20,578.6 um2
Utilisation, final database  45.9% (runs route4, route5)
============================ =====================

Netlist freeze
--------------

Release 1.0's netlist was frozen with the final database of run route5, built from the RTL of RTL freeze. The core reset mend that followed changes the RTL, and the netlist is now frozen with the final database of run route6 (``runs/route6.rst``), which ``make final`` builds. Both late changes start from the base's final database (``build/vds/final/vds_final.odb``).

Each patch's cost is measured the way its ECO is made: the patched RTL is synthesized with the base's script, only the changed logic is carried into a copy of the routed base (below), the new cells are placed beside their fan-in with the rest locked and routed, and the copy is timed at SS on its extracted wires before any repair. The stages are those of ``make worst-paths``: A ends in ``u_alloc``, S in ``u_steer`` and the table, and the A loop starts and ends in A.

On run route4's database, which held no reserve, the costs were these:

======================== ============== ============== ==============
Worst setup slack at SS  A              A loop         S
======================== ============== ============== ==============
Base (run route4)        +77.0 ps       +77.0 ps       +30.8 ps
ECO (a), routed          -144.4 ps      -144.4 ps      +30.7 ps
Cost of ECO (a)          221.4 ps       221.4 ps       0.1 ps
ECO (b), routed          -335.4 ps      +72.2 ps       -299.7 ps
Cost of ECO (b)          412.4 ps       4.8 ps         330.5 ps
======================== ============== ============== ==============

The cost is that of unsized minimum cells on the frozen wiring, not of the logic itself. ECO (a)'s new term (the reserve compare) runs in parallel with the old admit condition but reaches it through five new cells at minimum drive, and ECO (b)'s selects drive the choice nets' whole fanout.

The repair stage therefore ends with a reserve for the late changes. The registers of A and S carry extra setup uncertainty at their clock pins for one repair by sizing, pin swaps and threshold swaps, so that A is repaired to ``RESERVE_A_PS`` (440 ps) and S to ``RESERVE_S_PS`` (360 ps), the larger cost in each stage plus 25 ps for legalisation and routing. Every other endpoint keeps the stage's 10 ps margin. Run route5 ended at +407.9 ps in A, +411.2 ps in the A loop and +344.9 ps in S, with 2.3% SLVT cells and the block's worst path unchanged at +19.0 ps. Threshold swaps alone could not have held A: with every cell of both cones at SLVT, A reached +370.5 ps at 38.5% SLVT (run route5, first attempt). On run route6 the reserve round changed 1,629 cells, and its detailed route, which keeps every other wire, stalled at 2,848 router violations in the middle of the core. The routing fix stage after repair (``flow/fix.tcl``) routes again the nets at each marker, or every signal net on its global guides where more than ``FIX_LOCAL_MAX`` (200) markers remain, which left none on run route6 and moved setup at SS from +16.4 to +23.6 ps.

Both costs were measured again on the databases of runs route5 and route6 as the ECO stages made each revision (``make worst-paths`` on each ECO's routed database, before its repair):

======================== ============== ============== ==============
Worst setup slack at SS  A              A loop         S
======================== ============== ============== ==============
Base (run route5)        +407.9 ps      +411.2 ps      +344.9 ps
ECO (a), routed          +100.1 ps      +100.1 ps      +345.0 ps
ECO (b), routed          -162.3 ps      +367.5 ps      -139.7 ps
Base (run route6)        +409.8 ps      +442.0 ps      +271.2 ps
ECO (a), routed          +174.0 ps      +174.0 ps      +271.1 ps
ECO (b), routed          -123.2 ps      +260.1 ps      -134.0 ps
======================== ============== ============== ==============

ECO (a) routes with positive slack in every stage on both bases, so its condition is met. ECO (b) still routes negative on both, so its condition is not met and stays open in ``signoff/pending``. Its new cells start at minimum drive, and the paths through its selects run from ``u_steer.s_split[1]`` through about 20 levels. The ECO stage's own repair closes it in two rounds, and the revision is signed off (``runs/eco_b2.rst`` on route5, ``runs/eco_b4.rst`` on route6).

Revisions
---------

``make eco-a`` and ``make eco-b`` build the two revisions in ``build/vds_eco_a`` and ``build/vds_eco_b``, one script a step:

- ``scripts/eco_source.sh`` applies ``eco/NAME/*.patch`` (RTL, reference model and bench) to a copy of the sources.
- ``flow/synth.tcl`` synthesizes the patched RTL as it does the base. This netlist is the one that equivalence compares against.
- ``scripts/eco_mark.sh`` synthesizes the base's RTL and the patched RTL once more, with the signals named in ``eco/NAME/points`` kept, so that the old and new function of each change point has a net.
- ``flow/eco_dump.tcl`` writes the connectivity of the base's final database and of the three netlists, and ``scripts/eco_cones.py`` works out the edits. It finds each change point in the base by the signature of its old function on 8,192 input patterns, keeps only nets that read the same registers and that z3 proves equal, and puts the new function in front of it: a select where the change is one new register's choice, an AND or OR with one new term, or else a copy of the marked netlist's cone. Base nets with the same signature and support serve the copies, and buffers are not copied. A copied gate reads an input port after the port's input buffer, and an input that the base leaves unread (``ahb_hwdata[2]`` under ECO (b)) gets a new buffer like the base's. The loads of a point that lead only to another point keep the old function, so chains of points do not grow. Every endpoint that the edits reach is then proved equal to the resynthesized patched netlist with z3, and the script fails otherwise.
- ``flow/eco_patch.tcl`` applies the edits to a copy of the base's final database, removes the dead gates, places each new cell at the mean place of its neighbours with every base cell locked (a new input buffer beside its port), hangs each new flop on the clock net of the nearest flop with the same clock source, and stitches it into the chain of its clock after the nearest flop that has a successor, taking that flop's scan enable net. It then routes the changed nets and their neighbours.
- ``flow/eco_repair.tcl`` repairs setup at SS by sizing, pin swaps and threshold swaps, and hold at FF in both modes by delay cells, and routes what changed. It estimates the nets it changes from placement, so it runs again on the new extraction, up to ``ECO_REPAIR_ROUNDS`` times, until setup at SS is met.
- ``flow/fix.tcl`` routes again the nets at any router violation, as for the base.
- ``flow/final.tcl`` adds fill and writes the GDS, as for the base.

Each revision is signed off with its own configuration (``signoff/vds_eco_a.toml``, ``signoff/vds_eco_b.toml``). Both include the locked limits and hold ports, pins, pin order, outline and clock tree to the frozen base, with the new flops of ECO (b) listed as the clock tree's only additions. The cells added, moved and removed together are held to 1.5% of the base's 49,549 instances (run route6).


900 MHz grade
-------------

The grade ``vds_900`` is the same block closed with ``clk`` at 1,111 ps, for a processor bin whose cores and neighbours run faster. Its RTL, ports, pins and pin order, macros and their places, outline, power grid and clock structure are the base's, so the integrator's floorplan does not change, and ``hclk`` (2.5 ns) and scan shift (10 ns) are as in the base. It is built by the base's scripts in ``build/vds_900``, with the settings of ``flow/settings_900.mk`` and its own constraints (``constraints/vds_900_func.sdc``, ``constraints/vds_900_shift.sdc``), and signed off by ``signoff/vds_900.toml``.

The core ports keep the base's share of the period, and the AHB-Lite ports their 1,000 ps:

============================================ =========== ============ ============
Ports                                        Share       Base         Grade
============================================ =========== ============ ============
Rename inputs, cluster inputs, ``rst_n``     44.8%       560 ps       497.7 ps
``ren_ready``, ROB report outputs            40%         500 ps       444.4 ps
Queue outputs                                50%         625 ps       555.5 ps
Scan ports of chains 0 to 14                 50%         625 ps       555.5 ps
Scan ports of chain 15 (``hclk``)            50%         1,250 ps     1,250 ps
AHB-Lite ports, ``hresetn``                  fixed       1,000 ps     1,000 ps
Crossings between ``clk`` and ``hclk``       one period  1,250 ps     1,111 ps
============================================ =========== ============ ============

At SS the 1,111 ps period loses 40 ps to uncertainty, about 5% of each path to the OCV derate and about 60 ps to clock-to-output and setup, which leaves about 960 ps of logic and wire per stage, against about 1,080 ps in the base. The grade takes no late change, so its repair keeps no reserve in A and S (``RESERVE_A_PS`` and ``RESERVE_S_PS`` are 0, and the repair stage ends after its first round).

Synthesis with the grade's period gives the base's netlist exactly. ABC's own estimate of the worst path at SS, with no wires and no placement buffers, is 917 ps, below 1,111 ps, so ABC has nothing to map for. The grade therefore starts from the base's netlist, and the repair after the clock tree and after routing, which may use SLVT cells up to the 28% share, makes up the difference.

Timed at 1.111 ns, the base's own final database misses by 120.0 ps in the scoreboard's head select, with 187 failing endpoints (run grade0), while A and S keep most of the late-change reserve. The grade's first build from synthesis closed at the first attempt (run grade1). Timing-driven placement against the grade's constraints and the tree's repair left the head select at +33.8 ps and the worst path at +21.8 ps at SS after routing and repair, with 0.5% SLVT cells, and no RTL change or useful skew was needed.
