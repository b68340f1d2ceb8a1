# Sokolov-VDS

Sokolov-VDS is the vector dispatch steering unit of one core of a server processor. It takes four renamed vector micro-ops a cycle from rename, splits each 256-bit op into two 128-bit halves, steers each narrower op to one of two vector clusters by where its sources live, and queues the entries in one 128-entry dispatch queue per cluster. A pair scoreboard reports finished split ops to the reorder buffer in order. Counters and control sit on a 32-bit AHB-Lite port.

The block is one flat level, `vds`, in ASAP7 at 800 MHz (SS, 0.63 V, 100 C), with about 49,500 placed instances and 12 SRAM macros. The RTL is SystemVerilog, and the flow is our own Yosys and OpenROAD Tcl, one script a stage, driven by make.

![Routed layout, run route6](runs/route6.png)

The block is delivered in three revisions with the same ports and pins: the base `vds`, and two late changes made as ECOs on its routed database, `vds_eco_a` (a non-split op leaves a queue's last two entries to a split op behind it) and `vds_eco_b` (CONTROL bit 2 steers non-split ops to the queue with more free entries). Each ECO starts from the frozen base alone, so either can be taken without the other, and no revision holds both (`doc/interface.rst`, "Revisions").

A fourth deliverable, the 900 MHz grade `vds_900`, is the base closed with `clk` at 1.111 ns: the same RTL, ports, pins, macros and outline, built by the same flow from synthesis with the grade's constraints (`doc/plan.rst`, "900 MHz grade"; `doc/integration.rst`). It meets every timing, layout and clock target, and is not signed off, because the locked testbench fails at its clock (below).

The RTL and constraints of this commit differ from release 1.0 in two ways. `ren_ready`, `c*_q_valid` and `rob_valid` are now cleared one cycle ahead of the internal core reset, so they are low from the fourth rising edge at which `rst_n` is sampled low (`doc/interface.rst`, "Core reset"). The shift-mode SDC holds `scan_en` at 1 at the scan flops only, so the registers behind the four clock gates are clocked in `shift` and their shift setup and hold are checked at every corner. The base, both revisions and the grade have been laid out again on this RTL and these constraints (runs route6, eco_a3, eco_b4 and grade2), and the scan shift simulation runs on each level's final netlist. The figures below come from these runs, each made with the flow of the commit that its record names, except where a row names release 1.0.

| Revision | Sign-off (current RTL) | `--release` | Record |
|---|---|---|---|
| `vds` | **SIGNOFF PASS**, 28 checks passed, none failed (`signoff run signoff/vds.toml --record`, run route6) | **SIGNOFF PASS**, 29 passed with the record compared | `runs/route6.rst` |
| `vds_eco_a` | **SIGNOFF PASS**, 29 passed (`--record`, run eco_a3) | **SIGNOFF PASS**, 30 passed with the record compared | `runs/eco_a3.rst` |
| `vds_eco_b` | **SIGNOFF PASS**, 29 passed (`--record`, run eco_b4) | **SIGNOFF PASS**, 30 passed with the record compared | `runs/eco_b4.rst` |
| `vds_900` | **SIGNOFF OPEN**, 21 passed, 7 open on the locked bench (`--record`, run grade2) | SIGNOFF FAIL on the same 7 (release 1.0's RTL, run clean1's flow) | `runs/grade2.rst`, `runs/grade1.rst`, `runs/grade0.rst`, `runs/clean1.rst` |

These runs were made in the working build folder, stage by stage. `make signoff` from a clean checkout has not yet run on this RTL, so the current design is not signed off in the sense of the requirements, and release 1.1 is not declared.

Release 1.0 is commit 02e3f93 (tagged `v1.0`), on the RTL before the core reset mend and with the earlier shift-mode SDC. Its three revisions (runs route5, eco_a2 and eco_b3) gave SIGNOFF PASS with `--record` and with `--release`, and `make signoff` from a clean checkout rebuilt them exactly and gave SIGNOFF PASS at every level with the project's own checks passing (runs clean1 and freeze, `runs/clean1.rst`, `runs/freeze.rst`).

## Targets and results of the base

Figures come from run route6 (`runs/route6.rst`): `make final` from synthesis on the current RTL and constraints, with the repair stage's reserve for the late changes and the routing fix stage. Sign-off figures are from `signoff run signoff/vds.toml --record` on that final database, recorded in `runs/signoff.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, one op in four split | 4.0 ops a cycle | 4.00 | bench `test=workload` |
| All-split burst, then steady | 8, then 4 writes a cycle | 8.00, then 4.00 | bench `test=burst` |
| Rename transfer to queue write | at most 6 cycles | written at edge t+6, checked at the ports as entries out by t+8 | every bench run's latency check passes |
| Last completion to ROB report | at most 6 cycles | checked as at most 6 | every bench run's latency check passes |
| Setup, `func` at SS with 5% OCV and 40 ps uncertainty | 0 ps | +23.6 ps, TNS 0 (sign-off) | route6 |
| Setup, `func` at TT and FF | 0 ps | +269.0 ps at TT, +359.9 ps at FF | route6 |
| Hold, `func` and `shift`, every corner, 8 ps uncertainty, every scan flop clocked | 0 ps | +1.6 ps at FF, +5.6 ps at TT, +15.2 ps at SS, TNS 0 (sign-off) | route6 |
| Setup, `shift` at SS, TT and FF | 0 ps | +604.5, +822.2 and +936.5 ps | route6 |
| Port budgets, uncertainty, derates, exceptions | as specified | pass | route6 sign-off; `signoff --early` in CI |
| Clock insertion delay, every sink, macros included | at most 350 ps | `clk` 274.8 ps at SS, 208.9 at TT, 173.0 at FF; `hclk` 84.9, 62.9 and 51.3 ps (`make clocks`) | route6 |
| Clock skew, every sink, macros included | at most 80 ps | `clk` 44.4 ps at SS, 38.1 at TT, 35.7 at FF; `hclk` 3.4 ps at each (`make clocks`) | route6 |
| Slew, capacitance, fanout | kit and SDC limits | pass | route6 sign-off |
| DRC | no class beyond a stock block's | 0 judged markers (44 of 216 windows drawn), 0 router violations | route6 sign-off |
| LVS, equivalence, crossings, gate simulation | pass | pass | route6 sign-off |
| Static IR drop per rail, 3 mW a macro | at most 2% | 1.38% (workload activity) | route6 sign-off |
| Power on the workload, TT | reported | 112.6 mW: macros 89.4 (their own typical Liberty power and the 3 mW a macro, 36.0 mW, that sign-off adds), sequential 9.5, combinational 7.5, clock 6.3; by kind, internal 66.1, switching 8.9, leakage 1.6, with the 36.0 mW added | route6 sign-off |
| SLVT share of cells | at most 28% | 3.5% | route6 final stage |
| Utilisation of the final database | 46% | 46.0% | route6 sign-off |
| Core and die outline | about 1.6:1, long edge north | core 171.774 x 107.19 um, die 179.334 x 114.75 um (20,578.6 um2, the locked goal) | fixed at RTL freeze |
| Size | about 50,000 instances, 12 macros | 46,992 cells, 2,545 taps and end caps, 12 macros (49,549 instances) | route6 |
| Line and branch coverage | at least 90% | 100% of lines, 99.3% of branches | route6 sign-off, and CI |
| Mutants caught | all | 100% (30 of 30, and 20 of 20 in control logic) | route6 sign-off, and CI |
| Scan shift through all 16 chains | pass | pass on the final netlist (`make final-checks`) and on the placed netlist in CI (`make scan-shift`) | route6 |
| No control output unknown after reset | pass | pass on the RTL, the synthesized netlist and the final netlist (`make four-state`, `four-state-netlist`, `four-state-final`) | route6 |

Sign-off timed both modes (`func`, `shift`) at SS, TT and FF. Figures that rest on the register-file macros use their typical-only Liberty with a 10% derate, and the macros' power adds a planning figure, so those figures are estimates.

## Targets and results of the revisions

Each revision is signed off with the same locked limits as the base (`signoff/vds_eco_a.toml`, `signoff/vds_eco_b.toml`), and its ports, pins, pin order, outline and clock tree are held to the frozen base.

| Figure | `vds_eco_a` (run eco_a3) | `vds_eco_b` (run eco_b4) |
|---|---|---|
| Cells added, moved, removed (limit 1.5% of 49,549) | 91, 0, 8 (0.20%) | 301, 0, 24 (0.66%) |
| Cells resized | 0 | 6 |
| Setup WNS `func`, SS / TT / FF, TNS 0 | +25.4 / +270.4 / +360.5 ps | +10.2 / +270.8 / +360.7 ps |
| Setup WNS `shift`, SS / TT / FF | +604.5 / +822.2 / +936.5 ps | +603.4 / +821.5 / +936.0 ps |
| Hold WNS, both modes, FF / TT / SS | +4.7 / +9.8 / +20.1 ps | +5.1 / +11.6 / +21.7 ps |
| Clock insertion / skew, SS / TT / FF (`make clocks`, limits 350 / 80 ps) | `clk` 275.1 / 44.4, 209.2 / 38.1, 173.3 / 36.8 ps; `hclk` 84.9 / 3.4, 62.9 / 3.4, 51.3 / 3.4 ps | `clk` 276.1 / 45.7, 210.0 / 39.2, 174.0 / 36.7 ps; `hclk` 85.4 / 3.5, 63.4 / 3.3, 51.7 / 3.4 ps |
| Static IR drop (limit 2%) | 1.38% | 1.38% |
| Power on the workload, TT | 112.7 mW (leakage 1.6) | 112.7 mW (leakage 1.6) |
| DRC | 0 judged markers | 0 judged markers |
| Utilisation (46%) | 46.1% | 46.2% |
| SLVT share (limit 28%) | 3.4% | 3.5% |
| Equivalence, own checks | pass: resynthesized netlist and RTL; four-state, floorplan and scan, scan shift | pass: the same |
| Setup at SS before the ECO's repair, A / S | +174.0 / +271.1 ps | -123.2 / -134.0 ps |

Figures are from `signoff run signoff/vds_eco_X.toml --record` on each run, recorded in `runs/signoff.csv`, except clock insertion and skew (`make clocks`), the SLVT share (final stage) and the slack before repair (`make worst-paths` on the route stage's database). The revisions have the typical-only bank model of the base, so their bank figures are estimates as well. ECO (b) costs more than the reserve in A and S, so it routes with negative slack, and its own repair stage closes it in two rounds.

## Targets and results of the 900 MHz grade

Figures come from run grade2 (`runs/grade2.rst`), on the current RTL and shift constraints: `make grade` from synthesis in `build/vds_900`, and `signoff run signoff/vds_900.toml --record` on its final database, recorded in `runs/signoff.csv`. The verdict is **SIGNOFF OPEN**: 21 checks pass, and bench, coverage, mutants, gatesim, power, ir and the throughput goal are open in `signoff/pending`. The locked testbench expects exactly 4 wait states for a lone counter read, which the design gives while `clk` runs at exactly twice `hclk`. With `clk` at 1.111 ns some reads end after 3 (`doc/interface.rst`, "Counter reads"), so every run of the bench fails at its first such read, and every check that needs a passing run fails with it. The bench is locked, so the fault is listed and not mended. The figures marked "probe" come from a sign-off run on run grade1's database, on release 1.0's RTL, in a copy of the project whose bench accepts 3 wait states at this clock, with nothing else changed; they are not sign-off results. Run at every `clk` period from 1.111 to 1.250 ns in 1 ps steps (`make bench-periods`, run bench_periods, `runs/bench_periods.rst`), the locked bench passes all twelve runs only at 1.239, 1.240 and 1.245 to 1.250 ns, and each failing run stops at this same check, so with this bench the grade can be no faster than the base, while its timing, clock and layout targets hold at 1.111 ns.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, `func` at SS with 5% OCV and 40 ps uncertainty | 0 ps | +15.7 ps, TNS 0 (sign-off) | grade2 |
| Setup, `func` at TT and FF | 0 ps | +221.6 ps at TT, +303.0 ps at FF | grade2 |
| Setup, `shift` at SS, TT and FF, every scan flop clocked | 0 ps | +476.3, +677.2 and +788.2 ps | grade2 |
| Hold, `func` and `shift`, every corner | 0 ps | +4.7 ps at FF, +9.5 ps at TT, +19.2 ps at SS, TNS 0 | grade2 |
| Port budgets (44.8%, 40% and 50% of the period, AHB 1,000 ps), uncertainty, derates, exceptions | as specified | pass | grade2 sign-off; `signoff --early` on the placed database in CI |
| Clock insertion, every sink | at most 350 ps | `clk` 273.3 ps at SS, 207.9 at TT, 171.9 at FF; `hclk` 83.8, 62.0 and 50.5 ps (`make clocks`) | grade2 |
| Clock skew, every sink | at most 80 ps | `clk` 40.6 ps at SS, 35.2 at TT, 33.3 at FF; `hclk` 3.9, 3.7 and 3.7 ps (`make clocks`) | grade2 |
| Slew, capacitance, fanout | kit and SDC limits | pass | grade2 sign-off |
| DRC | no class beyond a stock block's | 0 judged markers (44 of 216 windows drawn) | grade2 sign-off |
| LVS, equivalence, crossings | pass | pass | grade2 sign-off |
| SLVT share of cells | at most 28% | 0.7% | grade2 final stage |
| Utilisation of the final database | 46% | 46.1% | grade2 sign-off |
| Outline, pins, pin order | the base's | the base's die and core; pin table equal to the base's (`make views-all`) | grade2 |
| Throughput, one op in four split | 4.0 ops a cycle | open (locked bench); probe: 4.00 | grade1 |
| Static IR drop per rail, 3 mW a macro | at most 2% | open (locked bench); probe: 1.48% | grade1 |
| Power on the workload, TT | reported | open (locked bench); probe: 121.8 mW, leakage 1.6 mW (base at 1.25 ns, run route6: 112.6 and 1.6) | grade1 |
| Testbench, coverage, mutants, gate simulation at 1.111 ns | pass | open (locked bench); probe: all 12 runs pass | grade1 |
| Scan shift through all 16 chains, four-state reset on the final netlist | pass | pass (`make grade-checks`) | grade2 |

The grade closed at the first attempt, without an RTL change or useful skew. Timed at 1.111 ns, the base's own final database misses by 120.0 ps in the scoreboard's head select (187 endpoints, TNS -14.4 ns, run grade0, `runs/grade0.rst`). Built from synthesis with the grade's constraints, the head select ends at +33.8 ps, and the worst path at +21.8 ps (grade1). Run grade2 built it again on the current RTL and shift constraints with the same flow, and it closed at the first attempt as well, with its worst path at +15.7 ps in the scoreboard's stray count and 0 router violations after repair.

## What is closed and what is open

Closed:
- Specification (`doc/interface.rst`, `doc/plan.rst`), the design review table (`doc/design_review.rst`) and the integration note (`doc/integration.rst`), with both revisions.
- RTL freeze at commit 8321e0f, with the outline above (`doc/plan.rst`, "RTL freeze"), the core reset mend after it, and netlist freeze on the final database of run route6 (`doc/plan.rst`, "Netlist freeze").
- The reserve for the late changes: the base holds A at +409.8 ps and S at +271.2 ps at SS, which covers ECO (a)'s cost of 235.8 ps (`runs/route6.rst`, `runs/eco_a3.rst`).
- The self-checking testbench and its reference model: twelve runs pass, with mutants and coverage, in CI and in sign-off, and on each revision with its bench patch.
- Constraints for `func` and `shift`, with every scan flop clocked in `shift`.
- The whole flow to GDS with the routing fix stage, the ECO stages of both revisions (`make eco-a`, `make eco-b`), and the hand-off views (`make views`, `make views-all`).
- The base on the current RTL (run route6): **SIGNOFF PASS** with `--record` and with `--release`, and the project's own checks on its final database and netlist.
- ECO (a) on that base (run eco_a3): **SIGNOFF PASS** with `--record` and with `--release`, 0.20% of the base's instances disturbed, and the project's own checks.
- ECO (b) on that base (run eco_b4): **SIGNOFF PASS** with `--record` and with `--release`, 0.66% of the base's instances disturbed, and the project's own checks.
- The 900 MHz grade's timing in both modes at every corner, its clocks, layout, DRC, LVS, equivalence and crossings, and the project's own checks on its final database (runs grade1 and grade2, `make grade-checks`).
- The hand-off views of all four levels from the final databases of runs route6, eco_a3, eco_b4 and grade2, with pin tables equal to each other (`make views-all`, 1,259 s).
- Release 1.0 (commit 02e3f93, tag `v1.0`): `make signoff` of all four levels from a clean checkout of commit 1008b51 rebuilt the base and both revisions exactly and gave **SIGNOFF PASS** for each, and SIGNOFF OPEN for the grade on the locked bench's rows alone (run clean1, `runs/clean1.rst`).

Open:
- `make signoff` from a clean checkout has not finished on the current RTL. A run in a clean clone of commit 666a82d had rebuilt synthesis, placement and the clock trees, with stage summaries equal to run route6's, and was routing the base when this file was written. Until such a run gives SIGNOFF PASS at every level, the current RTL is not signed off and release 1.1 is not declared.
- Sign-off of the 900 MHz grade: **SIGNOFF OPEN**. The locked testbench's check of exactly 4 wait states for a lone counter read fails every run at 1.111 ns, which also stops coverage, mutants, gate simulation, power, IR drop and the throughput figure (`signoff/pending`, rows `vds_900:*`). A copy of the bench that accepts 3 wait states at this clock passed all twelve runs and gave 4.0 ops a cycle, 121.8 mW and 1.48% of drop, but that is a probe, not sign-off. The locked bench itself passes all twelve runs only at 1.239, 1.240 and 1.245 to 1.250 ns of the periods from 1.111 to 1.250 ns (run bench_periods). Run grade2's sign-off used the bench before commit 187073b, which adds traffic in test mode to `test=core_reset`, and it has not been run again since.
- The freeze condition for ECO (b): on run route6's database it routes at -123.2 ps in A and -134.0 ps in S before its own repair, which the reserve does not cover (`signoff/pending`, `eco_slack_reserve`). The revision is signed off after that repair.
- DRC inside the register-file macros, which have no layout in the kit, and the DRC windows that the deck did not draw.
- Mutants of another draw (`--seed 2`, run with `--only design,bench,mutants,coverage`). On the current RTL and bench 30 of 30 are caught, and 16 of 20 in control logic with one more proved equivalent, above the bar. A check added to `test=core_reset` (commit 187073b) now catches the mutant that holds `rst` high in test mode at the counter-clear synchronizer. Four survive, and none has a test, because in port traces of all twelve runs none changed a port outside a slot whose valid bit is low: one changes only `rob_word[127:64]` while `rob_valid[1]` is low, one keeps queue 1's data registers enabled and changes only `c1_q_data` slots whose valid bit is low, one holds `s_split` while stage S is empty, and one forces the counters' clock-gate enable high, which adds only zero. The traces are simulations of the existing runs, not proofs. The interface note does not say what `rob_word` carries in a slot whose valid bit is low, so the bench checks nothing there.
- ECO (a)'s revision was made with the ECO patch script before commit 666a82d, which changes only how a new scan flop takes its enable. ECO (a) adds no flop, and it has not been made again with that script.
- The fix stage's search for cells near a marker repeats that of `flow/reroute.tcl`, which was left as it was because it is an input of the repair stage.

## Use

The project needs these installed tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS signs the block off), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, z3 and Python 3 with NumPy (for the ECO stages), rumur (for `make model`) and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench with mutants and coverage, the four-state reset check on RTL and on the synthesized netlist, the flow through placement, the early sign-off of the base and of the 900 MHz grade on their placed databases, the floorplan and scan check and the scan shift simulation. `.ci/run` runs it three checks at a time; from a clean clone with an empty HOME it passed in 1,020 s (17.0 minutes) at commit 666a82d, while a sign-off run shared the machine, and in 662 s at commit b7976fc on an otherwise idle machine. The grade's early sign-off runs on its placed database, because the shift SDC names the scan flops |
| `make place` | synthesis, floorplan, power grid and placement into `build/vds/` |
| `make final` | the clock trees, routing, repair on the routed database with the reserve for the late changes, the routing fix (`make fix`: the nets at each router violation routed again, or every signal net above 200 violations, up to three rounds, failing if any remain), fill and the GDS |
| `make final-checks` | the floorplan and scan check and the scan shift through all chains on the final database and netlist (part of `make signoff-base`) |
| `make views` | the hand-off views of a revision (`BUILD=build/vds_eco_a`, `_b` or `build/vds_900`): GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, pin table |
| `make views-all` | the views of all four, with their pin tables compared |
| `make eco-a`, `make eco-b` | each late change from the base's final database into `build/vds_eco_a` or `build/vds_eco_b` |
| `make grade`, `make grade-checks` | the 900 MHz grade into `build/vds_900/`: the base's RTL and flow with `flow/settings_900.mk` and the grade's constraints; then the own checks on its final database |
| `make grade-evidence` | the base's final database and parasitics timed with the grade's constraints, into `build/vds_900/evidence/` |
| `make bench-periods` | the testbench's twelve runs at every `clk` period from 1.111 to 1.250 ns in 1 ps steps, with a table of the runs passed at each (a measurement, not sign-off; about 3 minutes on six cores) |
| `make signoff` | every stage to GDS of all four levels, the project's own checks and the whole sign-off run of each, in the order `vds`, `vds_eco_a`, `vds_eco_b`, `vds_900` (24,398 s, 6.8 hours, of finished stages and checks on eight threads in run clean1; outside CI) |
| `make signoff-base`, `make signoff-eco-a`, `make signoff-eco-b`, `make signoff-grade` | one level of `make signoff`, with the stages it needs |
| `make bench` | the testbench runs under sign-off |
| `make worst-paths`, `make freeze-trial` | the worst paths of a final database, and the threshold and sizing bounds on stages A and S |
| `make model` | the two Murphi protocol models (outside CI) |

Stages rerun when the content of their inputs or settings changes. A `make signoff` that stops, at a job's time limit or on a lost machine, resumes when it is started again in the same checkout and build folder: every stage whose inputs are unchanged and whose run ended is kept, and a stage that was stopped before its end runs again. The levels' sign-off runs are not kept and run again, so a run that is left with only the last level to do can be finished with that level's target alone (`make signoff-eco-b` or `make signoff-grade`). A level's routing and repair stages each peak at about 22 GB on eight threads, so two levels must not be built at the same time on a 47 GB machine. The thread count is fixed in `flow/settings.mk`, because placement repeats exactly only at the same count. `build/` may be a link to a cache folder.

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
| `eco/` | the two late changes: RTL, bench and model patches, and the RTL signals that each change redefines |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and a record of each run that decided something |
