{
  "top": "swc_top",
  "files": [
    "rtl/swc_clock_gate.v",
    "rtl/swc_sync.v",
    "rtl/swc_reset_sync.v",
    "rtl/swc_clamp.v",
    "rtl/swc_sram_sp256x64.v",
    "rtl/swc_sram_tp256x32.v",
    "rtl/swc_mbist.v",
    "rtl/swc_pin_channel.v",
    "rtl/swc_slice_regs.v",
    "rtl/swc_slice_window.v",
    "rtl/swc_slice.v",
    "rtl/swc_vector_pipe.v",
    "rtl/swc_hist_update.v",
    "rtl/swc_axi_lite.v",
    "rtl/swc_bridge.v",
    "rtl/swc_regfile.v",
    "rtl/swc_power_seq.v",
    "rtl/swc_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "ctl_clk",
      "period_ns": 15.0,
      "target_ns": 15.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "swc_tb",
    "files": [
      "model/swc_model_pkg.sv",
      "tb/swc_tb_if.sv",
      "tb/swc_fault_pkg.sv",
      "tb/swc_bench_pkg.sv",
      "tb/swc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hist",
      "+test=loop",
      "+test=bist",
      "+test=bist_faults",
      "+test=axi",
      "+test=drain",
      "+test=power",
      "+test=sequencer",
      "+test=resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/swc_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "swc_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/swc_top/config.mk",
    "sdc": [
      "constraints/swc_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
