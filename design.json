{
  "top": "hylia_drn",
  "files": [
    "rtl/hy_pkg.sv",
    "rtl/hy_frontend_pkg.sv",
    "rtl/hy_recovery_pkg.sv",
    "rtl/hy_bist.sv",
    "rtl/hy_cdc_config.sv",
    "rtl/hy_checkpoint.sv",
    "rtl/hy_clock_gate.sv",
    "rtl/hy_compact.sv",
    "rtl/hy_decode.sv",
    "rtl/hy_dispatch_out.sv",
    "rtl/hy_fetch_in.sv",
    "rtl/hy_free_list.sv",
    "rtl/hy_frontend.sv",
    "rtl/hy_fuse.sv",
    "rtl/hy_iq.sv",
    "rtl/hy_map_table.sv",
    "rtl/hy_pred_rank.sv",
    "rtl/hy_predecode.sv",
    "rtl/hy_recovery.sv",
    "rtl/hy_recovery_core.sv",
    "rtl/hy_ref_count.sv",
    "rtl/hy_regport.sv",
    "rtl/hy_rename.sv",
    "rtl/hy_rename_core.sv",
    "rtl/hy_rename_log.sv",
    "rtl/hy_rename_map_read.sv",
    "rtl/hy_rename_prep.sv",
    "rtl/hy_rename_release.sv",
    "rtl/hy_rename_tag_decode.sv",
    "rtl/hy_reset_sync.sv",
    "rtl/hy_sram_64x28.sv",
    "rtl/hy_sync.sv",
    "rtl/hylia_drn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    },
    {
      "port": "rp_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hylia_drn_tb",
    "files": [
      "tb/hy_bench_pkg.sv",
      "tb/fakeram7_64x28.sv",
      "tb/hy_tb_pkg.sv",
      "tb/hylia_drn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fusion",
      "+test=crack",
      "+test=moves",
      "+test=redirect",
      "+test=exhaust",
      "+test=pred_loops",
      "+test=bist",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hylia/__init__.py",
  "macros": [
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/hylia_drn_func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_per_lane",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
