PDK_ROOT   ?= /opt/pdk
SIM_DIR    ?= build/sim
SIM_PERIOD ?= 12.5
SIM_JOBS   ?= 3

# SOURCES
SIM_RTL    := $(RTL_FILES)
SIM_BENCH  := model/spf_model_pkg.sv tb/spf_tb_pkg.sv tb/spf_tb.sv
SIM_SRAM   := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
SIM_CELLS  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_LIBRARY_CELLS   := $(SIM_DIR)/cells/library_cells.v
SIM_FILES  := $(SIM_RTL) $(SIM_SRAM) $(SIM_LIBRARY_CELLS) $(SIM_BENCH)
SIM_DEFINES := -DFUNCTIONAL -DUNIT_DELAY=

# A run is named by its test and seed, so random-1 runs +test=random +seed=1
SIM_RUNS   := workload latency random-1 random-2 exact-3 ring slots resets bx_zero registers output random-4 schedule
RUN        ?= $(SIM_RUNS)

.PHONY: sim sim-verilator sim-poppy model-check

sim: sim-verilator sim-poppy

# KIT MODELS
# The models of the library cells that the RTL instantiates (the clock gate,
# and in revision B the reset bypass mux) are cut out of the kit's cell
# library at run time, with the primitives they use. The tie cell of the
# revision number gets two constant assignments in place of the kit's pull
# primitives, which the two-state simulator drove high on the first tie cell
# only, so that revision A1 read ID 0x53504600.
$(SIM_LIBRARY_CELLS): $(SIM_CELLS)/sky130_fd_sc_hd.v $(SIM_CELLS)/primitives.v
	@mkdir -p $(@D)
	for udp in DLATCH_P MUX_2TO1; do \
	  sed -n "/^\`ifndef SKY130_FD_SC_HD__UDP_$${udp}_V\$$/,/^\`endif  \/\/ SKY130_FD_SC_HD__UDP_$${udp}_V\$$/p" \
	    $(SIM_CELLS)/primitives.v; \
	done > $@.tmp
	for cell in SDLCLKP_1 SDLCLKP_2 SDLCLKP_4 MUX2_1; do \
	  sed -n "/^\`ifndef SKY130_FD_SC_HD__$${cell}_V\$$/,/^\`endif  \/\/ SKY130_FD_SC_HD__$${cell}_V\$$/p" \
	    $(SIM_CELLS)/sky130_fd_sc_hd.v >> $@.tmp; \
	done
	grep -q 'module sky130_fd_sc_hd__sdlclkp_1' $@.tmp
	grep -q 'module sky130_fd_sc_hd__mux2_1' $@.tmp
	printf '%s\n' 'module sky130_fd_sc_hd__conb_1 (output HI, output LO);' '  assign HI = 1'"'"'b1;' \
	  '  assign LO = 1'"'"'b0;' 'endmodule' >> $@.tmp
	grep -q 'primitive sky130_fd_sc_hd__udp_dlatch' $@.tmp
	grep -q 'primitive sky130_fd_sc_hd__udp_mux_2to1' $@.tmp
	mv $@.tmp $@

# VERILATOR
SIM_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps --top-module spf_tb -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique $(SIM_DEFINES)

$(SIM_DIR)/verilator/bench: $(SIM_FILES)
	@mkdir -p $(@D)
	verilator $(SIM_VERILATOR_FLAGS) --Mdir $(@D)/obj --build-jobs $(SIM_JOBS) -o ../bench $(SIM_FILES) > $(@D)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(@D)/build.log; exit 1; }

sim-verilator: $(SIM_DIR)/verilator/bench
	@failed=0; for run in $(RUN); do \
	  case $$run in *-*) plusargs="+test=$${run%%-*} +seed=$${run#*-}";; *) plusargs="+test=$$run";; esac; \
	  log=$(SIM_DIR)/verilator/$$run.log; start=$$(date +%s.%N); \
	  $(SIM_DIR)/verilator/bench +verilator+seed+1 $$plusargs +period_ns=$(SIM_PERIOD) > $$log 2>&1 && status=0 || status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1 || true); \
	  printf 'verilator %-10s %6.1f s  %s\n' $$run $$seconds "$${verdict:-no verdict}"; \
	  [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log || failed=1; \
	done; exit $$failed

# POPPY
# Four-state by default; POPPY_FLAGS can ask for a random two-state start, for example
# POPPY_FLAGS="--two-state=random:7 --two-state-module stub_pair_filter".
POPPY_FLAGS ?=
POPPY_SEED  ?= 1

$(SIM_DIR)/poppy/files.f: $(SIM_FILES)
	@mkdir -p $(@D)
	printf '%s\n' --timescale 1ns/1ps $(SIM_DEFINES) $(abspath $(SIM_FILES)) > $@

sim-poppy: $(SIM_DIR)/poppy/files.f
	@failed=0; for run in $(RUN); do \
	  case $$run in *-*) plusargs="+test=$${run%%-*} +seed=$${run#*-}";; *) plusargs="+test=$$run";; esac; \
	  log=$(SIM_DIR)/poppy/$$run.log; start=$$(date +%s.%N); \
	  poppy sim -f $(SIM_DIR)/poppy/files.f --top spf_tb --seed $(POPPY_SEED) --threads 1 --cache $(SIM_DIR)/poppy/cache \
	    $(POPPY_FLAGS) $$plusargs +period_ns=$(SIM_PERIOD) > $$log 2>&1 && status=0 || status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1 || true); \
	  printf 'poppy     %-10s %6.1f s  %s\n' $$run $$seconds "$${verdict:-no verdict}"; \
	  [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log || failed=1; \
	done; exit $$failed

# MODEL SELF-CHECK
$(SIM_DIR)/model/check: rtl/spf_pkg.sv model/spf_model_pkg.sv model/spf_model_check.sv
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module spf_model_check \
	  --Mdir $(@D)/obj -o ../check $^ > $(@D)/build.log 2>&1 || { grep -m 5 '%Error' $(@D)/build.log; exit 1; }

model-check: $(SIM_DIR)/model/check
	$(SIM_DIR)/model/check | tee $(SIM_DIR)/model/check.log
	grep -q '^MODEL PASS$$' $(SIM_DIR)/model/check.log
