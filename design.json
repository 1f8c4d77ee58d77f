{
  "top": "offing_rse",
  "files": [
    "rtl/rse_pkg.sv",
    "rtl/rse_sync.sv",
    "rtl/rse_rst_sync.sv",
    "rtl/rse_icg.sv",
    "rtl/rse_clk_mux.sv",
    "rtl/rse_clk_tmux.sv",
    "rtl/rse_sram_256x128.sv",
    "rtl/rse_rf_64x64.sv",
    "rtl/rse_linebuf.sv",
    "rtl/rse_counter.sv",
    "rtl/rse_regs.sv",
    "rtl/rse_rate.sv",
    "rtl/rse_host_if.sv",
    "rtl/rse_remap.sv",
    "rtl/rse_tracker.sv",
    "rtl/rse_swap.sv",
    "rtl/rse_issue.sv",
    "rtl/rse_resp.sv",
    "rtl/offing_rse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_mc_hi",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_mc_lo",
      "period_ns": 1.666,
      "target_ns": 1.666
    },
    {
      "port": "clk_fab",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "mc_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "offing_rse_tb",
    "files": [
      "tb/rse_ref_pkg.sv",
      "tb/rse_tier_model.sv",
      "tb/rse_host_agent.sv",
      "tb/rse_ahb_master.sv",
      "tb/rse_rate_latency.sv",
      "tb/offing_rse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ordering",
      "+test=misses",
      "+test=backpressure",
      "+test=errors",
      "+test=rate",
      "+test=resets",
      "+test=regs",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=hazards"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rse_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func_hi_7200.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
