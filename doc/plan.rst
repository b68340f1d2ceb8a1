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

**S.** The group one ahead writes its destinations into the table at the edge that ends its S cycle, which is the same edge at which this group's L reads are registered. Those reads miss the write, so S replaces a source's location with the location that the group one ahead gave it, when their numbers match. Inside the group the choices are chained through the four slots: slot ``i`` sees the locations that slots ``0`` to ``i-1`` just gave their destinations. While S is stalled, the group in L must also see the table writes of the group in S when they happen, so the L reads are repeated, or bypassed, until L moves on. The choice therefore depends on the op stream alone.

**A.** Each op needs an entry in queue 0, queue 1, both queues and a pair, or none of these. A forms prefix sums of the needs over the four slots, compares each with the free counts (queue 0 free, queue 1 free, pair free), and admits the longest prefix that fits all three. Ops that are not admitted stay in A and are tried again in the next cycle ahead of the next group. A also assigns each admitted entry its queue position (tail plus prefix) and each split op its pair number.

Entries sent to the clusters and pairs reported come back to A as registered counts two cycles late, so the loop never leaves the centre. This holds back at most eight queue entries and four pairs from A's view, and costs no throughput, because a queue with fewer than eight entries to spare is sending at its credit rate anyway.

**M and W.** Queue entry ``i`` lives in bank ``i mod 4``, row ``i div 4``, so four consecutive entries always use four different banks. Pair ``p`` lives in pair bank ``p mod 4``, row ``p div 4``. The M register in the centre holds bank-ordered words, and the W registers beside the banks drive the macro pins.

**Queue read.** A queue reads the four banks at its head window every cycle, rotates the words into slot order and loads the output registers. A bank is not read at an edge at which it writes the addressed row. That entry is taken from a copy of the W register instead, so an entry written at edge ``w`` can leave at edge ``w+1``. The two possible read rows of each bank come from flops, and the send count only selects between them. The credit counter sits at the cluster's edge, because the 560 ps input budget leaves little time for wire.

**Pair report.** Completions are registered at the west and east edges, registered again beside the scoreboard, and then set the done bits. The head rows of the pair banks are read every cycle, before their done bits are known. A pair whose halves are both done is loaded into the report register with its bank data. A completion at edge ``t`` sets its done bit at ``t+2`` and, with no older pair waiting, reaches ``rob_*`` after edge ``t+3``, well inside the six cycles allowed. A pair becomes allocated at the edge at which its ROB word is written into the bank, one cycle after the M register, so a report never uses a read that met a write. Each pair decodes its own set and clear terms, so no multiplexer sits in front of the 1,024 state bits.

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

================================ ===== ====================================================== ==========================
Macro                            Count Use                                                    Place
================================ ===== ====================================================== ==========================
``fakeregfile_32x46`` (6.08 x 16.8 um, 1R1W) 8 queue banks, four a cluster, one payload a row  west and east columns
``fakeregfile_64x64`` (8.36 x 28 um, 1R1W)   4 ROB word of 256 pairs                           row at the north centre
================================ ===== ====================================================== ==========================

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

Full mux-D scan with ``SDFHx*`` cells, every flop included. Chains 0 to 14 are on ``clk`` and chain 15 on ``hclk``, and no chain mixes clocks or ends on a synchronizer's first stage. They are stitched by location after global placement by our own odb script, since ``scan_replace`` does not work on ASAP7. ``scan_en`` drives every clock gate's test enable.
