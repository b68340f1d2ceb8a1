{
  "top": "vds",
  "files": [
    "rtl/vds_sync.sv",
    "rtl/vds_clock_gate.sv",
    "rtl/vds_ram_32x46.sv",
    "rtl/vds_ram_64x64.sv",
    "rtl/vds_intake.sv",
    "rtl/vds_loc_table.sv",
    "rtl/vds_steer.sv",
    "rtl/vds_alloc.sv",
    "rtl/vds_bank_map.sv",
    "rtl/vds_dqueue.sv",
    "rtl/vds_pair_sb.sv",
    "rtl/vds_ahb_regs.sv",
    "rtl/vds_perf.sv",
    "rtl/vds.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vds_tb",
    "files": [
      "model/vds_ref_pkg.sv",
      "tb/vds_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/early_completion.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=full",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=registers",
      "+test=cases",
      "+test=drain",
      "+test=stray"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vds_ref_pkg.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/vds_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_uops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
