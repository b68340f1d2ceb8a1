bench_periods: the testbench at clk periods from 1.111 to 1.250 ns
==================================================================

``make bench-periods`` (``scripts/bench_periods.sh 1111 1250 1 build/bench_periods``) compiled the testbench, its reference model and the RTL of ``design.json`` with Verilator 5.046, with the options of the sign-off's bench check, and ran the bench's twelve runs at each ``clk`` period from 1.111 to 1.250 ns in 1 ps steps: 140 periods, 1,680 runs, six at a time, in 133 s after compilation. ``hclk`` stays at 2.5 ns, as the bench draws it. It ran at the commit that records this run, on the RTL of release 1.0, which is also the grade's. It measures where the locked bench passes. It is not a sign-off result.

The script stops with exit 1 when a run ends without a verdict, when compilation fails or when an input is missing. We saw it fail both ways: with a time limit of 0.05 s a run (``BENCH-PERIODS FAIL: a run ended without a verdict``), and on a copy of the RTL with ``vds_ahb_regs.sv`` cut short (``BENCH-PERIODS FAIL: verilator``).

Result
------

All twelve runs pass only at 1.239, 1.240 and 1.245 to 1.250 ns. Below 1.245 ns every other period has at least one failing run, and from 1.111 to 1.114 ns all twelve fail. Neighbouring periods give the same result in pairs, because the bench's half period is rounded to its 1 ps time precision. Runs passed at each period::

    1.111-1.114  0    1.115-1.118  2    1.119-1.120  4    1.121-1.124  2    1.125-1.130  1
    1.131-1.132  2    1.133-1.136  3    1.137-1.138  1    1.139-1.140  3    1.141-1.148  2
    1.149-1.152  4    1.153-1.154  2    1.155-1.156  3    1.157-1.158  1    1.159-1.160  3
    1.161-1.162  2    1.163-1.166  4    1.167-1.170  2    1.171-1.172  3    1.173-1.174  4
    1.175-1.178  2    1.179-1.180  3    1.181-1.184  4    1.185-1.186  5    1.187-1.190  4
    1.191-1.192  6    1.193-1.196  3    1.197-1.198  6    1.199-1.202  5    1.203-1.204  3
    1.205-1.206  5    1.207-1.208  6    1.209-1.210  5    1.211-1.214  6    1.215-1.216  9
    1.217-1.218  6    1.219-1.220  5    1.221-1.224  6    1.225-1.226  9    1.227-1.228  6
    1.229-1.230  7    1.231-1.232  8    1.233-1.234  9    1.235-1.236 10    1.237-1.238  9
    1.239-1.240 12    1.241-1.242  9    1.243-1.244 10    1.245-1.250 12

Every failing run's first error is the same check, a lone counter read with 3 wait states where the bench expects exactly 4 (``READ_WAITS``)::

    1046 AHB read of ADDR: 3 wait states, N cycles after a counter read, expected 4 to 4

Of all 3,238 error lines in the 1,680 logs (a run stops after its eighth), none is of another kind. Periods passed out of 140, by run: ``ahb_reset`` 44, ``burst`` 118, ``cases`` 26, ``core_reset`` 86, ``drain`` 106, ``full`` 58, ``random`` seeds 1, 2 and 3 26, 24 and 34, ``registers`` 36, ``stray`` 14, ``workload`` 62.

What it means for the grade
---------------------------

A counter read has 3 wait states in some phases of the two clocks as soon as ``clk`` is shorter than the nominal period by more than a few picoseconds, as ``doc/interface.rst`` ("Counter reads") gives for the grade. The locked bench's check of exactly 4 therefore holds, on these runs, only from 1.245 ns and in the one window at 1.239 to 1.240 ns, which is no faster grade than the base's 1.25 ns. Its bench, coverage, mutant, gate simulation, power, IR and throughput rows at 1.111 ns stay open in ``signoff/pending`` as the bench's fault. The timing, clock and layout targets of the grade hold at 1.111 ns (run grade1), so the bench, and no physical limit, sets this figure.
