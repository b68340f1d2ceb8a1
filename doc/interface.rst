Sokolov-VDS interface
=====================

Sokolov-VDS sits between rename, the two vector clusters and the reorder buffer (ROB) of one core. Rename hands it up to four renamed micro-ops a cycle. It splits every 256-bit op into two 128-bit halves, one for each cluster, steers every narrower op whole to one cluster, and queues the entries in program order in one 128-entry dispatch queue per cluster. Each split op also holds a pair entry until both halves have completed, and finished pairs are reported to the ROB in allocation order. Non-split ops report to the ROB from their own cluster and are not seen here again.

This note gives everything that is visible at the ports and registers. The plan (plan.rst) gives the internal structure, which a user of the block does not need.

Parameters
----------

============================ ======= =============================================================
Parameter                    Value   Meaning
============================ ======= =============================================================
``LOC_ENTRIES``              224     physical vector registers tracked by the location table
``CLUSTER_CREDITS``          32      entries that each cluster can hold, and the credit count at reset
``QUEUE_ENTRIES``            128     entries in each dispatch queue
``PAIR_ENTRIES``             256     split ops that can be in flight at once
============================ ======= =============================================================

The physical register number is 8 bits wide. Rename uses numbers from 1 to ``LOC_ENTRIES - 1``, and register 0 is never allocated and always ready. The ROB has 512 entries, so the ROB tag is 9 bits.

Clocks and resets
-----------------

========== ============ ========================================================================
Port       Direction    Description
========== ============ ========================================================================
clk        in           core clock, 1.25 ns (800 MHz); 10 ns in scan shift
hclk       in           AHB-Lite clock, 2.5 ns (400 MHz), asynchronous to ``clk``; 10 ns in scan shift
rst_n      in           core reset, active low, synchronous to ``clk``
hresetn    in           AHB reset, active low, synchronous to ``hclk``
========== ============ ========================================================================

``rst_n`` is asserted for at least 8 ``clk`` cycles and ``hresetn`` for at least 4 ``hclk`` cycles. Shorter pulses are not supported, because the block's internal reset follows ``rst_n`` by up to 3 cycles and the AHB side must see a core reset through a two-stage synchronizer.

Every register resets synchronously. ``rst_n`` resets the whole core domain: the skid buffer, the pipeline, the location table, both queues and their credit counters, the pair scoreboard and the performance counters. ``hresetn`` resets only the AHB slave and the control register.

Rename interface (north edge)
-----------------------------

================ ===== ========== ===================================================================
Port             Dir   Width      Description
================ ===== ========== ===================================================================
ren_valid        in    4          slot valid; the valid bits form a prefix, slot 0 oldest
ren_wide         in    4          the op is 256 bits wide and is split
ren_op_class     in    4 x 4      op class, slot ``i`` at ``[4*i +: 4]``
ren_psrc         in    4 x 3 x 8  source physical registers, slot ``i`` source ``j`` at ``[24*i + 8*j +: 8]``
ren_rob_word     in    4 x 64     ROB word, slot ``i`` at ``[64*i +: 64]``
ren_ready        out   1          the block takes a group in this cycle
================ ===== ========== ===================================================================

A group is transferred at a rising edge of ``clk`` where ``ren_ready`` is high and ``ren_valid[0]`` is high. All valid slots of the group are taken together. Slots whose ``ren_valid`` bit is low are ignored, whatever their other fields hold. ``ren_ready`` comes straight from a register and does not depend on ``ren_valid`` in the same cycle. Rename may change or withdraw an offered group while ``ren_ready`` is low.

The ROB word has this layout. Only the first two fields are read by the block, and the whole word is returned in the pair report.

=========== ======= ==================================================
Bits        Field   Description
=========== ======= ==================================================
``[7:0]``   pdst    destination physical register, 0 for none
``[16:8]``  tag     ROB tag
``[63:17]``         ROB fields carried for the report
=========== ======= ==================================================

An unused source is sent as register 0. A source or destination that is 0 or at or above ``LOC_ENTRIES`` counts in neither cluster, and such a destination is never written into the location table.

Steering
--------

A split op (``ren_wide`` high) becomes two entries: half 0 goes to cluster 0 and half 1 to cluster 1. It also takes the next pair number, in program order, starting from 0 after reset and wrapping from 255 to 0.

A non-split op goes whole to one cluster. For each cluster, the block counts the op's three source fields whose register is held in that cluster, and the op goes to the cluster with the larger count. A register named in two fields counts twice, and a register held in both clusters counts for both. On a tie it goes to the cluster given by bit 0 of its destination register (``pdst[0]``).

Where a source is held is decided in program order over the whole op stream since the last core reset:

- After reset, no register is held in either cluster.
- A split op with destination ``d`` leaves ``d`` held in both clusters.
- A non-split op with destination ``d`` sent to cluster ``c`` leaves ``d`` held in cluster ``c`` only.
- An op's sources are looked up before its own destination is recorded, so an op whose source equals its destination sees the older location.

Ops of the same group are taken in slot order, so a younger slot sees the destination of an older slot of the same group. The steering decision depends on the op stream alone, not on stalls, credits or completions.

Queue payload
-------------

Each queue entry is a 46-bit payload.

=========== ========== ===================================================================
Bits        Field      Description
=========== ========== ===================================================================
``[45:42]`` op_class   ``ren_op_class`` of the op
``[41]``    split      1 for a half of a split op
``[40]``    half       split op: 0 in cluster 0, 1 in cluster 1; non-split op: ROB tag bit 8
``[39:32]`` tag        split op: pair number; non-split op: ROB tag bits 7 to 0
``[31:24]`` pdst       destination register
``[23:16]`` psrc0      source 0
``[15:8]``  psrc1      source 1
``[7:0]``   psrc2      source 2
=========== ========== ===================================================================

Both halves of a split op carry the same class, pair number and registers.

Cluster interfaces (west for cluster 0, east for cluster 1)
-----------------------------------------------------------

Both clusters have the same ports, with prefix ``c0_`` or ``c1_``.

=============== ===== ========= ======================================================================
Port            Dir   Width     Description
=============== ===== ========= ======================================================================
c*_q_valid      out   4         entry valid; a prefix, slot 0 oldest
c*_q_data       out   4 x 46    payload, slot ``k`` at ``[46*k +: 46]``
c*_credit       in    3         credits returned in this cycle, 0 to 4
c*_cmp_valid    in    2         completion valid, one bit a port
c*_cmp_pair     in    2 x 8     pair number of the completed half, port ``k`` at ``[8*k +: 8]``
c*_cmp_fault    in    2         the completed half faulted
=============== ===== ========= ======================================================================

**Queue output.** Every valid slot in a cycle is one entry handed to the cluster at that cycle's rising edge, and there is no ready signal. The block holds a credit counter for each cluster. It resets to ``CLUSTER_CREDITS``. Each cycle it subtracts the entries sent, adds ``c*_credit`` and is then limited to ``CLUSTER_CREDITS``. The block sends at most as many entries as it holds credits, and at most four a cycle. Entries leave each queue in the order in which they were written, which is program order. ``c*_q_valid`` and ``c*_q_data`` come straight from registers. ``c*_q_data`` slots whose valid bit is low carry no meaning.

A cluster returns one credit for each entry that it has taken and released, never more. Credits beyond the limit are dropped.

**Completions.** A completion on ``c0_cmp_*`` finishes half 0 of pair ``c0_cmp_pair``, and one on ``c1_cmp_*`` finishes half 1. A pair is finished when both halves have completed, in either order and in any cycles. The two ports of a cluster are equal, and completions may come in any order of pairs.

A cluster must send a completion only for a half that it has received. A completion is a stray and is ignored when, in the cycle in which it reaches the scoreboard two cycles after the port, its pair is not allocated (not yet written, or already reported), or that half has already completed. Strays are counted in ``COUNT_STRAY``. When both ports of one cluster name the same half in one cycle, the completion on port 0 completes the half and the one on port 1 is a stray, so its fault bit is ignored.

A pair is allocated at the edge at which its ROB word is written, which is at least two cycles before its halves can leave the queues. A completion for a half that the cluster has not yet received, sent around that edge, can therefore complete the half of the new pair, and a repeated completion that arrives after the pair number has been allocated again cannot be told from a real one. A completion sampled at edge ``p`` is judged against the pairs allocated by edge ``p + 1`` and sets its done bit at edge ``p + 2``. For a split op transferred at edge ``t``, a completion sampled at edge ``t + 5`` or later completes the half, and one sampled at edge ``t + 4`` or earlier is a stray. A cluster may repeat a completion only until the pair's report is on ``rob_*``. The stray count exists to find such faults of a cluster.

ROB report interface (north edge)
---------------------------------

=========== ===== ========= ==========================================================================
Port        Dir   Width     Description
=========== ===== ========= ==========================================================================
rob_valid   out   2         report valid; a prefix, slot 0 older
rob_word    out   2 x 64    ``ren_rob_word`` of the split op, slot ``k`` at ``[64*k +: 64]``
rob_fault   out   2         either half of the pair faulted
=========== ===== ========= ==========================================================================

Finished pairs are reported in pair number order, that is, in the program order of the split ops, up to two a cycle. A pair is reported only after every older pair has been reported. The ROB takes every report, and the outputs come straight from registers. After its report the pair number is free again.

Latency
-------

These figures hold when nothing waits ahead of the op. They count rising edges of ``clk``.

- A group transferred at edge ``t`` is written into the queue banks at edge ``t + 6``, and its entries appear on ``c*_q_*`` after edge ``t + 7``, when the queue was empty and credits are held. The bench allows up to ``t + 8``.
- When the last half of a pair completes at edge ``t``, and no older pair is waiting, the pair appears on ``rob_*`` after edge ``t + 3``. The requirement, and the bench, allow up to ``t + 6``.
- After a core reset ends, ``ren_ready`` rises within 4 cycles.

Throughput
----------

The block takes a group of four ops every cycle while queue entries, pairs and credits allow. Every op makes one queue write and every split op makes two, so a group of four splits makes eight writes in one cycle.

Completions bound split traffic. Each cluster has two completion ports and the block reports two pairs a cycle, so at most two split ops a cycle retire. All-split traffic runs at eight writes a cycle from idle until the 256 pairs are in use, which takes about 110 cycles when the clusters drain at full rate, and at four writes a cycle after that. A stream of four ops a cycle is sustained while on average at most two of them split.

Core reset
----------

While the core domain is in reset, ``ren_ready``, ``c*_q_valid`` and ``rob_valid`` are low, and credits and completions are ignored. The internal reset follows ``rst_n`` by three cycles, and these three outputs are cleared one cycle ahead of it, so they are low in the cycle that ends at the fourth rising edge at which ``rst_n`` is sampled low and after it. A group transferred at one of the first three of those edges is dropped with the rest. Rename is in reset at the same time and sends nothing that it expects to keep. With ``test_mode`` high the core domain enters and leaves reset within one cycle of ``rst_n``. Every op, queue entry and pair held inside is dropped, and the pair numbers start again from 0.

A core reset is applied to rename, both clusters and the ROB together. The clusters must treat every entry that they hold as gone, since their credit counters restart at ``CLUSTER_CREDITS``.

A core reset alone leaves the control register as it is. While the AHB side sees the core in reset (``STATUS.CORE_RESET``), counter reads end with an ERROR response.

AHB-Lite interface (south edge)
-------------------------------

================ ===== ======= ==================================================
Port             Dir   Width   Description
================ ===== ======= ==================================================
ahb_hsel         in    1       slave select
ahb_haddr        in    12      byte address
ahb_htrans       in    2       transfer type
ahb_hwrite       in    1       write
ahb_hsize        in    3       transfer size
ahb_hburst       in    3       burst type, not used
ahb_hprot        in    4       protection, not used
ahb_hmastlock    in    1       locked transfer, not used
ahb_hready       in    1       previous transfer has ended
ahb_hwdata       in    32      write data
ahb_hrdata       out   32      read data
ahb_hreadyout    out   1       transfer done
ahb_hresp        out   1       0 for OKAY, 1 for ERROR
================ ===== ======= ==================================================

The slave follows AHB-Lite. A transfer starts with an address phase in which ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` (NONSEQ or SEQ) are high. IDLE and BUSY transfers get a zero-wait OKAY. Bursts are handled beat by beat, and ``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are ignored.

A transfer gets a two-cycle ERROR response when:

- its size is not 32 bits (``ahb_hsize`` other than 2),
- its address is not word aligned,
- its address is not in the register map,
- it reads a counter while ``STATUS.CORE_RESET`` is set, or the core enters reset before the read ends.

Writes to a read-only register are ignored and end OKAY. Register and control accesses have no wait state. A counter read has wait states, as below.

While ``hresetn`` is low the slave drives ``ahb_hreadyout`` high and ``ahb_hresp`` low and accepts no transfer. An address phase in the first cycle after ``hresetn`` rises is taken normally.

Registers
---------

======== ================= ======= ============ ====================================================
Offset   Name              Access  Reset        Description
======== ================= ======= ============ ====================================================
0x000    INFO              RO      see below    block parameters
0x004    CONTROL           RW      0x0000_0001  control bits, held in the ``hclk`` domain
0x008    STATUS            RO      see below    block state
0x040    COUNT_GROUPS      RO      0            groups taken from rename
0x044    COUNT_UOPS        RO      0            ops taken from rename
0x048    COUNT_SPLITS      RO      0            split ops taken from rename
0x04C    COUNT_Q0_WRITES   RO      0            entries written into queue 0
0x050    COUNT_Q1_WRITES   RO      0            entries written into queue 1
0x054    COUNT_STALLS      RO      0            cycles in which ops wait for queue entries or pairs
0x058    COUNT_PAIRS       RO      0            pairs reported to the ROB
0x05C    COUNT_STRAY       RO      0            stray completions
======== ================= ======= ============ ====================================================

INFO reads ``LOC_ENTRIES`` in bits 8 to 0 and ``CLUSTER_CREDITS`` in bits 23 to 16. Other bits read 0.

CONTROL:

====== ============ ====== ===========================================================================
Bit    Name         Reset  Description
====== ============ ====== ===========================================================================
0      COUNT_EN     1      the counters count
1      COUNT_CLEAR  0      the counters are held at 0
31:2                0      reserved, read 0, writes ignored
====== ============ ====== ===========================================================================

STATUS bit 0, CORE_RESET, is 1 while the core domain is in reset, as seen through a synchronizer. It is 1 after ``hresetn`` until two ``hclk`` cycles after the core is seen out of reset. Other bits read 0.

Each CONTROL bit reaches the core domain through its own synchronizer, two to three ``clk`` cycles after the write's data phase. The core treats the bits as static settings, so a change affects some cycles later than the write, and the bits are never combined across a crossing.

**Counters.** The counters are 32 bits wide, live in the core domain, count while ``COUNT_EN`` is 1 and wrap. An event adds its count (up to 4 in one cycle) two cycles after it happens. A report happens at the edge that loads it on ``rob_*``, and a stray at the edge at which the scoreboard judges it, two edges after the port samples it. ``COUNT_STALLS`` adds one in every cycle in which an op held for admission is not admitted. A queue entry is counted in ``COUNT_Q0_WRITES`` or ``COUNT_Q1_WRITES`` two cycles after it enters the M register, at its bank write. While ``COUNT_CLEAR`` is 1 every counter reads 0, and an event in the same cycle as the clear is lost. The counters are also cleared by a core reset, and are not touched by an AHB reset.

**Counter reads.** A counter read inserts wait states while the value is fetched from the core domain. The slave raises a request to the core, the core copies the counter into a snapshot register and raises an acknowledge, and the slave returns the snapshot and then waits until the acknowledge has fallen again before it raises another request. The value returned is the counter as it was at one core cycle between the address phase and the end of the read. At the nominal clocks a counter read has 4 wait states, or 3 when ``clk`` runs fast of twice ``hclk`` and the phase of the two clocks falls in a narrow window, so a master waits on ``ahb_hreadyout`` and does not count them. In the 900 MHz grade (``clk`` at 1.111 ns, ``hclk`` at 2.5 ns) the core side of the handshake is shorter, and a lone read has 3 or 4 wait states, depending on the phase of the two clocks. A read whose address phase comes in the last cycle of another counter read first waits for the old acknowledge to fall and has 7, one fewer for each ``hclk`` cycle between them, whatever the bus carries in it, down to a lone read's count, and up to two fewer when ``clk`` runs fast of twice ``hclk``, never fewer than 3. The wait states of a read that a core reset meets are not fixed. A counter read whose address phase comes while ``STATUS.CORE_RESET`` is 1, including the cycles after an AHB reset before the synchronizer has seen the core, ends with a two-cycle ERROR and no wait state.

The snapshot register has no reset and loads only when the core sees a new request. A core reset during a read therefore never changes the data that the slave returns. A read that is waiting when the slave sees the core go into reset ends with ERROR, and a read that has already seen the acknowledge ends OKAY with the counter's value from before the reset.

Because AHB-Lite has one master and the slave holds ``ahb_hreadyout`` low for the whole read, no other access to the slave can meet a pending counter read. An AHB reset during a read drops it. Because ``hresetn`` lasts at least 4 ``hclk`` cycles, the core has dropped the old acknowledge before the slave takes another transfer.

Scan and test
-------------

========== ===== ====== ====================================================================
Port       Dir   Width  Description
========== ===== ====== ====================================================================
scan_en    in    1      shift enable for every scan flop and clock gate
test_mode  in    1      test mode: the core reset is taken from ``rst_n`` without its pipeline
scan_in    in    16     chain inputs; chains 0 to 14 on ``clk``, chain 15 on ``hclk``
scan_out   out   16     chain outputs
========== ===== ====== ====================================================================

In functional mode ``scan_en`` and ``test_mode`` are low. In the RTL, ``scan_out`` is tied low and ``scan_in`` is unread. The chains are stitched during layout.

Requests that meet
------------------

=============================================================== ==========================================================================
Case                                                            Outcome
=============================================================== ==========================================================================
Two ops of one group with the same destination                  the younger one's location stands
A source equal to an older same-group op's destination          the older op's location is used (both clusters for a split op)
Source or destination 0, or at or above ``LOC_ENTRIES``         counts in neither cluster; the destination is not recorded
Two completions for one half, in one cycle or in two            the half completes once; port 1, or the later one, is a stray
A completion for a pair that is free when it reaches the board   ignored, counted as a stray
A completion in the same cycle as that pair's report            cannot happen for a valid completion; a stray is ignored
Credits above ``CLUSTER_CREDITS``                               dropped
Queue bank read and write of one row                            the bank is not read at that edge; the entry comes from a copy of the write register
Pair bank head read in the same cycle as a write to that row    the read data are unknown and unused; the report waits for both halves
Counter event in the cycle of a clear                           the clear wins and the event is lost
Control write while a counter read waits                        cannot happen on AHB-Lite: the read holds the bus
Unsupported size, unaligned or unmapped address                 two-cycle ERROR response
Counter read during a core reset                                ERROR response
=============================================================== ==========================================================================

Revisions
---------

The block is delivered in three revisions with the same ports, pins and timing budgets. The base revision ``vds`` is what the sections above describe. ``vds_eco_a`` and ``vds_eco_b`` each change one rule of the base, and each is made from the base alone, so either can be taken without the other. No revision holds both changes.

The 900 MHz grade ``vds_900`` is the base revision closed with ``clk`` at 1.111 ns. Cycle for cycle it behaves as ``vds``, and only the wait states of a counter read, which depend on the ratio of the clocks, differ ("Counter reads" above). Its port budgets scale with the period, as the integration note gives.

========== ============================================================= ================================
Revision   Change                                                        Seen at
========== ============================================================= ================================
vds        none                                                          ``vds``
vds_eco_a  a non-split op keeps a reserve of two entries for a split op  admission timing, counters
vds_eco_b  CONTROL bit 2 (BALANCE) steers non-split ops by free entries  CONTROL, steering, counters
========== ============================================================= ================================

vds_eco_a: reserve for split ops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the base, the ops of a group are admitted oldest first, and an op is admitted when it and every older op of its group still held fit in queue 0, queue 1 and the pair list. ``vds_eco_a`` adds one condition for a non-split op. Let ``n`` be the queue entries that the op and the older ops of its group still held need in the op's own queue, and ``f`` the free entries of that queue. If ``n + 2 > f``, that is, if the op would leave fewer than two free entries in its queue, the op is admitted only when no split op follows it among the ops of its group still held. Otherwise the rule of the base applies unchanged.

The free count ``f`` is the one that the base's admission uses. For an op tried in the cycle that ends at edge ``a``, ``f`` is ``QUEUE_ENTRIES`` less the queue's entries admitted at earlier edges, plus those of them that were valid on ``c*_q_valid`` in a cycle that ended at edge ``a - 2`` or earlier. An entry is admitted three edges before its bank write. The pair list's free count is ``PAIR_ENTRIES`` less the pairs admitted at earlier edges, plus those that were valid on ``rob_valid`` in a cycle that ended at edge ``a - 2`` or earlier.

- An op that is not admitted stops the group there, as in the base. The ops held behind it wait with it and are tried again in the next cycle, when the same rule is applied to what is still held.
- The reserve is kept only in the non-split op's own queue. The other queue, and the pair list, are judged as in the base.
- A split op, and a non-split op that is the youngest op still held, are admitted as in the base.
- The rule only delays ops. Order, payloads, pair numbers, locations and reports are those of the base. The counters see the delay, so ``COUNT_STALLS`` and the queue write counts at a given cycle can differ from the base.

Cases, for a group still held in A (``N0`` and ``N1`` are non-split ops for queue 0 and queue 1, ``S`` a split op, pairs free unless stated):

=========================== ======================== ================================================
Group, oldest first         Free entries             Admitted in this cycle
=========================== ======================== ================================================
N0, S                       queue 0: 2, queue 1: 10  none; N0 would leave 1 entry with S behind it
N0, S                       queue 0: 3, queue 1: 10  N0 and S; N0 leaves 2, and S then needs 2 of 3
N0, S                       queue 0: 3, queue 1: 0   N0 only; S waits for queue 1
N0, N0                      queue 0: 2               both; no split op follows
S, N0                       queue 0: 2, queue 1: 10  S and N0; no split op follows N0
N1, S                       queue 0: 2, queue 1: 2   none; N1 would leave 1 entry in queue 1
N1, S                       queue 0: 2, queue 1: 10  N1 and S; queue 1 keeps its reserve
N0, N1, S                   queue 0: 2, queue 1: 3   none; N0 would leave 1 entry with S behind it
N0, S                       queue 0: 10, pairs: 0    N0 only; the pair list has no reserve
=========================== ======================== ================================================

The entries return as the clusters take them, so a group held by the reserve always moves on.

vds_eco_b: balance steering
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``vds_eco_b`` adds bit 2 to CONTROL:

====== ============ ====== ===========================================================================
Bit    Name         Reset  Description
====== ============ ====== ===========================================================================
0      COUNT_EN     1      the counters count
1      COUNT_CLEAR  0      the counters are held at 0
2      BALANCE      0      non-split ops go to the queue with more free entries
31:3                0      reserved, read 0, writes ignored
====== ============ ====== ===========================================================================

BALANCE lives in the ``hclk`` domain like the other CONTROL bits. ``hresetn`` clears it, and a core reset alone leaves it as it is. It reaches the core domain through its own two-flop synchronizer, two to three ``clk`` cycles after the write's data phase. A group transferred three or more ``clk`` cycles after that data phase is steered by the new value. A group transferred earlier may be steered by either value, because it can wait in the steering stage. The synchronized copy is cleared while the core domain is in reset and is released with the rest of the core domain, so it holds CONTROL.BALANCE again before the first group transferred after the reset is steered.

While the synchronized copy is 1, every non-split op goes to queue 1 if queue 1 has more free entries than queue 0, and to queue 0 otherwise, so equal free counts choose queue 0. The free counts are those of the admission stage one cycle before the group is steered, and they see entries sent to a cluster two cycles late. All non-split ops of one group therefore go to the same queue. The sources of the op, and the locations that they hold, are not read.

- Split ops are not affected. Their halves go to both clusters and take a pair as in the base.
- The location table still records every choice. A non-split op steered by BALANCE leaves its destination held in the cluster that it went to, so ops after BALANCE is cleared follow the locations that the balanced ops left.
- A group is steered in the cycle in which it leaves the steering stage, with the synchronized bit of that cycle. Every op of a group is therefore steered by one rule, even when BALANCE changes while the group waits there.
- With BALANCE at 0 the block is the base.

A change of BALANCE, by a write or by an AHB reset, reaches the steering two to three ``clk`` cycles after the ``hclk`` edge at which the register changes. Because the ports do not show when a group is steered, either rule is correct for a group that is inside the block when the register changes, as long as every non-split op of the group follows the same rule. A testbench takes the queue of each such op from ``c*_q_data`` and records it as the location of the op's destination.

Because the choice follows the free counts, the cluster of a non-split op depends on stalls, credits and completions while BALANCE is 1, unlike the base. A source is looked up as in the base, and the order of entries in each queue is still program order.
