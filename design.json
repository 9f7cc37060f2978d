{
  "top": "trace_compressor",
  "files": [
    "rtl/trace_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_128x64.sv",
    "rtl/tap_capture.sv",
    "rtl/context_predictor.sv",
    "rtl/token_encoder.sv",
    "rtl/token_fifo.sv",
    "rtl/token_selector.sv",
    "rtl/token_packer.sv",
    "rtl/trace_buffer.sv",
    "rtl/atb_master.sv",
    "rtl/ahb_regs.sv",
    "rtl/config_sync.sv",
    "rtl/status_sync.sv",
    "rtl/trace_compressor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1765,
      "target_ns": 1.1765
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "trace_compressor_tb",
    "files": [
      "tb/trace_bench_pkg.sv",
      "tb/stream_source.sv",
      "tb/ahb_master.sv",
      "tb/atb_sink.sv",
      "tb/trace_decoder.sv",
      "tb/trace_scoreboard.sv",
      "tb/bench_env.sv",
      "tb/bench_runs.sv",
      "tb/trace_compressor_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single_stream",
      "+test=six_hits",
      "+test=disable",
      "+test=ahb",
      "+test=hreset",
      "+test=core_reset",
      "+test=restart",
      "+test=filters",
      "+test=overflow",
      "+test=end_of_trace",
      "+test=packer"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/trace_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_headers_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}