{
  "top": "alabama_ldp",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clk_div2.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sensor_link.sv",
    "rtl/event_fifo.sv",
    "rtl/apb_slave.sv",
    "rtl/reg_file.sv",
    "rtl/result_port.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/hist_bank.sv",
    "rtl/event_router.sv",
    "rtl/gate_map.sv",
    "rtl/read_mux.sv",
    "rtl/corr_lane.sv",
    "rtl/correlator.sv",
    "rtl/divider.sv",
    "rtl/peak_picker.sv",
    "rtl/gate_alloc.sv",
    "rtl/frame_ctrl.sv",
    "rtl/ldp_core.sv",
    "rtl/alabama_ldp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "sns_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "apb_pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "alabama_ldp_tb",
    "files": [
      "tb/alabama_ldp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=virus_events",
      "+test=virus_readout",
      "+test=reset_core +verilator+rand+reset+2",
      "+test=reset_apb +verilator+rand+reset+2",
      "+test=reset_both +verilator+rand+reset+2",
      "+test=mbist",
      "+test=review_wrap",
      "+test=review_peaks",
      "+test=same_word",
      "+test=apb_regs",
      "+test=handoff"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ldp_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_readout_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
