{
  "top": "octans_xpf",
  "files": [
    "rtl/xpf_sync.sv",
    "rtl/xpf_reset_sync.sv",
    "rtl/xpf_reset_release.sv",
    "rtl/xpf_clock_gate.sv",
    "rtl/xpf_sram_sp_256x64.sv",
    "rtl/xpf_sram_sp_256x32.sv",
    "rtl/xpf_sram_tp_256x32.sv",
    "rtl/xpf_input.sv",
    "rtl/xpf_uw_correlator.sv",
    "rtl/xpf_frame_sync.sv",
    "rtl/xpf_cmac.sv",
    "rtl/xpf_canceller.sv",
    "rtl/xpf_slicer.sv",
    "rtl/xpf_deframer.sv",
    "rtl/xpf_reasm_side.sv",
    "rtl/xpf_reassembly.sv",
    "rtl/xpf_egress.sv",
    "rtl/xpf_regs.sv",
    "rtl/xpf_mbist.sv",
    "rtl/octans_xpf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.353,
      "target_ns": 7.353
    },
    {
      "port": "clk_axi",
      "period_ns": 14.706,
      "target_ns": 14.706
    },
    {
      "port": "clk_egr",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_egr_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "octans_xpf_tb",
    "files": [
      "tb/octans_xpf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=profiles",
      "+test=convergence",
      "+test=sync",
      "+test=bonding",
      "+test=outage",
      "+test=backpressure",
      "+test=axi",
      "+test=mbist",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_egr"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/xpf_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}