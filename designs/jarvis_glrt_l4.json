{
  "top": "jarvis_glrt_l4",
  "files": [
    "rtl/glrt_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync2.sv",
    "rtl/toggle_sync.sv",
    "rtl/reg_port.sv",
    "rtl/config_pull.sv",
    "rtl/ct_sram.sv",
    "rtl/corner_turn_store.sv",
    "rtl/tile_writer.sv",
    "rtl/read_chain.sv",
    "rtl/est_cmul.sv",
    "rtl/est_mac.sv",
    "rtl/est_lag0.sv",
    "rtl/est_lagk.sv",
    "rtl/est_normalizer.sv",
    "rtl/est_output.sv",
    "rtl/est_sequencer.sv",
    "rtl/lag_estimator.sv",
    "rtl/glrt_front.sv",
    "rtl/lane_dispatch.sv",
    "rtl/mul_pipe.sv",
    "rtl/recip16.sv",
    "rtl/lane_levinson.sv",
    "rtl/lane_dft.sv",
    "rtl/lane_compare.sv",
    "rtl/lane_whiten.sv",
    "rtl/glrt_lane.sv",
    "rtl/output_stage.sv",
    "rtl/jarvis_glrt.sv",
    "rtl/jarvis_glrt_l4.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jarvis_glrt_tb",
    "files": [
      "tb/jarvis_glrt_tb.sv"
    ],
    "inc": [],
    "defines": {
      "BENCH_DUT": "jarvis_glrt_l4",
      "BENCH_LANES": "4"
    },
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=regport",
      "+test=backpressure",
      "+test=framing",
      "+test=blanked",
      "+test=clutter60",
      "+test=noise",
      "+test=commit_sweep",
      "+test=sweep_ends",
      "+test=resets",
      "+test=corners",
      "+test=x_saturation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/glrt_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "glrt_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/jarvis_glrt_l4/config.mk",
    "sdc": [
      "constraints/jarvis_glrt.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_cycles_per_cell",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
