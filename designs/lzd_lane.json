{
  "top": "lzd_lane",
  "files": [
    "rtl/lzd_pkg.sv",
    "rtl/lzd_sram_256x128.sv",
    "rtl/lzd_clock_gate.sv",
    "rtl/lzd_pipe.sv",
    "rtl/lzd_prob_table.sv",
    "rtl/lzd_range_decoder.sv",
    "rtl/lzd_symbol_decoder.sv",
    "rtl/lzd_input_fetch.sv",
    "rtl/lzd_copy_unit.sv",
    "rtl/lzd_bank.sv",
    "rtl/lzd_lane.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/lzma2.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/lane/config.mk", "sdc": ["constraints/lzd_lane.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
