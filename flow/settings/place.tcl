# GLOBAL PLACEMENT
set place_density 0.62
set tie_padding   1           ;# sites beside conb_1, which breaks npc.2 on some neighbours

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
