{
  "top": "nve",
  "files": [
    "rtl/nve_sync.sv",
    "rtl/nve_reset_sync.sv",
    "rtl/nve_clock_gate.sv",
    "rtl/nve_sram_256x48.sv",
    "rtl/nve_sram_256x64.sv",
    "rtl/nve_axis_in.sv",
    "rtl/nve_channel_ring.sv",
    "rtl/nve_gram.sv",
    "rtl/nve_rsqrt_seed.sv",
    "rtl/nve_rsqrt.sv",
    "rtl/nve_factor.sv",
    "rtl/nve_factor_store.sv",
    "rtl/nve_lane.sv",
    "rtl/nve_crossbar.sv",
    "rtl/nve_deflate.sv",
    "rtl/nve_axis_out.sv",
    "rtl/nve_sequencer.sv",
    "rtl/nve_config_sync.sv",
    "rtl/nve_ring_node.sv",
    "rtl/nve.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nve_tb",
    "files": [
      "tb/nve_tb_pkg.sv",
      "tb/nve_tb_source.sv",
      "tb/nve_tb_sink.sv",
      "tb/nve_tb_ring_master.sv",
      "tb/nve_tb_scoreboard.sv",
      "tb/nve_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=corners",
      "+test=core_reset +seed=1",
      "+test=ring_reset +seed=1",
      "+test=registers +seed=1",
      "+test=framing +seed=1",
      "+test=soak +seed=1",
      "+test=soak +seed=2 +period_ns=19.7",
      "+test=ring_reset +seed=2 +period_ns=5.3",
      "+test=core_reset +seed=2 +period_ns=11.1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/nve_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tone_interval_cycles",
    "claimed": 81
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Managing dynamic reconfiguration on MIMO Decoder"
    ]
  }
}
