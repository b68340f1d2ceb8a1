# Sokolov-VDS

Sokolov-VDS is the vector dispatch steering unit of one core of a server processor. It takes four renamed vector micro-ops a cycle from rename, splits each 256-bit op into two 128-bit halves, steers each narrower op to one of two vector clusters by where its sources live, and queues the entries in one 128-entry dispatch queue per cluster. A pair scoreboard reports finished split ops to the reorder buffer in order. Counters and control sit on a 32-bit AHB-Lite port.

The block is one flat level, `vds`, in ASAP7 at 800 MHz (SS, 0.63 V, 100 C), with about 49,500 placed instances and 12 SRAM macros. The RTL is SystemVerilog, and the flow is our own Yosys and OpenROAD Tcl, one script a stage, driven by make.

![Routed layout, run route5](runs/route5.png)

The block is delivered in three revisions with the same ports and pins: the base `vds`, and two late changes made as ECOs on its routed database, `vds_eco_a` (a non-split op leaves a queue's last two entries to a split op behind it) and `vds_eco_b` (CONTROL bit 2 steers non-split ops to the queue with more free entries). Each ECO starts from the frozen base alone, so either can be taken without the other, and no revision holds both (`doc/interface.rst`, "Revisions").

A fourth deliverable, the 900 MHz grade `vds_900`, is the base closed with `clk` at 1.111 ns: the same RTL, ports, pins, macros and outline, built by the same flow from synthesis with the grade's constraints (`doc/plan.rst`, "900 MHz grade"; `doc/integration.rst`). It meets every timing, layout and clock target, and is not signed off, because the locked testbench fails at its clock (below).

The RTL and constraints of this commit differ from release 1.0 in two ways. `ren_ready`, `c*_q_valid` and `rob_valid` are now cleared one cycle ahead of the internal core reset, so they are low from the fourth rising edge at which `rst_n` is sampled low, where release 1.0 still took a fourth group and handed entries and reports over at the edge at which the units reset (`doc/interface.rst`, "Core reset"). The shift-mode SDC now holds `scan_en` at 1 at the scan flops only, and the registers behind the four clock gates are clocked in `shift`. In release 1.0's `shift` mode those registers (about a quarter of the scan flops) had no clock, so their shift setup and hold were checked at no corner, and its scan shift simulation of the base ran on the placed netlist, not the final one. The base has been laid out again on this RTL (run route6, `runs/route6.rst`) and is **not closed**: its repair stage left 2,848 router violations. Its sign-off passes every check but the record, and the revisions have not been rebuilt on it. The 900 MHz grade has been built again on this RTL (run grade2, `runs/grade2.rst`) and meets every target that it met before. The tables below give release 1.0's figures unless they name run route6 or grade2.

Release 1.0 is commit 02e3f93 (tagged `v1.0`). Every revision gives SIGNOFF PASS, recorded with `--record`, `signoff run --release` passes at every level, and `make signoff` from a clean checkout rebuilt all three revisions and gave SIGNOFF PASS at every level with the project's own checks passing. The figures below come from the runs named, on the databases that the committed flow builds.

| Revision | Sign-off | `--release` | Record |
|---|---|---|---|
| `vds` | **SIGNOFF PASS**, 28 checks passed, none failed (`signoff run signoff/vds.toml --record`, run route5) | **SIGNOFF PASS**, 29 passed with the record compared (at commit b90d385) | `runs/route5.rst`, `runs/freeze.rst` |
| `vds`, current RTL (run route6, not closed) | SIGNOFF FAIL, 28 passed, record failed on wire length (not recorded, because the router's 2,848 violations stand) | not run | `runs/route6.rst` |
| `vds_eco_a` | **SIGNOFF PASS**, 29 passed (`--record`, run eco_a2) | **SIGNOFF PASS**, 30 passed (at commit b90d385) | `runs/eco_a2.rst` |
| `vds_eco_b` | **SIGNOFF PASS**, 29 passed (`--record`, run eco_b3) | **SIGNOFF PASS**, 30 passed (at commit b90d385) | `runs/eco_b2.rst` |
| `vds_900` (900 MHz grade, not in release 1.0) | **SIGNOFF OPEN**, 21 passed, 7 open on the locked bench (`--record`, run grade2, current RTL and shift constraints); the same on grade1 and its clean rebuild clean1 (22 passed there) | SIGNOFF FAIL, 22 passed, the same 7 failed (working build, commit 1008b51's flow) | `runs/grade2.rst`, `runs/grade1.rst`, `runs/grade0.rst`, `runs/clean1.rst` |

## Targets and results of the base

Figures come from run route5: run route4's routed database (the flow of commit 9ab780e to routing, `runs/route4.rst`), then the repair stage with the reserve for the late changes and the final stage (`runs/route5.rst`). Sign-off figures are from `signoff run signoff/vds.toml --record` on that final database, recorded in `runs/signoff.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, one op in four split | 4.0 ops a cycle | 4.00 | bench `test=workload` |
| All-split burst, then steady | 8, then 4 writes a cycle | 8.00, then 4.00 | bench `test=burst` |
| Rename transfer to queue write | at most 6 cycles | written at edge t+6, checked at the ports as entries out by t+8 | every bench run's latency check passes |
| Last completion to ROB report | at most 6 cycles | checked as at most 6 | every bench run's latency check passes |
| Setup, `func` at SS with 5% OCV and 40 ps uncertainty | 0 ps | +19.0 ps, TNS 0 (sign-off) | route5 |
| Setup, `func` at TT and FF | 0 ps | +253.9 ps at TT, +360.8 ps at FF | route5 |
| Hold, `func` and `shift`, every corner, 8 ps uncertainty | 0 ps | +3.8 ps at FF, +10.0 ps at TT, +19.1 ps at SS, TNS 0 (sign-off; in `shift` without the registers behind the clock gates) | route5 |
| Hold, `func` and `shift` with every scan flop clocked | 0 ps | +1.8 ps at FF, +6.1 ps at TT, +16.1 ps at SS, TNS 0 (sign-off, not closed) | route6 |
| Setup, `shift` at SS | 0 ps | +708.7 ps | route5 |
| Port budgets, uncertainty, derates, exceptions | as specified | pass | route5 sign-off; `signoff --early` in CI |
| Clock insertion delay, every sink, macros included | at most 350 ps | `clk` 272.5 ps at SS, 207.4 at TT, 171.6 at FF; `hclk` 82.8, 61.3 and 50.0 ps (`make clocks`) | route5 |
| Clock skew, every sink, macros included | at most 80 ps | `clk` 65.9 ps at SS, 54.7 at TT, 48.9 at FF; `hclk` 4.1, 3.8 and 3.8 ps (`make clocks`) | route5 |
| Slew, capacitance, fanout | kit and SDC limits | pass | route5 sign-off |
| DRC | no class beyond a stock block's | 0 judged markers (44 of 216 windows drawn) | route5 sign-off |
| LVS, equivalence, crossings, gate simulation | pass | pass | route5 sign-off |
| Static IR drop per rail, 3 mW a macro | at most 2% | 1.38% (workload activity) | route5 sign-off |
| Power on the workload, TT | reported | 112.5 mW: macros 89.4 (their own typical Liberty power and the 3 mW a macro, 36.0 mW, that sign-off adds), sequential 9.5, combinational 7.3, clock 6.3; by kind, internal 66.0, switching 8.9, leakage 1.6, with the 36.0 mW added | route5 sign-off |
| SLVT share of cells | at most 28% | 2.3% | route5 final stage |
| Utilisation of the final database | 46% | 45.9% | route5 sign-off |
| Core and die outline | about 1.6:1, long edge north | core 171.774 x 107.19 um, die 179.334 x 114.75 um (20,578.6 um2, the locked goal) | fixed at RTL freeze |
| Size | about 50,000 instances, 12 macros | 46,662 cells, 2,545 taps and end caps, 12 macros | route5 |
| Line and branch coverage | at least 90% | 100% of lines, 99.3% of branches | route5 sign-off, and CI |
| Mutants caught | all | 100% | route5 sign-off, and CI |
| Scan shift through all 16 chains | pass | pass on the placed netlist (`make scan-shift`) | route5 |
| Scan shift through all 16 chains, final netlist | pass | pass (`make final-checks`, 615 edges on each clock) | route6 |
| No control output unknown after reset | pass | pass on the RTL, the synthesized netlist and the final netlist (`make four-state`, `four-state-netlist`, `four-state-final`) | route5 |

Sign-off timed both modes (`func`, `shift`) at SS, TT and FF. Figures that rest on the register-file macros use their typical-only Liberty with a 10% derate, and the macros' power adds a planning figure, so those figures are estimates.

## Targets and results of the revisions

Each revision is signed off with the same locked limits as the base (`signoff/vds_eco_a.toml`, `signoff/vds_eco_b.toml`), and its ports, pins, pin order, outline and clock tree are held to the frozen base.

| Figure | `vds_eco_a` (run eco_a2) | `vds_eco_b` (run eco_b3) |
|---|---|---|
| Cells added, moved, removed (limit 1.5% of 49,219) | 90, 0, 8 (0.20%) | 259, 0, 19 (0.56%) |
| Cells resized | 0 | 1 |
| Setup WNS `func`, SS / TT / FF, TNS 0 | +18.5 / +254.8 / +360.8 ps | +9.9 / +253.9 / +360.7 ps |
| Setup WNS `shift`, SS / TT / FF | +708.7 / +881.3 / +972.6 ps | +708.0 / +881.0 / +972.4 ps |
| Hold WNS, both modes, FF / TT / SS | +4.7 / +10.3 / +19.1 ps | +5.1 / +9.9 / +18.8 ps |
| Clock insertion / skew, SS / TT / FF (`make clocks`, limits 350 / 80 ps) | `clk` 272.2 / 65.7, 207.1 / 54.4, 171.3 / 48.6 ps; `hclk` 82.8 / 4.1, 61.3 / 3.8, 50.0 / 3.8 ps | `clk` 272.7 / 65.9, 207.5 / 54.6, 171.6 / 48.7 ps; `hclk` 83.1 / 4.4, 61.7 / 4.2, 50.4 / 4.2 ps |
| Static IR drop (limit 2%) | 1.38% | 1.38% |
| Power on the workload, TT | 112.5 mW (leakage 1.6) | 112.6 mW (leakage 1.6) |
| DRC | 0 judged markers | 0 judged markers |
| Utilisation (46%) | 46.0% | 46.1% |
| SLVT share (limit 28%) | 2.3% | 2.3% |
| Equivalence, own checks | pass: resynthesized netlist and RTL; four-state, floorplan and scan, scan shift | pass: the same |
| Setup at SS before the ECO's repair, A / S | +100.1 / +345.0 ps | -162.3 / -139.7 ps |

Figures are from `signoff run signoff/vds_eco_X.toml --record` on each run, recorded in `runs/signoff.csv`, except clock insertion and skew (`make clocks`), the SLVT share (final stage) and the slack before repair (`make worst-paths`). The revisions have the typical-only bank model of the base, so their bank figures are estimates as well. ECO (b) costs more than the reserve in A and S, so it routes with negative slack, and its own repair stage closes it in two rounds.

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
| Outline, pins, pin order | the base's | the base's die and core; pin table equal to the base's (`make views`; not run on grade2) | grade1 |
| Throughput, one op in four split | 4.0 ops a cycle | open (locked bench); probe: 4.00 | grade1 |
| Static IR drop per rail, 3 mW a macro | at most 2% | open (locked bench); probe: 1.48% | grade1 |
| Power on the workload, TT | reported | open (locked bench); probe: 121.8 mW, leakage 1.6 mW (base 112.5 and 1.6) | grade1 |
| Testbench, coverage, mutants, gate simulation at 1.111 ns | pass | open (locked bench); probe: all 12 runs pass | grade1 |
| Scan shift through all 16 chains, four-state reset on the final netlist | pass | pass (`make grade-checks`) | grade2 |

The grade closed at the first attempt, without an RTL change or useful skew. Timed at 1.111 ns, the base's own final database misses by 120.0 ps in the scoreboard's head select (187 endpoints, TNS -14.4 ns, run grade0, `runs/grade0.rst`). Built from synthesis with the grade's constraints, the head select ends at +33.8 ps, and the worst path at +21.8 ps (grade1). Run grade2 built it again on the current RTL and shift constraints with the same flow, and it closed at the first attempt as well, with its worst path at +15.7 ps in the scoreboard's stray count and 0 router violations after repair.

## What is closed and what is open

Closed:
- Specification (`doc/interface.rst`, `doc/plan.rst`), the design review table (`doc/design_review.rst`) and the integration note (`doc/integration.rst`), with both revisions.
- RTL freeze at commit 8321e0f, with the outline above (`doc/plan.rst`, "RTL freeze"), and netlist freeze on the final database of run route5 (`doc/plan.rst`, "Netlist freeze").
- The reserve for the late changes: the repair stage holds A at +407.9 ps and S at +344.9 ps at SS, which covers ECO (a)'s cost (`runs/route5.rst`).
- The self-checking testbench and its reference model: twelve runs pass, with mutants and coverage, in CI and in sign-off, and on each revision with its bench patch.
- Constraints for `func` and `shift`.
- The whole flow to GDS, the ECO stages of both revisions (`make eco-a`, `make eco-b`), and the hand-off views (`make views`, `make views-all`).
- The project's own checks on all three revisions: floorplan and scan, scan shift, four-state reset on RTL and netlists, clock insertion and skew, worst paths.
- `make signoff` from a clean checkout. The run started at commit b4f4ded, and the ECO scripts of b90d385 and the pending list and record of 4615093 were pulled into it before its ECO stages, so its flow, scripts, constraints, RTL, pending list and record were those of 02e3f93 (the commits after b4f4ded change only those files, documents and run records). It rebuilt route4's routing, route5's repair and the routing and repair of eco_a2 and eco_b3 exactly (the same parasitics and repair summaries), passed every own check and gave SIGNOFF PASS for `vds` (29 passed), `vds_eco_a` (30) and `vds_eco_b` (30). It took 16,851 s (4.7 hours) of its own: 956 s to the clock trees, then 15,895 s from routing to the last sign-off, not counting 3,272 s for which it was held while the working build's ECO (b) repair ran, so that two 22 GB stages never ran together. Other runs shared the machine throughout. `make views-all` then built the views of all three revisions in that checkout in 790 s, with pin tables equal to each other and to the working build's.
- `make signoff` of all four levels from a clean checkout of commit 1008b51 (run clean1, `runs/clean1.rst`). It rebuilt the base and both ECO revisions exactly (the same routing and repair parasitics and final netlists as runs route5 and eco_a2, and eco_b3's routing and repair summary) and gave **SIGNOFF PASS** for `vds` (29 passed, record 21 of 21), `vds_eco_a` (30, 22 of 22) and `vds_eco_b` (30, 22 of 22): 8,730 s to the base's verdict, 3,862 s more to ECO (a)'s and 5,140 s more to ECO (b)'s, 17,732 s (4.9 hours) for the three revisions of release 1.0. It was stopped once, 36 minutes into the grade's routing, and `make signoff-grade` in the same checkout resumed it there. The grade then rebuilt run grade1 exactly (the same routing and repair parasitics and final netlist) and gave SIGNOFF OPEN, 22 passed, record 14 of 14, open only on the locked bench's rows, in 5,854 s. The four levels took 24,398 s (6.8 hours) of finished work, not counting the stopped 36 minutes of routing. `signoff run signoff/vds_eco_b.toml --release` on that checkout's ECO (b) gave **SIGNOFF PASS**, 30 passed.
- Both late changes, signed off on run route5's database with 0.20% (ECO (a)) and 0.56% (ECO (b)) of the base's instances disturbed, and the views of all three revisions, with the same pin table (`make views-all`).
- The 900 MHz grade's timing in both modes at every corner, its clocks, layout, DRC, LVS, equivalence and crossings, and the project's own checks on its final database (runs grade1 and grade2, `make grade-checks`), with its views and a pin table equal to the base's (`make views BUILD=build/vds_900`).
- The base rebuilt in this build from synthesis by `make final`, which reproduced run route5's repair summary and figures exactly. `signoff run signoff/vds.toml` on it gave **SIGNOFF PASS**, 29 passed, with the record compared (21 of 21), and `--release` gave **SIGNOFF PASS** too, under the sign-off configuration whose modes now sit in `signoff/vds.modes.toml` (commit 0dd6964). `make signoff-eco-a` then rebuilt ECO (a) on it with run eco_a2's patch and repair summaries (+18.2 ps routed, 3 cells added and 80 nets routed again in repair, +18.5 ps), passed its own checks and gave **SIGNOFF PASS**, 30 passed, record 22 of 22. `signoff run signoff/vds_eco_a.toml --release` on it gave **SIGNOFF PASS**, 30 passed.

Open:
- The base on the current RTL and shift constraints (run route6, `runs/route6.rst`). The reserve round of its repair stage changed 1,629 cells in the middle of the core, and its detailed route stopped with DRT-1231 on a scan flop's SI pin and, routed again, ended with 2,848 router violations (537 of them shorts). The routing fix stage that now follows repair (`make fix`) met DRT-1231 again in its first round and ended it at 2,806 violations, so routing the same cells again does not clear them. Room in the middle of the core, or a reserve round held to threshold swaps, are the next trials. Sign-off of the repaired database passes every check but the record (wire length), with 0 judged DRC markers and LVS passing, but it is not recorded, and `make final` stops at the fix stage until the violations are cleared.
- ECO (a) and ECO (b) have not been rebuilt on the current RTL and shift constraints, because the base they start from is not closed. Their figures above are those of release 1.0's runs. The 900 MHz grade has been rebuilt (run grade2), and `make views` has not been run on it.
- Sign-off of the 900 MHz grade: **SIGNOFF OPEN**. The locked testbench's check of exactly 4 wait states for a lone counter read fails every run at 1.111 ns, which also stops coverage, mutants, gate simulation, power, IR drop and the throughput figure (`signoff/pending`, rows `vds_900:*`). A copy of the bench that accepts 3 wait states at this clock passed all twelve runs and gave 4.0 ops a cycle, 121.8 mW and 1.48% of drop, but that is a probe, not sign-off. The locked bench itself passes all twelve runs only at 1.239, 1.240 and 1.245 to 1.250 ns of the periods from 1.111 to 1.250 ns (run bench_periods).
- Release 1.1 is not declared. The base on the current RTL is not closed (above). On release 1.0's RTL, `signoff run --release` gives **SIGNOFF PASS** for `vds` and `vds_eco_a` (working build) and for `vds_eco_b` (run clean1's checkout), and `make signoff` of all four levels has run from a clean checkout (run clean1, above). For `vds_900`, `--release` gives SIGNOFF FAIL, 22 passed, with bench, coverage, mutants, gatesim, power, ir and goals failed, because `--release` does not accept the grade's pending rows, which stand on the locked bench's fault. The release waits on that bench.
- The freeze condition for ECO (b): on run route5's database it routes at -162.3 ps in A and -139.7 ps in S before its own repair, which the reserve does not cover (`signoff/pending`, `eco_slack_reserve`). The revision is signed off after that repair.
- DRC inside the register-file macros, which have no layout in the kit, and the DRC windows that the deck did not draw.
- Mutants of another draw (`--seed 2`, run with `--only design,bench,mutants,coverage`). On the current RTL and bench it draws other mutants than on release 1.0's: 30 of 30 and 14 of 20 in control logic are caught, above the bar, and six survive, none with a better test yet. One changes only `rob_word[127:64]` while its valid bit is low, and one keeps a queue's data registers enabled. Others hold `s_split` while stage S is empty, force the counters' event flag (`increment[i] != 0`) high or low, and hold `rst` high in test mode at the counter-clear synchronizer. On release 1.0's RTL the same draw left five survivors, and a test added to `test=registers` caught one of them. The default draw that sign-off runs catches every mutant (20 of 20 in control logic on route6's sign-off run).

## Use

The project needs these installed tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS signs the block off), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, z3 and Python 3 with NumPy (for the ECO stages), rumur (for `make model`) and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench with mutants and coverage, the four-state reset check on RTL and on the synthesized netlist, the flow through placement, the early sign-off of the base and of the 900 MHz grade on their placed databases, the floorplan and scan check and the scan shift simulation. `.ci/run` runs it three checks at a time; from a clean clone with an empty HOME it passed in 662 s (11.0 minutes) at commit b7976fc on an otherwise idle machine. The grade's early sign-off runs on its placed database, because the shift SDC names the scan flops |
| `make place` | synthesis, floorplan, power grid and placement into `build/vds/` |
| `make final` | the clock trees, routing, repair on the routed database with the reserve for the late changes, the routing fix (`make fix`: the nets at each router violation routed again, up to three rounds, failing if any remain), fill and the GDS |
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
