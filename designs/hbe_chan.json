{
  "top": "hbe_chan",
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
    "rtl/hbe_chan.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.9434, "target_ns": 0.9434},
    {"port": "rx_clk", "period_ns": 1.6, "target_ns": 1.6},
    {"port": "test_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rx_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "hbe_chan_tb",
    "files": ["tb/hbe_chan_tb.sv"],
    "inc": [],
    "data": ["tests/cases/chan"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=guard_gap",
      "+test=startup",
      "+test=haze_step",
      "+test=fifo_full",
      "+test=resets",
      "+test=reset_phase",
      "+test=config",
      "+test=reset_phase +seed=11",
      "+test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=config_in_traffic",
      "+test=max_defect_lower"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hbe_chan_model.py",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/hbe_chan/config.mk", "sdc": ["constraints/hbe_chan.sdc"]},
  "goal": {"figure": "bench_lane_words_per_rx_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
