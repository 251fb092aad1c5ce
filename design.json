{
  "top": "rrd_top",
  "files": [
    "rtl/rrd_pkg.sv",
    "rtl/rrd_sync.sv",
    "rtl/rrd_reset_sync.sv",
    "rtl/rrd_clock_gate.sv",
    "rtl/rrd_sram_512x64.sv",
    "rtl/rrd_intake.sv",
    "rtl/rrd_index.sv",
    "rtl/rrd_landing.sv",
    "rtl/rrd_lookup.sv",
    "rtl/rrd_update.sv",
    "rtl/rrd_tracker.sv",
    "rtl/rrd_request.sv",
    "rtl/rrd_fetch.sv",
    "rtl/rrd_media.sv",
    "rtl/rrd_splice.sv",
    "rtl/rrd_assembly.sv",
    "rtl/rrd_dma.sv",
    "rtl/rrd_completion.sv",
    "rtl/rrd_reg_cdc.sv",
    "rtl/rrd_regs.sv",
    "rtl/rrd_top.sv"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk", "period_ns": 7.692, "target_ns": 7.692},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "rrd_tb",
    "files": [
      "model/rrd_model_pkg.sv",
      "tb/rrd_tb_pkg.sv",
      "tb/rrd_tb_apb.sv",
      "tb/rrd_tb_buffer.sv",
      "tb/rrd_tb_checks.sv",
      "tb/rrd_tb_hold.sv",
      "tb/rrd_tb_host.sv",
      "tb/rrd_tb_media.sv",
      "tb/rrd_tb_reads.sv",
      "tb/rrd_tb_write.sv",
      "tb/rrd_tb.sv"
    ],
    "inc": ["tb"],
    "data": null,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lookup",
      "+test=landing",
      "+test=errors",
      "+test=stress",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_reset",
      "+test=errors +seed=2",
      "+test=tags",
      "+test=updates",
      "+test=slow_host"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rrd_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings/common.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
