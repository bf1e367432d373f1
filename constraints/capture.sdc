# MODE
# Scan capture: every flip-flop takes its functional input and the resets
# bypass their synchronizers. The clock gates' test enable (SCE of sdlclkp in
# clock_gate) is scan_en alone, so each gate follows its functional enable and
# keeps its gating check.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# CLOCKS
# The tester runs both clock ports at 25 MHz and in phase, as in shift.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name axi_clk -period 40.0 [get_ports axi_clk]

source [file join [file dirname [info script]] common.sdc]

# SCAN
# The scan ports keep the shift budget. Chains 0 to 6 are on clk and chain 7
# on axi_clk.
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en test_mode}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 10.0 $scan_core_inputs
set_input_delay {*}$core_clock -min 0.0 $scan_core_inputs
set_output_delay {*}$core_clock -max 10.0 $scan_core_outputs
set_output_delay {*}$core_clock -min 0.0 $scan_core_outputs

set_input_delay {*}$axi_clock -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$axi_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_clock -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$axi_clock -min 0.0 [get_ports {scan_out[7]}]
