{
  "top": "lzd_top",
  "files": [
    "build/eco1/src/rtl/lzd_pkg.sv",
    "build/eco1/src/rtl/lzd_sram_256x128.sv",
    "build/eco1/src/rtl/lzd_clock_gate.sv",
    "build/eco1/src/rtl/lzd_reset_sync.sv",
    "build/eco1/src/rtl/lzd_pipe.sv",
    "build/eco1/src/rtl/lzd_prob_table.sv",
    "build/eco1/src/rtl/lzd_range_decoder.sv",
    "build/eco1/src/rtl/lzd_symbol_decoder.sv",
    "build/eco1/src/rtl/lzd_input_fetch.sv",
    "build/eco1/src/rtl/lzd_copy_unit.sv",
    "build/eco1/src/rtl/lzd_bank.sv",
    "build/eco1/src/rtl/lzd_lane.sv",
    "build/eco1/src/rtl/lzd_chunk_parser.sv",
    "build/eco1/src/rtl/lzd_order_arbiter.sv",
    "build/eco1/src/rtl/lzd_xbar.sv",
    "build/eco1/src/rtl/lzd_drain.sv",
    "build/eco1/src/rtl/lzd_csr.sv",
    "build/eco1/src/rtl/lzd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ctl_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
    "top": "lzd_tb",
    "files": [
      "build/eco1/src/tb/lzd_tb_pkg.sv",
      "build/eco1/src/tb/lzd_stream_source.sv",
      "build/eco1/src/tb/lzd_stream_sink.sv",
      "build/eco1/src/tb/lzd_axil_master.sv",
      "build/eco1/src/tb/lzd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=chunk_types",
      "+test=errors",
      "+test=backpressure +seed=3",
      "+test=registers +seed=5",
      "+test=resets +seed=7",
      "+test=reset_lengths +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=cross_clock +seed=11",
      "+test=review_cases +seed=13",
      "+test=protocol +seed=17",
      "+test=workload",
      "+test=free_profile"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lzma2.py",
  "macros": [
    "fakeram_256x128",
    "lzd_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/lzd_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
