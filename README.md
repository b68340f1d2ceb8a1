# Sokolov-VDS

Sokolov-VDS is the vector dispatch steering unit of one core of a server processor. It takes four renamed vector micro-ops a cycle from rename, splits each 256-bit op into two 128-bit halves, steers each narrower op to one of two vector clusters by where its sources live, and queues the entries in one 128-entry dispatch queue per cluster. A pair scoreboard reports finished split ops to the reorder buffer in order. Counters and control sit on a 32-bit AHB-Lite port.

The block is one flat level, `vds`, in ASAP7 at 800 MHz (SS, 0.63 V, 100 C), with about 46,000 placed instances before the clock tree and 12 SRAM macros. The RTL is SystemVerilog, and the flow is our own Yosys and OpenROAD Tcl, one script a stage, driven by make.

![Placed layout, run place3](runs/place3.png)

The block is **not signed off**. A first pass on the first outline has been routed to GDS and through a full sign-off run (run route1), which passed 24 checks and failed five. The misses stand in `signoff/pending`. The outline has since grown, and the next full pass runs on it.

## Targets and results

Figures come from commit 9ffe7b7 unless the row says otherwise. Run place3 is that commit's placement, which CI repeats exactly at 8 threads. Placement figures use ideal clocks and estimated wires. Routed and sign-off figures come from runs route1 and route2 on the first outline (167.56 x 104.76 um), so they show what the next pass must fix, not the final numbers.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, one op in four split | 4.0 ops a cycle | 4.00 | bench `test=workload` |
| All-split burst, then steady | 8, then 4 writes a cycle | 8.00, then 4.00 | bench `test=burst` |
| Rename transfer to queue write | at most 6 cycles | written at edge t+6, checked at the ports as entries out by t+8 | every bench run's latency check passes |
| Last completion to ROB report | at most 6 cycles | checked as at most 6 | every bench run's latency check passes |
| Setup, `clk` at SS with 5% OCV and 40 ps uncertainty | 0 ps | +23.7 ps placed; -23.1 ps routed (sign-off); +22.7 ps routed with the setup margin | place3; route1; route2 |
| Setup, `hclk` at SS | 0 ps | +703 ps placed | place3 |
| Hold at FF with 8 ps uncertainty | 0 ps | +0.8 ps (sign-off); -1.9 ps on one endpoint | route1; route2 |
| Port budgets, uncertainty, derates, exceptions | as specified | constraints pass | `signoff --early` on place3 (CI) |
| Clock insertion delay, every sink | at most 350 ps | 274.6 ps at SS, 172.7 ps at FF (`clk`, project script) | route1 |
| Clock skew, every sink | at most 80 ps | 45.6 ps at SS, 37.1 ps at FF (`clk`, project script) | route1 |
| Slew, capacitance, fanout | kit and SDC limits | 6,904 SE pins over the slew limit (`scan_en` unbuffered) | route1; the flow buffers `scan_en` since route2, not yet checked by sign-off |
| DRC | no class beyond a stock block's | 300 markers of M6.W.2 (power via pads) | route1 |
| LVS, equivalence, crossings, gate simulation | pass | pass | route1 |
| SLVT share of cells | at most 28% | 0.0% placed; 0.1% routed | place3; route2 |
| Utilisation of the final database | 46% | 44.2% placed, sized for 46% after the tree; 47.4% on the first outline | place3; route1 |
| Core outline | about 1.6:1, long edge north | 170.10 x 106.11 um (1.60) | place3 |
| Static IR drop per rail, 3 mW a macro | at most 2% | 1.30% (sign-off, workload activity) | route1 |
| Size | about 50,000 instances, 12 macros | 46,217 placed instances before the tree, 12 macros | place3 |

Sign-off timed both modes (`func`, `shift`) at SS, TT and FF on route1. Figures that rest on the register-file macros use their typical-only Liberty with a 10% derate, so they are estimates.

## What is closed and what is open

Closed:
- Specification (`doc/interface.rst`, `doc/plan.rst`) and the design review table (`doc/design_review.rst`).
- The whole RTL at full size, with `LOC_ENTRIES` = 224.
- The self-checking testbench and its reference model: twelve runs pass under `signoff run --only lock,design,bench`. Mutants (30 of 30 and 20 of 20 caught) and coverage pass (`signoff run --only mutants,coverage`).
- Constraints for `func` and `shift`, which pass the early sign-off on the placed database.
- The flow through placement, with scan chains stitched, meeting setup at SS before the tree, and its floorplan, scan shift and four-state reset checks.
- The outline, derived from the trial tree's growth.
- Clock trees, timing repair, routing and GDS, run once to the end on the first outline.

Open:
- A full pass on the current outline with the fixes of route2 and the M6 via pads, recorded with `--record`.
- The items in `signoff/pending` and the hand-off views (abstract, Liberty, SPEF).
- RTL freeze.
- The ECO trial runs that set the slack reserve in the admission and steering stages (design review row 15).
- Both functional ECOs.

## Use

The project needs these installed tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS signs the block off), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, rumur (for `make model`) and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench with mutants and coverage, the four-state reset check, the flow through placement, the early sign-off, the floorplan and scan check and the scan shift simulation |
| `make place` | synthesis, floorplan, power grid and placement into `build/vds/` |
| `make final` | the clock trees, routing, fill and the GDS |
| `make signoff` | every stage to GDS, the project's own checks and the whole sign-off run (hours, outside CI) |
| `make bench` | the testbench runs under sign-off |
| `make model` | the two Murphi protocol models (outside CI) |

Stages rerun when the content of their inputs or settings changes. The thread count is fixed in `flow/settings.mk`, because placement repeats exactly only at the same count. `build/` may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `macros/` | behavioural models of the two register-file macros, with the LEF's pins |
| `tb/`, `model/` | the testbench, the reference model and the Murphi models |
| `tests/cases/` | directed test inputs |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and their settings |
| `scripts/`, `mk/` | the project's own checks and their make rules |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and a record of each run that decided something |
