{
  "top": "olearia_hbe",
  "files": [
    "rtl/hbe_sync.sv",
    "rtl/hbe_reset_sync.sv",
    "rtl/hbe_clock_gate.sv",
    "rtl/hbe_test_clock_mux.sv",
    "rtl/hbe_rx_capture.sv",
    "rtl/hbe_fifo_ram.sv",
    "rtl/hbe_fifo.sv",
    "rtl/hbe_defect_gate.sv",
    "rtl/hbe_rank_filter.sv",
    "rtl/hbe_chan_out.sv",
    "rtl/hbe_chan.sv",
    "rtl/hbe_stream_pipe.sv",
    "rtl/hbe_align.sv",
    "rtl/hbe_baseline_out.sv",
    "rtl/hbe_cell_index.sv",
    "rtl/hbe_map_ram.sv",
    "rtl/hbe_map_queue.sv",
    "rtl/hbe_map_cell_add.sv",
    "rtl/hbe_map.sv",
    "rtl/hbe_regs.sv",
    "rtl/hbe_ahb_slave.sv",
    "rtl/hbe_config_cdc.sv",
    "rtl/olearia_hbe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    },
    {
      "port": "rx_clk[0]",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "rx_clk[1]",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "rx_clk[2]",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "rx_clk[3]",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "test_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "olearia_hbe_tb",
    "files": [
      "tb/olearia_hbe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=align",
      "+test=merge",
      "+test=map_clear",
      "+test=readout",
      "+test=saturate",
      "+test=resets",
      "+test=handshake",
      "+test=clock_stop",
      "+test=ahb",
      "+test=startup",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hbe_top_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_64x64",
    "hbe_chan"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/olearia_hbe/config.mk",
    "sdc": [
      "constraints/olearia_hbe.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_words_per_rx_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
