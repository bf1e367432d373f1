# The layout and simulation includes come later in name order, so the paths
# that prerequisites here need are set with the same defaults.
PNR_DIR ?= build/pnr
SIM_DIR ?= build/sim

DFT_DIR     ?= build/dft
DFT_TIMEOUT ?= 600
DFT_THREADS ?= 3

# Layout files are read as they stand and never rebuilt from here, because a
# check should not start a layout stage.
DFT_LAYOUT_NETLIST := $(firstword $(wildcard $(PNR_DIR)/7_eco.v $(PNR_DIR)/6_final.v) $(PNR_DIR)/3_place.v)
DFT_NETLIST  ?= $(DFT_LAYOUT_NETLIST)
DFT_CHAINS   ?= $(PNR_DIR)/scan_chains.txt
CLOCK_LAYOUT ?= $(firstword $(wildcard $(PNR_DIR)/7_eco.odb $(PNR_DIR)/6_final.odb) $(PNR_DIR)/4_cts.odb)
CLOCK_SDC    ?= constraints/func.sdc

# KIT MODELS
DFT_CELL_MODELS := $(KIT_DIR)/sky130_fd_sc_hd/verilog/primitives.v $(KIT_DIR)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
DFT_SRAM_MODEL  := $(KIT_DIR)/sky130_sram_macros/verilog/$(SRAM).v
DFT_LIBRARY_CELLS  := $(SIM_DIR)/cells/library_cells.v
DFT_DEFINES     := --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY=
DFT_POPPY       := timeout $(DFT_TIMEOUT) poppy sim --seed 1 --threads $(DFT_THREADS) --build-threads $(DFT_THREADS) \
  --cache $(DFT_DIR)/poppy-cache

.PHONY: scan-shift xprop clock-report dft-faults

# SCAN SHIFT
scan-shift: tests/scan_shift_tb.sv scripts/scan_chain_table.tcl
	@mkdir -p $(DFT_DIR)
	@test -r $(DFT_NETLIST) || { echo "scan-shift: no netlist $(DFT_NETLIST)"; exit 1; }
	@test -r $(DFT_CHAINS) || { echo "scan-shift: no chain list $(DFT_CHAINS)"; exit 1; }
	@test ! $(DFT_CHAINS) -nt $(DFT_NETLIST) || { echo "scan-shift: $(DFT_CHAINS) is newer than $(DFT_NETLIST)"; exit 1; }
	tclsh scripts/scan_chain_table.tcl $(DFT_CHAINS) $(DFT_DIR)/scan_chains.svh
	printf '%s\n' $(DFT_DEFINES) -nospecify -I$(abspath $(DFT_DIR)) $(abspath $(DFT_CELL_MODELS) $(DFT_SRAM_MODEL) \
	  $(DFT_NETLIST) tests/scan_shift_tb.sv) > $(DFT_DIR)/scan_shift.f
	@echo "scan-shift: $(DFT_NETLIST)"
	@$(DFT_POPPY) -f $(DFT_DIR)/scan_shift.f --top scan_shift_tb > $(DFT_DIR)/scan_shift.log 2>&1 && status=0 || status=$$?; \
	  grep -E '^chain |^SCAN SHIFT' $(DFT_DIR)/scan_shift.log || true; \
	  [ $$status -eq 0 ] && grep -q '^SCAN SHIFT PASS$$' $(DFT_DIR)/scan_shift.log \
	  || { echo "scan-shift: failed (exit $$status), see $(DFT_DIR)/scan_shift.log"; exit 1; }

# FOUR-STATE RESET CHECK
# The RTL runs with the models of the cells it instantiates cut from the kit,
# the netlist with the whole cell library.
XPROP_RTL_DIR ?= rtl
XPROP_RTL := $(patsubst rtl/%,$(XPROP_RTL_DIR)/%,$(RTL_FILES))
XPROP_TB  ?= tests/xprop_tb.sv

xprop: $(XPROP_TB) $(DFT_LIBRARY_CELLS)
	@mkdir -p $(DFT_DIR)
	@test -r $(DFT_NETLIST) || { echo "xprop: no netlist $(DFT_NETLIST)"; exit 1; }
	printf '%s\n' $(DFT_DEFINES) $(abspath $(XPROP_RTL) $(DFT_SRAM_MODEL) $(DFT_LIBRARY_CELLS) $(XPROP_TB)) \
	  > $(DFT_DIR)/xprop_rtl.f
	printf '%s\n' $(DFT_DEFINES) -nospecify $(abspath $(DFT_CELL_MODELS) $(DFT_SRAM_MODEL) $(DFT_NETLIST) \
	  $(XPROP_TB)) > $(DFT_DIR)/xprop_netlist.f
	@failed=0; for view in rtl netlist; do \
	  log=$(DFT_DIR)/xprop_$$view.log; \
	  $(DFT_POPPY) -f $(DFT_DIR)/xprop_$$view.f --top xprop_tb > $$log 2>&1 && status=0 || status=$$?; \
	  case $$view in rtl) echo "xprop: RTL in $(XPROP_RTL_DIR)";; *) echo "xprop: netlist $(DFT_NETLIST)";; esac; \
	  grep -E 'known in|UNKNOWN in|pairs taken|^ERROR|XPROP' $$log | sed 's/^/  /' || true; \
	  [ $$status -eq 0 ] && grep -q '^XPROP PASS$$' $$log || { echo "xprop: $$view failed (exit $$status), see $$log"; failed=1; }; \
	done; exit $$failed

# CLOCK TREE REPORT
# The layout tool reads its own database and runs the report's OpenROAD commands.
clock-report: scripts/clock_report.tcl
	@mkdir -p $(DFT_DIR)
	@echo "clock-report: $(CLOCK_LAYOUT)"
	@PLATFORM_DIR=$(PNR_PLATFORM) RESULTS_DIR=$(PNR_DIR) CLOCK_LAYOUT=$(CLOCK_LAYOUT) CLOCK_SDC=$(CLOCK_SDC) \
	  timeout $(DFT_TIMEOUT) $(PNR_TOOL) -no_splash -exit -threads $(DFT_THREADS) scripts/clock_report.tcl \
	  > $(DFT_DIR)/clock_report.log 2>&1 && status=0 || status=$$?; \
	  sed -n '/^Clock insertion/,$$p; /^clock_report:/p' $(DFT_DIR)/clock_report.log; \
	  [ $$status -eq 0 ] && grep -q '^mean clk - mean axi_clk' $(DFT_DIR)/clock_report.log \
	  || { echo "clock-report: failed (exit $$status), see $(DFT_DIR)/clock_report.log"; exit 1; }

# FAULTY COPIES
# Copies with a known fault, on which each check must fail:
#   make dft-faults
#   make scan-shift DFT_NETLIST=build/dft/faults/cut_chain.v
#   make scan-shift DFT_NETLIST=build/dft/faults/gate_without_test_enable.v
#   make xprop DFT_NETLIST=build/dft/faults/pair_valid_no_reset.v
#   make xprop XPROP_RTL_DIR=build/dft/faults/rtl
#   make clock-report CLOCK_SDC=build/dft/faults/axi_clock_on_bx_zero.sdc
dft-faults: scripts/netlist_fault.tcl
	@mkdir -p $(DFT_DIR)/faults/rtl
	tclsh scripts/netlist_fault.tcl cut_chain $(DFT_LAYOUT_NETLIST) $(DFT_DIR)/faults/cut_chain.v $(DFT_CHAINS) 3 600
	tclsh scripts/netlist_fault.tcl tie_pin $(DFT_LAYOUT_NETLIST) $(DFT_DIR)/faults/gate_without_test_enable.v \
	  'gen_row[0].u_row.u_active_gate.u_cell' SCE 0
	tclsh scripts/netlist_fault.tcl tie_pin $(DFT_LAYOUT_NETLIST) $(DFT_DIR)/faults/pair_valid_no_reset.v \
	  'u_queue.pair_valid$$_DFFE_PP0P_' RESET_B 1
	cp $(RTL_FILES) $(DFT_DIR)/faults/rtl/
	sed -i "/pair_valid <= 1'b0;/d" $(DFT_DIR)/faults/rtl/pair_queue.sv
	! cmp -s rtl/pair_queue.sv $(DFT_DIR)/faults/rtl/pair_queue.sv
	printf '%s\n' 'create_clock -name clk -period 12.5 [get_ports clk]' \
	  'create_clock -name axi_clk -period 25.0 [get_ports bx_zero]' > $(DFT_DIR)/faults/axi_clock_on_bx_zero.sdc
