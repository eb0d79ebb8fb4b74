{
  "top": "occ_top",
  "files": [
    "build/rtl_uhd_b0/rtl/occ_pkg.sv",
    "build/rtl_uhd_b0/rtl/sync_2ff.sv",
    "build/rtl_uhd_b0/rtl/reset_sync.sv",
    "build/rtl_uhd_b0/rtl/clock_gate.sv",
    "build/rtl_uhd_b0/rtl/handshake_sender.sv",
    "build/rtl_uhd_b0/rtl/handshake_receiver.sv",
    "build/rtl_uhd_b0/rtl/ahb_regs.sv",
    "build/rtl_uhd_b0/rtl/frame_ctrl.sv",
    "build/rtl_uhd_b0/rtl/sram_sp_1024x64.sv",
    "build/rtl_uhd_b0/rtl/sram_tp_1024x32.sv",
    "build/rtl_uhd_b0/rtl/field_writer.sv",
    "build/rtl_uhd_b0/rtl/field_mem.sv",
    "build/rtl_uhd_b0/rtl/vec_upconv.sv",
    "build/rtl_uhd_b0/rtl/projector.sv",
    "build/rtl_uhd_b0/rtl/hitmap_check.sv",
    "build/rtl_uhd_b0/rtl/hitmap.sv",
    "build/rtl_uhd_b0/rtl/rt_checker.sv",
    "build/rtl_uhd_b0/rtl/classifier.sv",
    "build/rtl_uhd_b0/rtl/occ_out.sv",
    "build/rtl_uhd_b0/rtl/occ_count.sv",
    "build/rtl_uhd_b0/rtl/occ_top.sv"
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
      "build/rtl_uhd_b0/tb/occ_ref_pkg.sv",
      "build/rtl_uhd_b0/tb/occ_tb_pkg.sv",
      "build/rtl_uhd_b0/tb/occ_tb.sv"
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
      "+test=workload",
      "+test=frame_1080p"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/rtl_uhd_b0/model/occ_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config_uhd.mk",
    "sdc": [
      "constraints/occ_uhd_func.sdc"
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
