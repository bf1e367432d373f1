SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

TOP := stub_pair_filter

# SOURCES
RTL_FILES ?= rtl/spf_pkg.sv $(filter-out rtl/spf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILE := constraints/flow.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

# KIT
PDK_ROOT ?= /opt/pdk
KIT_DIR := $(PDK_ROOT)/sky130A/libs.ref
LIB_SLOW := $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_FAST := $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
TECH_LEF := $(KIT_DIR)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF := $(KIT_DIR)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LEF := $(KIT_DIR)/sky130_sram_macros/lef/$(SRAM).lef
SRAM_LIB := $(KIT_DIR)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib

# BUILD
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
PLACED_DEF ?= build/pnr/3_place.def
PLACED_NETLIST ?= build/pnr/3_place.v

include $(sort $(wildcard tools/*.mk))

# SIGN-OFF
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_EARLY_DIR := build/signoff-early
SIGNOFF_CORES ?= 4

.PHONY: signoff-bench signoff-early check

SIGNOFF_BENCH_CHECKS ?= lock,design,bench,coverage,mutants

signoff-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only $(SIGNOFF_BENCH_CHECKS) --out $(SIGNOFF_EARLY_DIR)/bench

signoff-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED_DEF) --out $(SIGNOFF_EARLY_DIR)/placed

# The landing check: the testbench, the flow through global placement, the
# floorplan rules, macros and supplies, equivalence of the placed netlist and
# the constraints on the placed design, in that order, then revision B's
# testbench runs. Equivalence runs in full every time, and a miss lets the
# check go on only while signoff/pending lists it.
check:
	$(MAKE) signoff-bench
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) check-placed
	$(MAKE) equivalence || grep -q '^equivalence ' signoff/pending
	$(MAKE) signoff-early
	$(MAKE) revb-signoff-bench SIGNOFF_BENCH_CHECKS=lock,design,bench

# The full sign-off of both revisions: every result from a clean checkout, the
# project's own checks of what the command does not judge, the command itself,
# and the hand-off views.
.PHONY: signoff signoff-level
signoff:
	$(MAKE) signoff-level
	$(MAKE) revb-signoff-level

signoff-level:
	$(MAKE) synth
	$(MAKE) final gds eco picture final-picture
	$(MAKE) check-floorplan check-placed check-sram-slew check-final
	$(MAKE) scan-shift xprop clock-report
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)
	$(MAKE) handoff

# The README's pictures, drawn from the final layout (make doc-picture
# PNR_DIR=... for a copy of it, make revb-doc-picture for revision B).
DOC_PICTURE ?= doc/layout.png


# HAND-OFF VIEWS
# Timing views and parasitics for each corner, each corner in a session of its
# own, and the SDC of each mode, the abstract, netlist and GDS of the final
# layout.
HANDOFF_DIR     ?= build/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_FILES   := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib) \
  $(HANDOFF_DIR)/$(TOP)_shift.sdc $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).v
HANDOFF_ENV = $(PNR_ENV) HANDOFF_DIR=$(HANDOFF_DIR)

.PHONY: handoff
handoff: $(HANDOFF_FILES)

$(HANDOFF_DIR)/$(TOP)_ss_100C_1v60.lib: HANDOFF_VIEWS := timing sdc abstract
$(HANDOFF_DIR)/$(TOP)_%.lib: HANDOFF_VIEWS ?= timing
$(HANDOFF_DIR)/$(TOP)_%.lib: $(PNR_DIR)/7_eco.odb $(PNR_FLOW)/handoff.tcl $(SDC_FILES)
	@mkdir -p $(@D)
	$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_MODE=func HANDOFF_SDC=constraints/func.sdc HANDOFF_VIEWS="$(HANDOFF_VIEWS)" \
	  $(PNR_TOOL) -exit $(PNR_FLOW)/handoff.tcl > $(HANDOFF_DIR)/$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/$*.log; exit 1; }
	@grep -h "^worst slack" $(HANDOFF_DIR)/$*.log || true

$(HANDOFF_DIR)/$(TOP)_shift.sdc: $(PNR_DIR)/7_eco.odb $(PNR_FLOW)/handoff.tcl $(SDC_FILES)
	@mkdir -p $(@D)
	$(HANDOFF_ENV) HANDOFF_CORNER=ss_100C_1v60 HANDOFF_MODE=shift HANDOFF_SDC=constraints/shift.sdc HANDOFF_VIEWS=sdc \
	  $(PNR_TOOL) -exit $(PNR_FLOW)/handoff.tcl > $(HANDOFF_DIR)/shift.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/shift.log; exit 1; }

$(HANDOFF_DIR)/$(TOP).gds: $(PNR_DIR)/7_eco.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(PNR_DIR)/7_eco.v
	@mkdir -p $(@D)
	cp $< $@

# REVISION B
# The base files stay as they are. Revision B is a copy of the RTL, the model,
# the testbenches and the flow with the patches in eco/ applied, built in a
# folder of its own (make revb-synth, revb-eco, revb-sim, revb-handoff and so
# on). A copied file keeps its time while its content is unchanged, so a
# stage reruns only where a patch or a base file changed it.
REVB_DIR     := build/revb
REVB_SRC     := $(REVB_DIR)/src
REVB_PATCHES := $(sort $(wildcard eco/revb_*.patch))
REVB_BASE    := $(RTL_FILES) $(SIM_BENCH) $(wildcard tests/*.sv flow/*.tcl flow/settings/*.tcl)
REVB_VARS = RTL_FILES="$(addprefix $(REVB_SRC)/,$(RTL_FILES))" SIM_BENCH="$(addprefix $(REVB_SRC)/,$(SIM_BENCH))" \
  SIM_RUNS="$(SIM_RUNS) wide" SYNTH_DIR=$(REVB_DIR)/synth PNR_DIR=$(REVB_DIR)/pnr PNR_FLOW=$(REVB_SRC)/flow \
  PLACED_DEF=$(REVB_DIR)/pnr/3_place.def PLACED_NETLIST=$(REVB_DIR)/pnr/3_place.v SIM_DIR=$(REVB_DIR)/sim \
  DFT_DIR=$(REVB_DIR)/dft XPROP_RTL_DIR=$(REVB_SRC)/rtl XPROP_TB=$(REVB_SRC)/tests/xprop_tb.sv EQUIVALENCE_DIR=$(REVB_DIR)/equivalence \
  SIGNOFF_CONFIG=signoff/$(TOP)_revb.toml SIGNOFF_EARLY_DIR=$(REVB_DIR)/signoff-early HANDOFF_DIR=$(REVB_DIR)/handoff \
  DOC_PICTURE=doc/layout_revb.png

$(REVB_DIR)/src.applied: $(REVB_PATCHES) $(REVB_BASE)
	rm -rf $(REVB_DIR)/patching
	mkdir -p $(REVB_DIR)/patching $(REVB_SRC)
	cp -r rtl model tb tests flow $(REVB_DIR)/patching/
	for patch in $(REVB_PATCHES); do patch -p1 -s -d $(REVB_DIR)/patching < $$patch; done
	cd $(REVB_DIR)/patching && find . -type f | while read -r file; do \
	  cmp -s "$$file" "../src/$$file" || { mkdir -p "../src/$$(dirname "$$file")"; cp "$$file" "../src/$$file"; }; \
	done
	cd $(REVB_SRC) && find . -type f | while read -r file; do \
	  test -f "../patching/$$file" || rm "$$file"; \
	done
	rm -rf $(REVB_DIR)/patching
	touch $@

revb-%: $(REVB_DIR)/src.applied
	$(MAKE) $(REVB_VARS) $*
