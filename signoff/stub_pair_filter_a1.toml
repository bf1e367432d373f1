include = ["signoff/stub_pair_filter.limits.toml", "signoff/stub_pair_filter_shared.toml"]
name = "stub_pair_filter_a1"
design = "eco/stub_pair_filter_a1.json"

# Revision A1's copy of the sources and its layout, built by make a1-*.
[vars]
layout = "build/a1/pnr"

[files]
synth = "build/a1/synth/stub_pair_filter.v"
def = "$layout/7_eco.def"
gds = "$layout/7_eco.gds"

# Revision A1 is the base's first metal revision: its cells, their places and
# the fill are the base's, and only wires and vias up to via2 may change.
[frozen]
start = "build/pnr/7_eco.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["via3", "met4", "via4", "met5"]
reason = "Revision A1 makes the lane mask from spare cells by metal alone, and reuses the base's masks from via3 up, the power grid among them, so only met1 to met3 and the vias below met4 change."

# FAULTS
# The project's own checks, each on a copy with a planted fault. A layout
# file is named old to make (-o), so that the check reads it as it stands and
# no layout stage starts in the copy. The reset check reads revision A1's
# patched sources.

[[fault]]
name = "scan_chain_cut"
build = "tclsh scripts/netlist_fault.tcl cut_chain $layout/7_eco.v $layout/7_eco.v $layout/scan_chains.txt 7 100"
command = "make scan-shift PNR_DIR=$layout"
says = "flops  FAIL"
needs = ["$layout/7_eco.v", "$layout/scan_chains.txt"]

[[fault]]
name = "scan_gate_without_test_enable"
build = "tclsh scripts/netlist_fault.tcl tie_pin $layout/7_eco.v $layout/7_eco.v 'gen_row[0].u_row.u_active_gate.u_cell' SCE 0"
command = "make scan-shift PNR_DIR=$layout"
says = "flops  FAIL"
needs = ["$layout/7_eco.v", "$layout/scan_chains.txt"]

[[fault]]
name = "xprop_pair_valid_netlist"
build = "tclsh scripts/netlist_fault.tcl tie_pin $layout/7_eco.v $layout/7_eco.v 'u_queue.pair_valid$_DFFE_PN0P_' RESET_B 1"
command = "make a1-xprop DFT_NETLIST=$layout/7_eco.v"
says = "xprop: netlist failed"
needs = ["$layout/7_eco.v"]

[[fault]]
patch = "tests/faults/pair_valid_no_reset.patch"
command = "make a1-xprop DFT_NETLIST=$layout/7_eco.v"
says = "xprop: rtl failed"
needs = ["$layout/7_eco.v"]

[[fault]]
patch = "tests/faults/axi_clock_on_bx_zero.patch"
command = "make clock-report PNR_DIR=$layout"
says = "axi_clk reaches no register"
needs = ["$layout/7_eco.odb"]

[[fault]]
name = "released_base_changed"
build = "tclsh tests/faults/layout_fault.tcl nudge_macro build/pnr/7_eco.def u_bank_3.u_sram.u_macro 1"
command = "make build/a1/pnr/base.checked PNR_DIR=$layout METAL_BASE=build/pnr METAL_DIGEST=eco/a1_base.sha256"
says = "differs from the released base"
needs = ["build/pnr/7_eco.def"]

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
