# Sokolov-VDS

Sokolov-VDS is the vector dispatch steering unit of one core of a server processor. It takes four renamed vector micro-ops a cycle from rename, splits each 256-bit op into two 128-bit halves, steers each narrower op to one of two vector clusters by where its sources live, and queues the entries in one 128-entry dispatch queue per cluster. A pair scoreboard reports finished split ops to the reorder buffer in order. Counters and control sit on a 32-bit AHB-Lite port.

The block is one flat level, `vds`, in ASAP7 at 800 MHz (SS, 0.63 V, 100 C), with about 46,000 placed instances before the clock tree and 12 SRAM macros. The RTL is SystemVerilog, and the flow is our own Yosys and OpenROAD Tcl, one script a stage, driven by make.

![Placed layout, run place3](runs/place3.png)

The block is **not signed off**. It has been placed but not yet taken through the clock tree, routing or a full sign-off run.

## Targets and results

Figures come from commit 9ffe7b7 unless the row says otherwise. Run place3 is that commit's placement, which CI repeats exactly at 8 threads. Placement figures use ideal clocks and estimated wires. The clock figures come from a trial tree on run place2's database, in the earlier 167.56 x 104.76 um outline.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, one op in four split | 4.0 ops a cycle | 4.00 | bench `test=workload` |
| All-split burst, then steady | 8, then 4 writes a cycle | 8.00, then 4.00 | bench `test=burst` |
| Rename transfer to queue write | at most 6 cycles | written at edge t+6, checked at the ports as entries out by t+8 | every bench run's latency check passes |
| Last completion to ROB report | at most 6 cycles | checked as at most 6 | every bench run's latency check passes |
| Setup, `clk` at SS with 5% OCV and 40 ps uncertainty | 0 ps | +23.7 ps before the tree | place3 |
| Setup, `hclk` at SS | 0 ps | +703 ps before the tree | place3 |
| Hold at FF with 8 ps uncertainty | 0 ps | -11.5 ps before repair; +1.8 ps after the trial tree and repair | place3; trial tree |
| Port budgets, uncertainty, derates, exceptions | as specified | constraints pass | `signoff --early` on place3 (CI) |
| Clock insertion delay, every sink | at most 350 ps | 278.8 ps at SS, 169.7 ps at FF (`clk`) | trial tree |
| Clock skew, every sink | at most 80 ps | 38.0 ps at SS, 27.9 ps at FF (`clk`) | trial tree |
| SLVT share of cells | at most 28% | 0.0% | place3 |
| Utilisation of the final database | 46% | 44.2% placed, sized for 46% after the tree | place3 |
| Core outline | about 1.6:1, long edge north | 170.10 x 106.11 um (1.60) | place3 |
| Static IR drop per rail, 3 mW a macro | at most 2% | 1.40% VDD, 1.15% VSS (OpenROAD estimate, default activity) | place3 |
| Size | about 50,000 instances, 12 macros | 46,217 placed instances before the tree, 12 macros | place3 |

Both modes (`func`, `shift`) and both corners are only timed at sign-off, which has not been run on a routed database yet.

## What is closed and what is open

Closed:
- Specification (`doc/interface.rst`, `doc/plan.rst`) and the design review table (`doc/design_review.rst`).
- The whole RTL at full size, with `LOC_ENTRIES` = 224.
- The self-checking testbench and its reference model: twelve runs pass under `signoff run --only lock,design,bench`. Mutants (30 of 30 and 20 of 20 caught) and coverage pass (`signoff run --only mutants,coverage`).
- Constraints for `func` and `shift`, which pass the early sign-off on the placed database.
- The flow through placement, with scan chains stitched, meeting setup at SS before the tree, and its floorplan, scan shift and four-state reset checks.
- The outline, derived from the trial tree's growth.

Open:
- Clock trees, timing repair, routing, GDS and the hand-off views.
- A full sign-off run in both modes at both corners, and the pending list that follows from it.
- The ECO trial runs that set the slack reserve in the admission and steering stages (design review row 15).
- Both functional ECOs.

## Use

The project needs these installed tools: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, rumur (for `make model`) and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench with mutants and coverage, the four-state reset check, the flow through placement, the early sign-off, the floorplan and scan check and the scan shift simulation |
| `make place` | synthesis, floorplan, power grid and placement into `build/vds/` |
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
