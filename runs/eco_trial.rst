eco_trial: slack cost of the two late changes at placement
==========================================================

The two late changes were written as RTL patches (``eco/a/rtl.patch``, ``eco/b/rtl.patch``), and each patched copy was synthesized and placed with the current flow on 4 threads. We then compared the worst setup slack at SS in stages A and S with the base. ``scripts/stage_slack.tcl`` reads a placed database with the timing setup of ``flow/place.tcl`` and reports the functional view with placement parasitics. Stage A ends in the registers of ``u_alloc`` and stage S in those of ``u_steer`` and the location table entries. The S chain also ends in A's hold and buffer registers, so the admission loop (paths from A to A) is listed on a line of its own.

The base is ``build/vds/place/vds_place.odb`` from the main flow (8 threads). An unpatched copy placed by the same steps on 4 threads (control) gave the same 43,627 cells and the same slack to 0.1 ps, so the thread count does not explain any of the differences below.

::

    base and control
    stage   endpoints  slack ps stages  start -> end
    A            1356      41.9     21  u_steer.previous_location[4]_reg/QN -> u_alloc.hold[3][7]_reg/D
    S             924      17.5     21  u_steer.previous_location[4]_reg/QN -> u_loc_table.g_entry[69].g_held.held[0]_reg/D
    A_loop       1356     114.5     18  u_alloc.queue0_free[3]_reg/QN -> u_alloc.queue0_free[7]_reg/D

    ECO (a)
    A            1356      50.5     21  u_steer.previous_location[2]_reg/QN -> u_alloc.hold[3][6]_reg/D
    S             924     -16.5     22  u_steer.previous_location[2]_reg/QN -> u_loc_table.g_entry[35].g_held.held[1]_reg/D
    A_loop       1356      66.3     17  u_alloc.queue0_free[2]_reg/QN -> u_alloc.queue1_free[7]_reg/D

    ECO (b)
    A            1357      43.8     19  u_steer.previous_location[7]_reg/QN -> u_alloc.hold[3][7]_reg/D
    S             926      15.5     21  u_steer.previous_location[7]_reg/QN -> u_loc_table.g_entry[11].g_held.held[0]_reg/D
    A_loop       1357      85.6     14  u_alloc.queue1_free[3]_reg/QN -> u_alloc.hold[0][55]_reg/D

The same script was also run on unplaced databases of the three synthesized netlists, where the wires carry no load. These figures show the logic alone.

========================== ======== ======== ======== ========== ==========
Setup slack at SS (ps)     base     ECO (a)  ECO (b)  loss (a)   loss (b)
========================== ======== ======== ======== ========== ==========
A, placed                  41.9     50.5     43.8     -8.6       -1.9
S, placed                  17.5     -16.5    15.5     34.0       2.0
A loop, placed             114.5    66.3     85.6     48.2       28.9
A, synthesized             278.0    218.0    251.6    60.0       26.4
S, synthesized             272.2    240.2    242.8    32.0       29.4
mapped cells               43,998   44,104   44,222   +106       +224
flops                      6,858    6,858    6,862    0          +4
placed cells               43,627   43,903   43,765   +276       +138
========================== ======== ======== ======== ========== ==========

ECO (a) changes nothing in S, yet S lost 34.0 ps after placement and 32.0 ps in synthesis. ABC maps the flattened block in one run, so a change in A reshapes the S chain as well. That spread is as large as the losses being measured, and one trial for each patch cannot separate the two. The placed clock summaries agree with the script (functional clk WNS of -16.5 ps for (a) and +15.5 ps for (b)).

We take the largest loss of a stage over both views, the loop included, as the cost of each patch. ECO (a) costs 60.0 ps in A and 34.0 ps in S, and ECO (b) 28.9 ps in A and 29.4 ps in S. The base holds 41.9 ps in A and 17.5 ps in S, so it does not yet meet the freeze condition for either patch in S, nor for ECO (a) in A. Only the admission loop itself has room for ECO (a) (114.5 ps). Note that a change made on the frozen netlist does not resynthesize the rest of the block, so these figures are likely to be pessimistic for S.

Bench
-----

The bench was built with Verilator, with the flags and cell models of sign-off's bench build, on each patched copy and run with all twelve plusargs of ``design.json``. With ECO (a), eleven runs pass. The ``core_reset`` run fails because the reference model still admits with the old rule (``counter read 159, expected 160 to 160`` for ``COUNT_Q1_WRITES``). With ECO (b), eleven runs pass. The ``registers`` run fails because it writes ``0xFFFF_FFFD`` to CONTROL and expects bit 2 to read as 0 (``read 00000005, expected CONTROL 00000001``). A scratch copy of the bench that keeps bits 2 to 0 of a CONTROL write passed all twelve runs on ECO (b). The unpatched RTL passed all twelve. Nothing was run with BALANCE set.

Commands
--------

::

    scripts/eco_trial.sh a
    scripts/eco_trial.sh b
    make place DESIGN_JSON=build/eco_trial/base/design.json BUILD=build/eco_trial/base/vds THREADS=4
    make -s --eval 'stage-slack: ; DATABASE=$(DATABASE) STAGE_DIR=build/eco_trial/measure BUILD_DIR=$(BUILD) \
        openroad -no_init -no_splash -exit -threads $(THREADS) scripts/stage_slack.tcl' \
        stage-slack DATABASE=<placed database> THREADS=4

Each placement took 507 to 652 s on 4 threads. Not run: both patches together, a second trial of each patch to measure the spread, the clock tree, routing, hold, sign-off, gate-level simulation and any test of the new behaviour.

The trial script was later replaced by the ECO stages (``make eco-a``, ``make eco-b``), which measure each patch on the routed base instead (runs eco_a and eco_b), and ``scripts/stage_slack.tcl`` by ``make worst-paths``.
