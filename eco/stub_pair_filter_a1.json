{
  "top": "stub_pair_filter",
  "files": [
    "build/a1/src/rtl/spf_pkg.sv",
    "build/a1/src/rtl/reset_synchronizer.sv",
    "build/a1/src/rtl/clock_gate.sv",
    "build/a1/src/rtl/sram_256x32.sv",
    "build/a1/src/rtl/stub_bank.sv",
    "build/a1/src/rtl/lane_input.sv",
    "build/a1/src/rtl/write_combiner.sv",
    "build/a1/src/rtl/crossing_sequencer.sv",
    "build/a1/src/rtl/pairing_row.sv",
    "build/a1/src/rtl/match_selector.sv",
    "build/a1/src/rtl/pair_arithmetic.sv",
    "build/a1/src/rtl/pair_queue.sv",
    "build/a1/src/rtl/revision_id.sv",
    "build/a1/src/rtl/axi_lite_registers.sv",
    "build/a1/src/rtl/stub_pair_filter.sv"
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
    "files": ["build/a1/src/model/spf_model_pkg.sv", "build/a1/src/tb/spf_tb_pkg.sv", "build/a1/src/tb/spf_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": ["+test=workload", "+test=latency", "+test=random +seed=1", "+test=exact +seed=3",
                 "+test=ring", "+test=slots", "+test=resets", "+test=bx_zero", "+test=registers",
                 "+test=output", "+test=mask", "+test=schedule"]
  },
  "spec": "doc/interface.rst",
  "model": "build/a1/src/model/spf_model_pkg.sv",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "Makefile", "sdc": ["constraints/flow.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": ["A low power ASIC Design of a FSBM Motion Estimator For H.264 AVC"]}
}
