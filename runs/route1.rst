route1: first pass to GDS and the first full sign-off run
==========================================================

The first pass took run place2's database (the first outline, 167.56 x 104.76 um) through the clock trees, timing repair, global and detailed routing, fill and GDS, with the tree, routing and final scripts as they stood before they landed. It then ran the whole sign-off in both modes at SS, TT and FF. The outline has since grown (run place3), so these figures show the classes of miss, not the final numbers. On 8 threads the tree took 170 s, routing 3,458 s (22 GB peak) and the final stage 30 s.

::

    tree cells              946
    functional repair      1497
    routed         func    setup WNS -23.1 ps, TNS -79.9 ps at SS; hold WNS +0.8 ps at FF
    routing violations      0
    placed cells          46169
    utilisation            47.4 %  (cells, taps and macros, no fill)
    SLVT share              0.0 %

    clk at SS  insertion 278.8 ps, skew 38.0 ps   (project script, every sink, macros included)
    clk at FF  insertion 169.7 ps, skew 27.9 ps
    hclk at SS insertion  94.0 ps, skew  2.7 ps

Sign-off (``signoff run signoff/vds.toml``) passed 24 checks and failed five:

::

    FAIL  structure    fail listed: 1 [[allow]] names that match no finding: unread_input ahb_hwdata[31:2]
    FAIL  electrical   fail slew/func/SS: 6904 pins over; worst u_pair_sb.done1[217]_reg/SE 374.6 ns (at most 0.32)
    FAIL  slack        fail setup/func/SS: -0.023058 ns, u_pair_sb.head_plus1[0]_reg/QN to u_pair_sb.head_plus1[5]_reg/D; 7 of 14492 endpoints miss
    FAIL  drc          fail rule/M6.W.2: 300 of 'Max. vertical width of M6 : 640nm'; stock blocks have none
    ERROR record       runs/signoff.csv has no row for vds
    figures: power_mw=112.36 ir_drop_pct=1.302 clock_latency_ns=0.232 clock_skew_ns=0.041 setup_slack_ns=-0.023 hold_slack_ns=0.0008 utilisation_pct=47.43

Causes, and the fix for each:

- structure: the allow list named a bus slice, which the check does not expand. The bits are now listed one by one, and the check passes on this netlist.
- electrical: ``scan_en`` reaches 6,858 SE pins and four clock gates unbuffered. Both SDCs hold it by case analysis, and the flow's ``repair_design`` leaves a constant net alone. The flow must buffer it for slew and fanout with the case analysis lifted, then set it again for timing repair.
- slack: the pair head's next-value loop (head, the 256-to-1 select of the done bits, the add) misses by 23 ps at SS after routing. It met after the tree, so routing added about 25 ps. Repair with SLVT swaps, which the flow does not use yet, or a precomputed head window in the RTL.
- drc: the via stacks from the M5 straps to the 1.6 um M8 straps leave M6 landing pads about 1.57 um tall, above the M6 limit of 640 nm. The M5-to-M8 connection needs fewer via rows (or narrower M8 straps).
- record: no figures are recorded yet. They will be recorded from the outline that the next pass uses.

The DRC deck ran on 44 of the die's 216 windows, and the fakeregfile macros have no layout, so DRC inside them was not judged. IR drop was read with the workload's activity and 3 mW a macro from the M9 pins.
