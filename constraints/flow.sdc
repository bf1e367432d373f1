# MODE
# The reset synchronizers are in use. scan_en is left free, so that placement
# and repair see the shift paths as well as the functional ones.
set_case_analysis 0 [get_ports test_mode]

# CLOCKS
create_clock -name clk -period 12.5 [get_ports clk]

# axi_clk is clk divided by two outside the block, with its rising edges on
# every other rising edge of clk, so the two are timed as one clock system.
create_clock -name axi_clk -period 25.0 -waveform {0.0 12.5} [get_ports axi_clk]

source [file join [file dirname [info script]] common.sdc]

# SCAN
# The scan ports get a quarter of their clock's period, the share that the
# 10 ns shift budget takes of 40 ns.
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en test_mode}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 3.125 $scan_core_inputs
set_input_delay {*}$core_clock -min 0.0 $scan_core_inputs
set_output_delay {*}$core_clock -max 3.125 $scan_core_outputs
set_output_delay {*}$core_clock -min 0.0 $scan_core_outputs

set_input_delay {*}$axi_clock -max 6.25 [get_ports {scan_in[7]}]
set_input_delay {*}$axi_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_clock -max 6.25 [get_ports {scan_out[7]}]
set_output_delay {*}$axi_clock -min 0.0 [get_ports {scan_out[7]}]
