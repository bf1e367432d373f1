# CLOCK TREE
set cts_buffers      {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_root_buffer  sky130_fd_sc_hd__clkbuf_16
set cts_cluster_size 24
set cts_cluster_diameter 100  ;# um; a gated leaf of 8 sinks spread over 300 um reached 162 ps at tt
set cts_max_clock_slew 0.25   ;# ns at ss, about 150 ps at tt

# TREE BALANCE
set balance_corner    slow
set balance_tolerance 0.10    ;# ns between the two clocks' mean arrivals
set balance_coarse    sky130_fd_sc_hd__clkdlybuf4s50_2
set balance_fine      sky130_fd_sc_hd__clkbuf_8
set balance_coarse_step 1.00  ;# gap above which the coarse cell is used
set balance_max_cells 24

# REPAIR
set cts_setup_margin 0.05
set cts_hold_margin  0.10     ;# the fast corner runs hold on the same tree as the slow one
