# Sokolov-VDS

Sokolov-VDS is the vector dispatch steering unit of one core of a server processor. It takes four renamed vector micro-ops a cycle from rename, splits each 256-bit op into two 128-bit halves, steers each narrower op to one of two vector clusters by where its sources live, and queues the entries in one 128-entry dispatch queue per cluster. A pair scoreboard reports finished split ops to the reorder buffer in order. Counters and control sit on a 32-bit AHB-Lite port.

The block is one flat level, `vds`, in ASAP7 at 800 MHz (SS, 0.63 V, 100 C), with about 46,000 placed instances and 12 SRAM macros. The RTL is SystemVerilog, and the flow is our own Yosys and OpenROAD Tcl, one script a stage, driven by make.

![Placed layout, run place2](runs/place2.png)

The block is **not signed off**. It has been placed but not yet taken through the clock tree, routing or a full sign-off run.

## Targets and results

Figures come from commit 6596711 (the flow and RTL of run place2) unless the row says otherwise. Placement figures use ideal clocks and estimated wires.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, one op in four split | 4.0 ops a cycle | 4.00 | bench `test=workload` |
| All-split burst, then steady | 8, then 4 writes a cycle | 8.00, then 4.00 | bench `test=burst` |
| Rename transfer to queue write | at most 6 cycles | written at edge t+6, checked at the ports as entries out by t+8 | every bench run's latency check passes |
| Last completion to ROB report | at most 6 cycles | checked as at most 6 | every bench run's latency check passes |
| Setup, `clk` at SS with 5% OCV and 40 ps uncertainty | 0 ps | +8.5 ps before the tree | place2 |
| Setup, `hclk` at SS | 0 ps | +672 ps before the tree | place2 |
| Hold at FF with 8 ps uncertainty | 0 ps | -11.6 ps, not yet repaired | place2 |
| Port budgets, uncertainty, derates, exceptions | as specified | constraints pass | `signoff --early` on place2 |
| Clock insertion delay | at most 350 ps | not measured | |
| Clock skew | at most 80 ps | not measured | |
| SLVT share of cells | at most 28% | 0.0% | place2 |
| Utilisation | 46% | 45.4% | place2 |
| Core outline | about 1.6:1, long edge north | 167.56 x 104.76 um (1.60) | place2 |
| Static IR drop per rail, 3 mW a macro | at most 2% | 1.51% VDD, 1.03% VSS (OpenROAD estimate, default activity) | place2 |
| Size | about 50,000 instances, 12 macros | 46,154 placed instances, 12 macros | place2 |

Both modes (`func`, `shift`) and both corners are only timed at sign-off, which has not been run on a routed database yet.

## What is closed and what is open

Closed:
- Specification (`doc/interface.rst`, `doc/plan.rst`) and the design review table (`doc/design_review.rst`).
- The whole RTL at full size, with `LOC_ENTRIES` = 224.
- The self-checking testbench and its reference model: twelve runs pass under `signoff run --only lock,design,bench`. Mutants and coverage pass (`signoff run --only mutants,coverage`), with three survivors that are being answered by better tests.
- Constraints for `func` and `shift`, which pass the early sign-off on the placed database.
- The flow through placement, with scan chains stitched, meeting setup at SS before the tree.

Open:
- Clock trees, timing repair, routing, GDS and the hand-off views.
- A full sign-off run in both modes at both corners, and the pending list that follows from it.
- The ECO trial runs that set the slack reserve in the admission and steering stages (design review row 15).
- Both functional ECOs.

## Use

The project needs these installed tools: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, rumur (for `make model`) and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench with mutants and coverage, the flow through placement, the early sign-off and the floorplan check |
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
