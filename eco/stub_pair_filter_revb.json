{
  "top": "stub_pair_filter",
  "files": [
    "build/revb/src/rtl/spf_pkg.sv",
    "build/revb/src/rtl/reset_synchronizer.sv",
    "build/revb/src/rtl/clock_gate.sv",
    "build/revb/src/rtl/sram_256x32.sv",
    "build/revb/src/rtl/stub_bank.sv",
    "build/revb/src/rtl/lane_input.sv",
    "build/revb/src/rtl/write_combiner.sv",
    "build/revb/src/rtl/crossing_sequencer.sv",
    "build/revb/src/rtl/pairing_row.sv",
    "build/revb/src/rtl/match_selector.sv",
    "build/revb/src/rtl/pair_arithmetic.sv",
    "build/revb/src/rtl/pair_queue.sv",
    "build/revb/src/rtl/revision_id.sv",
    "build/revb/src/rtl/axi_lite_registers.sv",
    "build/revb/src/rtl/stub_pair_filter.sv"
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
    "files": ["build/revb/src/model/spf_model_pkg.sv", "build/revb/src/tb/spf_tb_pkg.sv", "build/revb/src/tb/spf_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": ["+test=workload", "+test=latency", "+test=random +seed=1", "+test=ring",
                 "+test=slots", "+test=resets", "+test=bx_zero", "+test=registers", "+test=output",
                 "+test=wide", "+test=mask", "+test=schedule"]
  },
  "spec": "doc/interface.rst",
  "model": "build/revb/src/model/spf_model_pkg.sv",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "Makefile", "sdc": ["constraints/flow.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": ["A low power ASIC Design of a FSBM Motion Estimator For H.264 AVC"]}
}
