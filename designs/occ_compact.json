{
  "top": "occ_top",
  "files": [
    "rtl/occ_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/handshake_sender.sv",
    "rtl/handshake_receiver.sv",
    "rtl/ahb_regs.sv",
    "rtl/frame_ctrl.sv",
    "rtl/sram_sp_512x64.sv",
    "rtl/sram_tp_512x32.sv",
    "rtl/field_writer.sv",
    "rtl/field_mem.sv",
    "rtl/vec_upconv.sv",
    "rtl/projector.sv",
    "rtl/hitmap.sv",
    "rtl/rt_checker.sv",
    "rtl/classifier.sv",
    "rtl/occ_out.sv",
    "rtl/occ_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "occ_tb",
    "files": [
      "tb/occ_ref_pkg.sv",
      "tb/occ_tb_pkg.sv",
      "tb/occ_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=fields +seed=1",
      "+test=stalls +seed=2",
      "+test=registers",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=hold",
      "+test=merge",
      "+test=contention",
      "+test=case",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/occ_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config_compact.mk",
    "sdc": [
      "constraints/occ_compact_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
