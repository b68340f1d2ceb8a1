Design review
=============

The plan was read against the requirements by reviewers who had no part in it, working concrete cases through it by hand. A second reading of the revised plan added rows 14 to 17, and a reading of the two late changes, by a reviewer who had no part in them, added rows 18 to 23. Each row gives the failing case, its severity, the fix now in the plan or the interface note, and the test or run that covers it. A bench run is named by its plusargs (``test=NAME``). "Passes" means that it was seen to pass at the commit that changed this table, and "open" that the covering test or run is not made yet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The payload has no source-valid bits, so an op with one real source sends two stale source numbers and the cluster waits on a register written only by younger ops.
     - high
     - Register 0 is never allocated and always ready. Rename sends an unused source as 0, and steering ignores it.
     - ``test=cases``: one-source and no-source ops, every payload source field checked against the model (passes)
   * - 2
     - All-split traffic cannot hold eight writes a cycle, because at most two split ops retire a cycle and the 256 pairs run out after about 110 cycles.
     - high
     - Both bounds are specified: four ops a cycle while at most two split on average, and all-split at eight writes a cycle until the pairs are used.
     - ``test=workload`` (4.00 ops a cycle) and ``test=burst`` (8.00, then 4.00 writes a cycle), both pass
   * - 3
     - A consumer in the same group as its producer reads the producer's destination entry from its previous life and is sent away from it.
     - medium
     - Same-group sources take the older slot's location, chained through the four slots in S.
     - ``test=cases`` (hand-steered groups) against the reference model, passes; setup at SS after routing and repair is +23.6 ps, sign-off slack passes (run route6)
   * - 4
     - After the scoreboard drains, a pair bank's head row is read at the edge at which it is written.
     - low
     - The macro model returns X for that read, and the report register loads only for a pair with both halves done.
     - ``test=drain`` and ``make four-state``, both pass
   * - 5
     - Credits are lost across a core reset when the cluster returns its capacity while the block is still in reset.
     - high
     - The credit counter resets to ``CLUSTER_CREDITS``, a cluster returns a credit only for an entry it has taken, and ``rst_n`` resets the block and the clusters together.
     - ``test=core_reset`` with the credit conservation assertion, passes
   * - 6
     - A counter read pending at a core reset leaves a request toggle set, and the next read completes at once with another counter's value.
     - high
     - Four-phase level handshake. The request rises only with the synchronized acknowledge low and the core out of reset.
     - ``test=core_reset`` (reset during a pending read, read in the first cycle after) and ``test=ahb_reset``, both pass
   * - 7
     - A transfer started in the first cycle after ``hresetn`` rises is dropped by a release synchronizer and ends OKAY.
     - high
     - Both resets are synchronous to their own clocks. ``hresetn`` drives the ``hclk`` domain directly, and every signal that accepts a transfer is reset by the one internal core reset.
     - ``test=ahb_reset`` and ``test=core_reset`` (accesses in the first cycle after release), both pass
   * - 8
     - Flops behind clock gates never see a synchronous reset, so a control bit or a done bit keeps its power-up value.
     - high
     - Every clock gate's enable includes its domain's reset. Valid and done bits sit on ungated clocks.
     - ``make four-state`` and ``test=ahb_reset``, both pass
   * - 9
     - An ECO flop stitched into the nearest chain lands in a chain of the other clock.
     - medium
     - A new flop joins only a chain of its own clock.
     - the floorplan and scan check (one clock per chain) and the scan shift through all 16 chains on the final database of each revision (``make eco-checks-a``, ``make eco-checks-b``); ECO (b)'s ``hclk`` flop joins chain 15, its ``clk`` flops chains 6 and 7
   * - 10
     - Edge pins sit on macro obstructions, so cluster pins on M4 beside a bank column and ROB pins over the pair banks' straps cannot be reached.
     - medium
     - Pins beside a bank column use M6 and ROB pins over the pair banks use M7. The macro straps stop short of the north edge.
     - ``make check-floorplan`` passes (no pin on a layer that a bank blocks); routed with 0 violations after the routing fix, and sign-off's routing and DRC pass (run route6)
   * - 11
     - A root at the south centre reaching sinks 170 um away through five buffer levels and a clock gate comes to 320 to 400 ps against the 350 ps limit.
     - medium
     - A trunk on upper layers to the die centre, few clock gates high in the tree, and a trial tree before RTL freeze.
     - ``make clocks`` on the final database of run route6: 274.8 ps of insertion and 44.4 ps of skew at SS, 208.9 and 38.1 ps at TT, 173.0 and 35.7 ps at FF, passes; sign-off's clocks check passes. The tree is built from the pin, not from a trunk (plan, "Clock plan")
   * - 12
     - Outline, utilisation and size do not follow from the plan's numbers, and ``LOC_ENTRIES`` moves the count by only about 1,100 instances.
     - medium
     - Utilisation is sign-off's ``utilisation_pct`` on the final database. The outline is derived from the placed area and its repair growth, and the first count sets ``LOC_ENTRIES``.
     - sign-off's ``utilisation_pct`` of 46.0% on the final database of run route6 (49,549 instances) and ``make check-floorplan``, pass; the outline is derived in the plan
   * - 13
     - A register number at or above ``LOC_ENTRIES`` reads X from the table and carries it into the free counts.
     - medium
     - Such a source counts in neither cluster and such a destination is never written.
     - ``test=cases`` (numbers 224, 225 and 255 as sources and destinations) and ``make four-state``, both pass
   * - 14
     - A core reset during a counter read clears the acknowledge and the snapshot while the slave still sees the old acknowledge, so the read ends OKAY with 0 or with bits that change as they are sampled.
     - high
     - The snapshot register has no reset and loads only on a newly synchronized request. A read that sees the core in reset before the acknowledge ends with ERROR.
     - ``test=core_reset`` (a core reset swept over a pending read: OKAY with the old value or ERROR), passes
   * - 15
     - The base design may freeze with no slack in A and S, and both ECOs lengthen exactly those stages, so they fail setup once the clock tree, macros and pins are frozen.
     - medium
     - Both ECO patches are synthesized and placed as trials before RTL freeze, and base slack in A and S at least equal to their measured increase is a condition of netlist freeze.
     - run route6: the repair stage holds a reserve in A and S (+409.8 ps and +271.2 ps at SS). Carried into that base, ECO (a) routes at +174.0 ps in A before its repair, so its condition is met (run eco_a3). ECO (b) routes at -123.2 ps in A and -134.0 ps in S (run eco_b4), so its condition stays open in ``signoff/pending`` as ``eco_slack_reserve``
   * - 16
     - A non-split op's 8-bit tag cannot name an entry of a ROB deeper than 256, so two live ops share a tag.
     - high
     - The ROB tag is 9 bits (512 entries) at ``rob_word[16:8]``. A non-split payload carries tag bit 8 in the half bit, which such an op does not use.
     - ``test=cases`` and every run's payload check against the reference model, pass
   * - 17
     - With no minimum reset width, a one-cycle ``rst_n`` lets rename send groups that the late internal reset then erases, and a short ``hresetn`` lets a new read capture the old acknowledge.
     - medium
     - ``rst_n`` is held for at least 8 ``clk`` cycles and ``hresetn`` for at least 4 ``hclk`` cycles. The bench asserts both and tests at the minimum.
     - assertions on the stimulus in every run, and ``test=core_reset`` and ``test=ahb_reset`` at the minimum widths, pass
   * - 18
     - The testbench of the base fails on both revisions, and nothing tests the new rules: under ECO (a) ``test=core_reset`` reads 159 queue 1 writes where the base model expects 160, and under ECO (b) ``test=registers`` reads CONTROL as 5 where it expects 1.
     - high
     - Each revision has a bench and model patch (``eco/a/bench.patch``, ``eco/b/bench.patch``) written from the interface note, with directed cases inside the ``cases`` and ``registers`` runs.
     - sign-off's bench, mutants and coverage on each revision (twelve runs pass, 30 of 30 mutants caught, 100% of lines)
   * - 19
     - The nets that the plan patches (``slot_fits``, ``chosen0`` to ``chosen3``) do not exist in the flat frozen netlist, so the plan gives no place to make the change and no way to size it.
     - medium
     - The ECO stage finds them by function. A marked synthesis keeps the changed RTL signals, the base nets with their old function are proved equal with z3, and the new function goes in front of them. Every endpoint that the edits reach is proved equal to the resynthesized patched netlist.
     - ``cones.rpt`` of each revision (every touched endpoint proved) and sign-off's equivalence on each revision
   * - 20
     - BALANCE cannot be checked from the ports around a change or an AHB reset, because a group waits in steering for as long as A stalls.
     - medium
     - The interface note says that a group inside the block when the register changes may follow either rule, that every op of a group follows one rule, and that a group transferred three or more cycles after the write follows the new value.
     - ECO (b) bench, ``test=registers`` and ``test=cases`` (changes under traffic accepted under either rule, one rule a group checked), pass
   * - 21
     - The free count of the reserve rule is not defined at the ports, yet the bench checks the queue write counters to the exact write.
     - medium
     - The interface note defines the free count from the entries admitted and the entries sent two cycles before.
     - ECO (a) bench, ``test=cases`` (both queues at exactly 2 and 3 free, with and without a split op behind), pass
   * - 22
     - The freeze condition was judged against the block's worst slack, a scoreboard path, not against the slack of stages A and S.
     - low
     - The slack of each stage is measured on the frozen database (``make worst-paths``), and each patch's cost is measured by its own ECO stage.
     - runs freeze, eco_a and eco_b; the condition is listed in ``signoff/pending`` while unmet
   * - 23
     - The BALANCE select sits inside the steering chain, so with BALANCE at 0 each slot's choice gains a select, four in series from slot 0 to slot 3.
     - low
     - The select follows the chain in ``eco/b/rtl.patch``. In the ECO the select goes in front of each choice's base net, and the chain's own loads keep the old function.
     - run eco_b (stage S slack before and after) and sign-off's equivalence on the revision
