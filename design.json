{
  "top": "stub_pair_filter",
  "files": [
    "rtl/spf_pkg.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/stub_bank.sv",
    "rtl/lane_input.sv",
    "rtl/write_combiner.sv",
    "rtl/crossing_sequencer.sv",
    "rtl/pairing_row.sv",
    "rtl/match_selector.sv",
    "rtl/pair_arithmetic.sv",
    "rtl/pair_queue.sv",
    "rtl/revision_id.sv",
    "rtl/axi_lite_registers.sv",
    "rtl/stub_pair_filter.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "axi_clk", "period_ns": 25.0, "target_ns": 25.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "spf_tb",
    "files": ["model/spf_model_pkg.sv", "tb/spf_tb_pkg.sv", "tb/spf_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": ["+test=workload", "+test=latency", "+test=random +seed=1", "+test=random +seed=2",
                 "+test=exact +seed=3", "+test=ring", "+test=slots", "+test=resets", "+test=bx_zero",
                 "+test=registers", "+test=output", "+test=schedule"]
  },
  "spec": "doc/interface.rst",
  "model": "model/spf_model_pkg.sv",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "Makefile", "sdc": ["constraints/flow.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": ["A low power ASIC Design of a FSBM Motion Estimator For H.264 AVC"]}
}
