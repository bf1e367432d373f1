include = ["signoff/stub_pair_filter.limits.toml", "signoff/stub_pair_filter_shared.toml"]
name = "stub_pair_filter_revb"
design = "eco/stub_pair_filter_revb.json"

# Revision B's copy of the sources and its layout, built by make revb-*.
[vars]
layout = "build/revb/pnr"

[files]
synth = "build/revb/synth/stub_pair_filter.v"
def = "$layout/7_eco.def"
gds = "$layout/7_eco.gds"

# Revision B must drop into the place of the base revision.
[frozen]
start = "build/pnr/7_eco.def"
keep = ["pins", "pin_order", "outline"]
reason = "Revision B keeps the base revision's outline, pins and pin order, and rebuilds the macros, the placement and the clock tree."

# FAULTS
# The project's own checks, each on a copy with a planted fault. A layout
# file is named old to make (-o), so that the check reads it as it stands and
# no layout stage starts in the copy. The reset check and the floorplan check
# read revision B's patched sources and flow settings.

[[fault]]
name = "scan_chain_cut"
build = "tclsh scripts/netlist_fault.tcl cut_chain $layout/7_eco.v $layout/7_eco.v $layout/scan_chains.txt 3 600"
command = "make scan-shift PNR_DIR=$layout"
says = "flops  FAIL"
needs = ["$layout/7_eco.v"]

[[fault]]
name = "scan_gate_without_test_enable"
build = "tclsh scripts/netlist_fault.tcl tie_pin $layout/7_eco.v $layout/7_eco.v 'gen_row[0].u_row.u_active_gate.u_cell' SCE 0"
command = "make scan-shift PNR_DIR=$layout"
says = "flops  FAIL"
needs = ["$layout/7_eco.v"]

[[fault]]
name = "xprop_pair_valid_netlist"
build = "tclsh scripts/netlist_fault.tcl tie_pin $layout/7_eco.v $layout/7_eco.v 'u_queue.pair_valid$_DFFE_PN0P_' RESET_B 1"
command = "make revb-xprop DFT_NETLIST=$layout/7_eco.v"
says = "xprop: netlist failed"
needs = ["$layout/7_eco.v"]

[[fault]]
patch = "tests/faults/pair_valid_no_reset.patch"
command = "make revb-xprop DFT_NETLIST=$layout/7_eco.v"
says = "xprop: rtl failed"
needs = ["$layout/7_eco.v"]

[[fault]]
patch = "tests/faults/axi_clock_on_bx_zero.patch"
command = "make clock-report PNR_DIR=$layout"
says = "axi_clk reaches no register"
needs = ["$layout/7_eco.odb"]

[[fault]]
name = "floorplan_bus_order"
build = "tclsh tests/faults/layout_fault.tcl swap_pins $layout/3_place.def 'stub_data[0]' 'stub_data[1]'"
command = "make build/revb/src.applied && make check-floorplan PNR_DIR=$layout PNR_FLOW=build/revb/src/flow -o $layout/1_floorplan.def -o $layout/3_place.def -o $layout/scan_chains.txt"
says = "bus stub_data is out of bit order"
needs = ["$layout/1_floorplan.def", "$layout/3_place.def"]

[[fault]]
name = "placed_macro_off_grid"
build = "tclsh tests/faults/layout_fault.tcl nudge_macro $layout/3_place.def u_bank_3.u_sram.u_macro 1"
command = "make check-placed PNR_DIR=$layout PLACED_DEF=$layout/3_place.def -o $layout/3_place.def"
says = "u_bank_3.u_sram.u_macro is off the manufacturing grid"
needs = ["$layout/3_place.def"]

[[fault]]
name = "sram_address_slew"
build = "tclsh tests/faults/layout_fault.tcl load_pin $layout/parasitics/7_eco/slow.spef u_bank_0.u_sram.u_macro 'addr1[0]' 100"
command = "make check-sram-slew PNR_DIR=$layout -o $layout/7_eco.def -o $layout/parasitics/7_eco/slow.spef"
says = "FAIL  addr1"
needs = ["$layout/7_eco.def", "$layout/parasitics/7_eco/slow.spef"]

[[fault]]
name = "sram_read_clock_late"
build = "tclsh tests/faults/layout_fault.tcl load_pin $layout/parasitics/7_eco/slow.spef 'u_bank_0.read_data[0]$_DFF_P_' CLK 100"
command = "make check-sram-hold PNR_DIR=$layout -o $layout/7_eco.def -o $layout/parasitics/7_eco/slow.spef -o $layout/parasitics/7_eco/fast.spef"
says = "check_sram_hold: FAIL at ss_100C_1v60"
needs = ["$layout/7_eco.def", "$layout/parasitics/7_eco/slow.spef", "$layout/parasitics/7_eco/fast.spef"]
