# GLOBAL PLACEMENT
set place_density 0.62
set tie_padding   1           ;# sites beside conb_1, which breaks npc.2 on some neighbours

# SPARE CELLS
# The register-block group is sized by a trial of the lane mask on the base
# netlist. Its NOR gates drive the load selects of the mask flops, which come
# late in the capture mode, so they are of the double size. Clusters hold one
# cell of each kind that a small fix needs, and the strong buffer repeats a
# long net.
set spare_register_pattern  u_registers.*
set spare_register_flops {
  sky130_fd_sc_hd__sdfrtp_1 8
}
set spare_register_gates {
  sky130_fd_sc_hd__mux2_1   16
  sky130_fd_sc_hd__nand2_1  4
  sky130_fd_sc_hd__nor2_2   4
  sky130_fd_sc_hd__inv_1    4
  sky130_fd_sc_hd__buf_8    8
}
set spare_port_pattern u_registers.s_axi_rdata*   ;# the port side of the register block
set spare_port_gates {
  sky130_fd_sc_hd__mux2_1   20
  sky130_fd_sc_hd__nand2_1  8
  sky130_fd_sc_hd__nor2_1   8
  sky130_fd_sc_hd__inv_1    4
  sky130_fd_sc_hd__buf_8    4
}
set spare_cluster_contents {
  sky130_fd_sc_hd__dfrtp_1  2
  sky130_fd_sc_hd__nand2_1  1
  sky130_fd_sc_hd__nor2_1   1
  sky130_fd_sc_hd__a21oi_1  1
  sky130_fd_sc_hd__o21ai_1  1
  sky130_fd_sc_hd__mux2_1   1
  sky130_fd_sc_hd__inv_1    2
  sky130_fd_sc_hd__buf_8    1
}
set spare_gap_names      {west A B C east}   ;# gaps between bank columns
set spare_cluster_strips {west B east band}  ;# where combiners, lanes and output stand
set spare_cluster_pitch  200   ;# um
set spare_band_rows      2

# PORT BUFFERS
set case_ports       {test_mode}   ;# held by case analysis in the flow's constraints
set case_port_buffer sky130_fd_sc_hd__buf_4

# REPAIR
set setup_margin 0.0

# SCAN CHAINS
set scan_chains_per_clock {clk 7 axi_clk 1}
set scan_first_chain      {clk 0 axi_clk 7}
set scan_in_port     scan_in
set scan_out_port    scan_out
set scan_enable_port scan_en
set scan_row_pitch   10       ;# rows in one serpentine pass of a chain
set scan_sync_patterns {*_reset_sync.first_stage*}   ;# no chain may end on one
set scan_enable_buffer sky130_fd_sc_hd__buf_4
set scan_enable_fanout 24
set scan_out_gate      sky130_fd_sc_hd__and2_2   ;# scan_out = last flop AND scan_en

# REPORTS
set report_corner slow
set report_paths  10
