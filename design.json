{
  "top": "iqf_top",
  "files": [
    "rtl/iqf_pkg.sv",
    "rtl/iqf_clock_gate.sv",
    "rtl/iqf_sync.sv",
    "rtl/iqf_clock_mux.sv",
    "rtl/iqf_clock_delay.sv",
    "rtl/iqf_shift_gate.sv",
    "rtl/iqf_sram_2p256x32.sv",
    "rtl/iqf_tx_ingress.sv",
    "rtl/iqf_tx_scheduler.sv",
    "rtl/iqf_tx_word_fifo.sv",
    "rtl/iqf_tx_packer.sv",
    "rtl/iqf_tx_cw.sv",
    "rtl/iqf_rx_sync.sv",
    "rtl/iqf_rx_store.sv",
    "rtl/iqf_rx_unpacker.sv",
    "rtl/iqf_link.sv",
    "rtl/iqf_axis_slice.sv",
    "rtl/iqf_reg_port.sv",
    "rtl/iqf_carrier_config.sv",
    "rtl/iqf_frame_timer.sv",
    "rtl/iqf_rtd.sv",
    "rtl/iqf_test_clocks.sv",
    "rtl/iqf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_test",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iqf_tb",
    "files": [
      "model/iqf_model_pkg.sv",
      "tb/iqf_tb_pkg.sv",
      "tb/iqf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=switch",
      "+test=inflight",
      "+test=fifo",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=backpressure",
      "+test=commit",
      "+test=sync",
      "+test=random",
      "+test=shift",
      "+test=corners +verilator+rand+reset+0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/iqf_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "iqf_link"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/iqf_top/settings.tcl",
    "sdc": [
      "flow/sdc/iqf_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_bits_per_frame",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}