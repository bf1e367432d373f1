# CLOCK UNCERTAINTY
set_clock_uncertainty -setup 0.375 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 0.050 [get_clocks {clk axi_clk}]

# The two clock ports may arrive up to 0.25 ns apart, so that skew is added to
# every path between the clocks, in both directions.
set_clock_uncertainty -setup 0.625 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 0.625 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.300 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 0.300 -from [get_clocks axi_clk] -to [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its delays get twice the derate.
set sram_cells [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# ENVIRONMENT
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the
# tree is built, and from the clock edge before that.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

# STUB LANES
set lane_inputs [get_ports {stub_valid[*] stub_data[*] stub_bx[*] bx_zero}]
set_input_delay {*}$core_clock -max 5.6 $lane_inputs
set_input_delay {*}$core_clock -min 0.0 $lane_inputs

# PAIR OUTPUT
set pair_outputs [get_ports {pair_valid pair_data[*]}]
set_output_delay {*}$core_clock -max 8.1 $pair_outputs
set_output_delay {*}$core_clock -min 0.0 $pair_outputs
set_input_delay {*}$core_clock -max 8.1 [get_ports pair_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports pair_ready]

# AXI4-LITE SLAVE
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_clock -max 12.5 $axi_inputs
set_input_delay {*}$axi_clock -min 0.0 $axi_inputs
set_output_delay {*}$axi_clock -max 12.5 $axi_outputs
set_output_delay {*}$axi_clock -min 0.0 $axi_outputs

# RESETS
# rst_n and axi_rst_n change at any time and are sampled by a two-flop
# synchronizer of their own clock, or with test_mode high reach the clear pins
# directly. Their paths get a 10 ns bound instead of a port delay, and no hold
# check because the pin has no timing relation to either clock.
foreach reset {rst_n axi_rst_n} {
  set_max_delay 10.0 -ignore_clock_latency -from [get_ports $reset]
  set_false_path -hold -from [get_ports $reset]
}

# SLEW LIMIT
# The design is held to the cell library's own limit. The SRAM inputs need
# 0.5 ns, which the layout meets with a short drive at every macro input, and
# the view's 0.04 ns on the address and mask pins is met by no cell at ss.
set_max_transition 1.5 [current_design]
