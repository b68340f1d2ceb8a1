# Sokolov-VDS

Sokolov-VDS is the vector dispatch steering unit of one core of a server processor. It takes four renamed vector micro-ops a cycle from rename, splits each 256-bit op into two 128-bit halves, steers each narrower op to one of two vector clusters by where its sources live, and queues the entries in one 128-entry dispatch queue per cluster. A pair scoreboard reports finished split ops to the reorder buffer in order. Counters and control sit on a 32-bit AHB-Lite port.

The block is one flat level, `vds`, in ASAP7 at 800 MHz (SS, 0.63 V, 100 C), with 49,209 placed instances and 12 SRAM macros. The RTL is SystemVerilog, and the flow is our own Yosys and OpenROAD Tcl, one script a stage, driven by make.

![Routed layout, run route4](runs/route4.png)

A full sign-off run (`signoff run signoff/vds.toml`) on the final database of run route4 gives **SIGNOFF PASS**, with 29 checks passed, none failed and 5 not applicable, and the project's own checks pass on that database. `make signoff` from a clean clone of commit 54d5f13 rebuilt every stage, gave the same figures and also ended in SIGNOFF PASS (28 passed, the lock comparison not applicable outside this checkout). The base revision is closed. The two functional ECOs, and the slack reserve that they need, are open.

## Targets and results

Figures come from run route4, the pass on the final outline, unless the row says otherwise: the flow of commit 9ab780e to routing, then the repair and final stages of the commit that records it (runs/route4.rst). Sign-off figures are from `signoff run signoff/vds.toml` on that final database and are recorded in `runs/signoff.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, one op in four split | 4.0 ops a cycle | 4.00 | bench `test=workload` |
| All-split burst, then steady | 8, then 4 writes a cycle | 8.00, then 4.00 | bench `test=burst` |
| Rename transfer to queue write | at most 6 cycles | written at edge t+6, checked at the ports as entries out by t+8 | every bench run's latency check passes |
| Last completion to ROB report | at most 6 cycles | checked as at most 6 | every bench run's latency check passes |
| Setup, `func` at SS with 5% OCV and 40 ps uncertainty | 0 ps | +18.0 ps, TNS 0 (sign-off) | route4 |
| Setup, `func` at TT and FF | 0 ps | +254.4 ps at TT, +360.4 ps at FF | route4 |
| Hold, `func` and `shift`, every corner, 8 ps uncertainty | 0 ps | +4.5 ps at FF, +9.8 ps at TT, +18.8 ps at SS, TNS 0 (sign-off) | route4 |
| Setup, `shift` at SS | 0 ps | +708.7 ps | route4 |
| Port budgets, uncertainty, derates, exceptions | as specified | pass | route4 sign-off; `signoff --early` in CI |
| Clock insertion delay, every sink, macros included | at most 350 ps | `clk` 271.3 ps at SS, 206.6 at TT, 171.0 at FF; `hclk` 82.8, 61.3 and 50.0 ps (`make clocks`) | route4 |
| Clock skew, every sink, macros included | at most 80 ps | `clk` 64.6 ps at SS, 53.7 at TT, 48.0 at FF; `hclk` 4.1, 3.8 and 3.8 ps (`make clocks`) | route4 |
| Slew, capacitance, fanout | kit and SDC limits | pass | route4 sign-off |
| DRC | no class beyond a stock block's | 0 judged markers (44 of 216 windows drawn) | route4 sign-off |
| LVS, equivalence, crossings, gate simulation | pass | pass | route4 sign-off |
| Static IR drop per rail, 3 mW a macro | at most 2% | 1.38% (workload activity) | route4 sign-off |
| Power on the workload | reported | 112.4 mW, 89.4 mW of it the macros' planning figure | route4 sign-off |
| SLVT share of cells | at most 28% | 0.1% | route4 final stage |
| Utilisation of the final database | 46% | 45.9% | route4 sign-off |
| Core and die outline | about 1.6:1, long edge north | core 171.774 x 107.19 um, die 179.334 x 114.75 um (20,578.6 um2) | fixed at RTL freeze |
| Size | about 50,000 instances, 12 macros | 46,652 cells, 2,545 taps and end caps, 12 macros | route4 |
| Line and branch coverage | at least 90% | 100% of lines, 99.3% of branches | route4 sign-off, and CI |
| Mutants caught | all | 100% | route4 sign-off, and CI |
| Scan shift through all 16 chains | pass | pass (`make scan-shift`) | route4 |
| No control output unknown after reset | pass | pass (`make four-state`, RTL) | route4 |

Sign-off timed both modes (`func`, `shift`) at SS, TT and FF. Figures that rest on the register-file macros use their typical-only Liberty with a 10% derate, and the macros' power is their planning figure, so those figures are estimates.

## What is closed and what is open

Closed:
- Specification (`doc/interface.rst`, `doc/plan.rst`), the design review table (`doc/design_review.rst`) and the integration note (`doc/integration.rst`).
- RTL freeze at commit 8321e0f, with the outline above (`doc/plan.rst`, "RTL freeze"). A later RTL change needs a reason from a report, a review or a failing test.
- The self-checking testbench and its reference model: twelve runs pass, with mutants and coverage, in CI and in sign-off.
- Constraints for `func` and `shift`.
- The whole flow to GDS: synthesis, floorplan, power grid, placement with scan, clock trees, timing repair, routing, repair on the routed database, fill and GDS, and the hand-off views (`make views`).
- The project's own checks: floorplan and scan, scan shift, four-state reset, clock insertion and skew.

Open:
- The ECO slack reserve: the trial patches (run eco) cost more slack in stages A and S than the base holds, so each ECO stage must recover its own cones (`signoff/pending`, `eco_slack_reserve`).
- Both functional ECOs.
- DRC inside the register-file macros, which have no layout in the kit, and the DRC windows that the deck did not draw.

## Use

The project needs these installed tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS signs the block off), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, rumur (for `make model`) and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench with mutants and coverage, the four-state reset check, the flow through placement, the early sign-off, the floorplan and scan check and the scan shift simulation |
| `make place` | synthesis, floorplan, power grid and placement into `build/vds/` |
| `make final` | the clock trees, routing, repair on the routed database, fill and the GDS |
| `make views` | the hand-off views from the final database: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC |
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
| `eco/` | the two functional changes as RTL patches, so far placed only as trials |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and a record of each run that decided something |
