{
  "top": "swc_slice",
  "files": [
    "rtl/swc_clock_gate.v",
    "rtl/swc_sync.v",
    "rtl/swc_reset_sync.v",
    "rtl/swc_sram_sp256x64.v",
    "rtl/swc_mbist.v",
    "rtl/swc_pin_channel.v",
    "rtl/swc_slice_regs.v",
    "rtl/swc_slice_window.v",
    "rtl/swc_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "swc_tb",
    "files": [
      "rtl/swc_clamp.v",
      "rtl/swc_sram_tp256x32.v",
      "rtl/swc_vector_pipe.v",
      "rtl/swc_hist_update.v",
      "rtl/swc_axi_lite.v",
      "rtl/swc_bridge.v",
      "rtl/swc_regfile.v",
      "rtl/swc_power_seq.v",
      "rtl/swc_top.v",
      "model/swc_model_pkg.sv",
      "tb/swc_tb_if.sv",
      "tb/swc_fault_pkg.sv",
      "tb/swc_bench_pkg.sv",
      "tb/swc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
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
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/swc_slice/config.mk",
    "sdc": [
      "constraints/swc_slice.sdc"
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
