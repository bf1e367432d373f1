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
# the constraints on the placed design, in that order, then the testbench
# runs of revisions B and A1. Equivalence runs in full every time, and a miss
# lets the check go on only while signoff/pending lists it.
check:
	$(MAKE) signoff-bench
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) check-placed
	$(MAKE) equivalence || grep -q '^equivalence ' signoff/pending
	$(MAKE) signoff-early
	$(MAKE) revb-signoff-bench SIGNOFF_BENCH_CHECKS=lock,design,bench
	$(MAKE) a1-signoff-bench SIGNOFF_BENCH_CHECKS=lock,design,bench

# The full sign-off of the three levels: every result from a clean checkout, the
# project's own checks of what the command does not judge, the command itself,
# and the hand-off views. SIGNOFF_FLAGS passes --release or --record on.
SIGNOFF_FLAGS ?=
SIGNOFF_UNSET := RTL_FILES SIM_BENCH SIM_RUNS SYNTH_DIR PNR_DIR PNR_FLOW PLACED_DEF PLACED_NETLIST SIM_DIR \
  DFT_DIR XPROP_RTL_DIR XPROP_TB EQUIVALENCE_DIR SIGNOFF_CONFIG SIGNOFF_EARLY_DIR HANDOFF_DIR HANDOFF_BASE \
  DOC_PICTURE SIGNOFF_FLAGS SIGNOFF_CORES METAL_BASE METAL_DIGEST

# Two jobs run side by side. Revision B's sign-off compares its layout with
# the base's and its hand-off with the base's views, and revision A1 starts
# from the base's final layout, so both wait for the base's level.
.PHONY: signoff signoff-level signoff-build signoff-judge
signoff:
	$(MAKE) -j2 signoff-level revb-signoff-build
	$(MAKE) -j2 revb-signoff-judge a1-signoff-level

# A metal revision builds only its last stage on the base's layout, so the
# stages and checks of the earlier layout stages are left out there.
LEVEL_LAYOUT := $(if $(METAL_BASE),eco,final gds eco picture final-picture)
LEVEL_CHECKS := $(if $(METAL_BASE),check-floorplan check-sram-slew check-sram-hold check-final,check-floorplan check-placed check-sram-slew check-sram-hold check-final)

# Within a level every step runs alone (-j1), also under make signoff.
signoff-level:
	$(MAKE) -j1 signoff-build
	$(MAKE) -j1 signoff-judge

signoff-build:
	$(MAKE) -j1 synth
	$(MAKE) -j1 $(LEVEL_LAYOUT)
	$(MAKE) -j1 $(LEVEL_CHECKS)
	$(MAKE) -j1 scan-shift xprop clock-report equivalence-final

signoff-judge:
	@# Sign-off's faults run make in copies of the project, so the command
	@# starts without this make's flags and command-line variables, which
	@# make also exports.
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(addprefix -u ,$(SIGNOFF_UNSET)) \
	  signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) -j1 handoff

# The README's pictures, drawn from the final layout (make doc-picture
# PNR_DIR=... for a copy of it, make revb-doc-picture for revision B).
DOC_PICTURE ?= doc/layout.png


# HAND-OFF VIEWS
# One folder that chip integration takes as it is: the final database, DEF,
# GDS and netlist, the abstract, a timing model and parasitics for each
# corner, the SDC of each mode, and the timing reports of the sign-off run
# that judged this layout. Revision B's folder also holds the base's abstract
# and sign-off's comparison of the two.
HANDOFF_DIR      ?= build/handoff
HANDOFF_LAYOUT   ?= $(PNR_DIR)
HANDOFF_NAME      = $(basename $(notdir $(SIGNOFF_CONFIG)))
HANDOFF_SIGNOFF  ?= build/signoff/$(HANDOFF_NAME)
HANDOFF_BASE     ?=
REVB_HANDOFF_DIR ?= build/revb/handoff
HANDOFF_CORNERS  := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES    := func shift capture
HANDOFF_REPORTS  := setup.rpt hold.rpt effective.sdc
ARCS_DIR         ?= build/compare_arcs

HANDOFF_LAYOUT_FILES := $(foreach view,odb def gds v,$(HANDOFF_DIR)/$(TOP).$(view))
HANDOFF_FILES := $(HANDOFF_LAYOUT_FILES) $(HANDOFF_DIR)/scan_chains.txt $(HANDOFF_DIR)/$(TOP).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib $(HANDOFF_DIR)/$(TOP)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc)
HANDOFF_ENV = PLATFORM_DIR=$(PNR_PLATFORM) RESULTS_DIR=$(HANDOFF_LAYOUT) NUM_CORES=$(PNR_THREADS) DESIGN_NAME=$(TOP) \
  HANDOFF_DIR=$(HANDOFF_DIR)

.PHONY: handoff handoff-timing handoff-frozen
handoff: $(HANDOFF_FILES) handoff-timing handoff-arcs $(if $(HANDOFF_BASE),handoff-frozen)
	@{ printf '%s\n' "$$HANDOFF_INDEX"; \
	  test -z "$(HANDOFF_BASE)" || printf '%s\n' "$$HANDOFF_INDEX_BASE"; \
	  echo; \
	  echo "layout    $(HANDOFF_LAYOUT), DEF sha256 $$(sha256sum < $(HANDOFF_DIR)/$(TOP).def | cut -d' ' -f1)"; \
	  echo "sign-off  $(HANDOFF_SIGNOFF), $$(jq -r '"\(.name) \(.verdict)"' $(HANDOFF_DIR)/timing/report.json)"; \
	  gds=$$(sha256sum < $(HANDOFF_DIR)/$(TOP).gds | cut -d' ' -f1); \
	  grep -q $$gds $(HANDOFF_DIR)/timing/report.json && judged="read by that run" || judged="NOT the file that run read"; \
	  echo "GDS       sha256 $$gds, $$judged"; \
	} > $(HANDOFF_DIR)/README.txt
	@tail -1 $(HANDOFF_DIR)/README.txt

# MODELS AGAINST SIGN-OFF
# Every port arc of the written models against sign-off's timing of the same
# layout (integration notes, Timing views against sign-off). An optimistic
# arc, or a report or path that can't be read, stops the hand-off.
.PHONY: handoff-arcs
handoff-arcs: $(HANDOFF_FILES) handoff-timing
	@mkdir -p $(ARCS_DIR)
	status=0; python3 scripts/compare_arcs.py --work $(ARCS_DIR) $(HANDOFF_NAME)=$(HANDOFF_DIR) \
	  > $(ARCS_DIR)/$(HANDOFF_NAME).rst || status=$$?; \
	  grep -h "^Optimistic arcs" $(ARCS_DIR)/$(HANDOFF_NAME).rst || true; exit $$status

# LAYOUT
# The layout is read as it stands and never rebuilt from here, so that a
# hand-off of a copied layout cannot start a layout stage. A copy keeps its
# time while its content is unchanged.
$(HANDOFF_LAYOUT_FILES): FORCE
	@mkdir -p $(@D)
	@test -r $(HANDOFF_LAYOUT)/7_eco$(suffix $@) || { echo "handoff: no $(HANDOFF_LAYOUT)/7_eco$(suffix $@)"; exit 1; }
	@cmp -s $(HANDOFF_LAYOUT)/7_eco$(suffix $@) $@ || cp $(HANDOFF_LAYOUT)/7_eco$(suffix $@) $@

$(HANDOFF_DIR)/scan_chains.txt: FORCE
	@mkdir -p $(@D)
	@test -r $(HANDOFF_LAYOUT)/scan_chains.txt || { echo "handoff: no $(HANDOFF_LAYOUT)/scan_chains.txt"; exit 1; }
	@cmp -s $(HANDOFF_LAYOUT)/scan_chains.txt $@ || cp $(HANDOFF_LAYOUT)/scan_chains.txt $@

# PARASITICS
# The final layout's extraction with each corner's rules
HANDOFF_RC := ss_100C_1v60:slow tt_025C_1v80:typical ff_n40C_1v95:fast
define handoff_spef
$(HANDOFF_DIR)/$(TOP)_$(1).spef: FORCE
	@mkdir -p $$(@D)
	@test -r $(HANDOFF_LAYOUT)/parasitics/7_eco/$(2).spef || { echo "handoff: no $(HANDOFF_LAYOUT)/parasitics/7_eco/$(2).spef"; exit 1; }
	@cmp -s $(HANDOFF_LAYOUT)/parasitics/7_eco/$(2).spef $$@ || cp $(HANDOFF_LAYOUT)/parasitics/7_eco/$(2).spef $$@
endef
$(foreach pair,$(HANDOFF_RC),$(eval $(call handoff_spef,$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair))))))

# PORT PATHS
# The worst path of every port, edge and clock at each corner, timed by the
# session that sign-off times the block with, on the hand-off's DEF and
# parasitics. The timing models are held against these figures.
HANDOFF_FIGURES := $(foreach corner,$(HANDOFF_CORNERS),$(ARCS_DIR)/$(HANDOFF_NAME)/$(corner)/figures.tsv)
$(HANDOFF_FIGURES) &: $(HANDOFF_DIR)/$(TOP).def $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef) \
  $(SDC_FILES) scripts/compare_arcs.py scripts/port_timing.tcl
	python3 scripts/compare_arcs.py --work $(ARCS_DIR) --figures $(HANDOFF_NAME)=$(HANDOFF_DIR)

# TIMING VIEWS
# Each corner in a session of its own, in the functional mode. The abstract
# comes with the slow corner.
$(HANDOFF_DIR)/$(TOP)_ss_100C_1v60.lib: HANDOFF_VIEWS := timing abstract
$(HANDOFF_DIR)/$(TOP)_%.lib: HANDOFF_VIEWS ?= timing
$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DIR)/$(TOP).odb $(PNR_FLOW)/handoff.tcl $(SDC_FILES) \
  $(foreach rc,slow typical fast,$(HANDOFF_LAYOUT)/parasitics/7_eco/$(rc).spef) $(ARCS_DIR)/$(HANDOFF_NAME)/%/figures.tsv
	@mkdir -p $(HANDOFF_DIR)/logs
	$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_MODE=func HANDOFF_SDC=constraints/func.sdc HANDOFF_VIEWS="$(HANDOFF_VIEWS)" \
	  HANDOFF_FIGURES=$(ARCS_DIR)/$(HANDOFF_NAME)/$*/figures.tsv \
	  $(PNR_TOOL) -exit $(PNR_FLOW)/handoff.tcl > $(HANDOFF_DIR)/logs/$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/$*.log; exit 1; }
	@grep -h "^worst slack\|^calibration:" $(HANDOFF_DIR)/logs/$*.log || true
$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_DIR)/$(TOP)_ss_100C_1v60.lib
	@test -f $@

# MODE CONSTRAINTS
$(HANDOFF_DIR)/$(TOP)_%.sdc: $(HANDOFF_DIR)/$(TOP).odb $(PNR_FLOW)/handoff.tcl $(SDC_FILES)
	@mkdir -p $(HANDOFF_DIR)/logs
	$(HANDOFF_ENV) HANDOFF_CORNER=ss_100C_1v60 HANDOFF_MODE=$* HANDOFF_SDC=constraints/$*.sdc HANDOFF_VIEWS=sdc \
	  $(PNR_TOOL) -exit $(PNR_FLOW)/handoff.tcl > $(HANDOFF_DIR)/logs/$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/$*.log; exit 1; }

# SIGN-OFF TIMING
# Copied from the sign-off run of this layout every time, so that a missing
# or foreign run stops the hand-off. The run must be of this revision's
# configuration and have read this DEF.
handoff-timing: $(HANDOFF_DIR)/$(TOP).def
	@test -r $(HANDOFF_SIGNOFF)/report.json || { echo "handoff: no sign-off run in $(HANDOFF_SIGNOFF)"; exit 1; }
	@test "$$(jq -r .name $(HANDOFF_SIGNOFF)/report.json)" = $(HANDOFF_NAME) \
	  || { echo "handoff: $(HANDOFF_SIGNOFF) is no run of $(SIGNOFF_CONFIG)"; exit 1; }
	@grep -q "$$(sha256sum < $< | cut -d' ' -f1)" $(HANDOFF_SIGNOFF)/report.json \
	  || { echo "handoff: $(HANDOFF_SIGNOFF) did not judge $(HANDOFF_LAYOUT)/7_eco.def"; exit 1; }
	@rm -rf $(HANDOFF_DIR)/timing
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  mkdir -p $(HANDOFF_DIR)/timing/$$mode/$$corner; \
	  for report in $(HANDOFF_REPORTS); do \
	    cp $(HANDOFF_SIGNOFF)/timing/$$mode/$$corner/$$report $(HANDOFF_DIR)/timing/$$mode/$$corner/ \
	    || { echo "handoff: $(HANDOFF_SIGNOFF) has no $$mode/$$corner/$$report"; exit 1; }; \
	  done; done; done
	@cp $(HANDOFF_SIGNOFF)/report.json $(HANDOFF_DIR)/timing/report.json
	@jq -r '.checks | (.slack, .clocks) | .items[] | "\(.status)  \(.name)  \(.text)"' $(HANDOFF_SIGNOFF)/report.json \
	  > $(HANDOFF_DIR)/timing/slack.txt
	@echo "handoff: timing of $(HANDOFF_SIGNOFF), $$(jq -r .verdict $(HANDOFF_SIGNOFF)/report.json)"

# REVISION B AGAINST THE BASE
# Sign-off's frozen check compares pins, pin order and outline with the base's
# final layout. Its result goes beside both abstracts, and the base's abstract
# must come from that same layout.
handoff-frozen: $(HANDOFF_DIR)/$(TOP).def
	@test -r $(HANDOFF_BASE)/$(TOP).lef || { echo "handoff: no base abstract in $(HANDOFF_BASE)"; exit 1; }
	@! cmp -s $< $(HANDOFF_BASE)/$(TOP).def || { echo "handoff: $(HANDOFF_LAYOUT) holds the base's layout"; exit 1; }
	@grep -q "$$(sha256sum < $(HANDOFF_BASE)/$(TOP).def | cut -d' ' -f1)" $(HANDOFF_SIGNOFF)/report.json \
	  || { echo "handoff: $(HANDOFF_BASE) holds another layout than the one $(HANDOFF_SIGNOFF) compared with"; exit 1; }
	@jq -e '.checks.frozen.status | IN("pass", "fail")' $(HANDOFF_SIGNOFF)/report.json > /dev/null \
	  || { echo "handoff: $(HANDOFF_SIGNOFF) has no result of the frozen check"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)/base
	@cp $(HANDOFF_BASE)/$(TOP).lef $(HANDOFF_DIR)/base/$(TOP).lef
	@jq -r '.checks.frozen | "\(.status)  frozen", (.items[] | "\(.status)  \(.name)  \(.text)")' \
	  $(HANDOFF_SIGNOFF)/report.json > $(HANDOFF_DIR)/frozen.txt
	@cat $(HANDOFF_DIR)/frozen.txt

# INDEX
define HANDOFF_INDEX
Generated by make handoff. Do not edit, the next hand-off rewrites it.

$(TOP) hand-off views. The integration notes of the design tell how to
load them.

$(TOP).odb, $(TOP).def
    routed database, and the same as DEF
$(TOP).gds
    merged layout, top cell $(TOP), SRAM macros included
$(TOP).v
    final netlist, without tap and fill cells
scan_chains.txt
    clock, length and flops of each scan chain, in shift order
$(TOP).lef
    abstract with every pin, every layer blocked over the die, and VDD and
    VSS on the met4 and met5 straps
$(TOP)_<corner>.lib, $(TOP)_<corner>.spef
    timing model in func, derated and held against sign-off's port paths, and parasitics with
    that corner's RC rules
$(TOP)_func.sdc, $(TOP)_shift.sdc, $(TOP)_capture.sdc
    constraints of each mode, flat, at ss
timing/<mode>/<corner>/
    sign-off's setup.rpt and hold.rpt (worst paths of each group) and
    effective.sdc (port budgets as timed)
timing/report.json, timing/slack.txt
    the sign-off run's record, and its slack and clock items
logs/
    the sessions that wrote the views
endef

define HANDOFF_INDEX_BASE
base/$(TOP).lef
    abstract of the base revision, from $(HANDOFF_BASE)
frozen.txt
    sign-off's frozen check of pins, pin order and outline against the base
endef
export HANDOFF_INDEX HANDOFF_INDEX_BASE

# REVISION B
# The base files stay as they are. Revision B is a copy of the RTL, the model,
# the testbenches and the flow with the patches in eco/ applied, built in a
# folder of its own (make revb-synth, revb-eco, revb-sim, revb-handoff and so
# on). A copied file keeps its time while its content is unchanged, so a
# stage reruns only where a patch or a base file changed it.
REVB_DIR     := build/revb
REVB_SRC     := $(REVB_DIR)/src
REVB_PATCHES := $(sort $(wildcard eco/revb_*.patch))
BASE_SOURCES    := $(RTL_FILES) $(SIM_BENCH) $(wildcard tests/*.sv flow/*.tcl flow/settings/*.tcl)
REVB_VARS = RTL_FILES="$(addprefix $(REVB_SRC)/,$(RTL_FILES))" SIM_BENCH="$(addprefix $(REVB_SRC)/,$(SIM_BENCH))" \
  SIM_RUNS="$(SIM_RUNS) wide mask" SYNTH_DIR=$(REVB_DIR)/synth PNR_DIR=$(REVB_DIR)/pnr PNR_FLOW=$(REVB_SRC)/flow \
  PLACED_DEF=$(REVB_DIR)/pnr/3_place.def PLACED_NETLIST=$(REVB_DIR)/pnr/3_place.v SIM_DIR=$(REVB_DIR)/sim \
  DFT_DIR=$(REVB_DIR)/dft XPROP_RTL_DIR=$(REVB_SRC)/rtl XPROP_TB=$(REVB_SRC)/tests/xprop_tb.sv EQUIVALENCE_DIR=$(REVB_DIR)/equivalence \
  SIGNOFF_CONFIG=signoff/$(TOP)_revb.toml SIGNOFF_EARLY_DIR=$(REVB_DIR)/signoff-early \
  HANDOFF_DIR=$(REVB_HANDOFF_DIR) HANDOFF_BASE=$(HANDOFF_DIR) \
  DOC_PICTURE=doc/layout_revb.png

# Copies the base sources into a revision's folder, applies its patches and
# adds its own files (FROM:TO), then keeps every copied file whose content is
# unchanged as it was.
define apply_revision
rm -rf $(1)/patching
mkdir -p $(1)/patching $(1)/src
cp -r rtl model tb tests flow $(1)/patching/
for patch in $(2); do patch -p1 -s -d $(1)/patching < $$patch; done
for pair in $(3); do cp "$${pair%%:*}" "$(1)/patching/$${pair#*:}"; done
cd $(1)/patching && find . -type f | while read -r file; do \
  cmp -s "$$file" "../src/$$file" || { mkdir -p "../src/$$(dirname "$$file")"; cp "$$file" "../src/$$file"; }; \
done
cd $(1)/src && find . -type f | while read -r file; do \
  test -f "../patching/$$file" || rm "$$file"; \
done
rm -rf $(1)/patching
touch $(1)/src.applied
endef

$(REVB_DIR)/src.applied: $(REVB_PATCHES) $(BASE_SOURCES)
	$(call apply_revision,$(REVB_DIR),$(REVB_PATCHES),)

revb-%: $(REVB_DIR)/src.applied
	$(MAKE) $(REVB_VARS) $*

# REVISION A1
# The base's first metal revision: the lane mask made of spare cells by a
# script on the base's final database (eco/a1_metal.tcl), with its RTL and
# testbench as patches on a copy of the base (make a1-synth, a1-eco, a1-sim,
# a1-handoff and so on). Its layout stage stops unless the base's final DEF is
# the released one, whose digest eco/a1_base.sha256 holds.
A1_DIR     := build/a1
A1_SRC     := $(A1_DIR)/src
A1_PATCHES := $(sort $(wildcard eco/a1_*.patch))
A1_FILES   := eco/a1_metal.tcl:flow/metal.tcl
A1_HANDOFF_DIR ?= build/a1/handoff
A1_VARS = RTL_FILES="$(addprefix $(A1_SRC)/,$(RTL_FILES))" SIM_BENCH="$(addprefix $(A1_SRC)/,$(SIM_BENCH))" \
  SIM_RUNS="$(SIM_RUNS) mask" SYNTH_DIR=$(A1_DIR)/synth PNR_DIR=$(A1_DIR)/pnr PNR_FLOW=$(A1_SRC)/flow \
  METAL_BASE=$(PNR_DIR) METAL_DIGEST=eco/a1_base.sha256 SYNTH_BASE_CHOICES=$(SYNTH_DIR)/choices.txt \
  PLACED_DEF=$(A1_DIR)/pnr/3_place.def PLACED_NETLIST=$(A1_DIR)/pnr/3_place.v SIM_DIR=$(A1_DIR)/sim \
  DFT_DIR=$(A1_DIR)/dft XPROP_RTL_DIR=$(A1_SRC)/rtl XPROP_TB=$(A1_SRC)/tests/xprop_tb.sv EQUIVALENCE_DIR=$(A1_DIR)/equivalence \
  SIGNOFF_CONFIG=signoff/$(TOP)_a1.toml SIGNOFF_EARLY_DIR=$(A1_DIR)/signoff-early \
  HANDOFF_DIR=$(A1_HANDOFF_DIR) HANDOFF_BASE=$(HANDOFF_DIR) \
  DOC_PICTURE=doc/layout_a1.png

$(A1_DIR)/src.applied: $(A1_PATCHES) $(BASE_SOURCES) $(firstword $(subst :, ,$(A1_FILES)))
	$(call apply_revision,$(A1_DIR),$(A1_PATCHES),$(A1_FILES))

a1-%: $(A1_DIR)/src.applied
	$(MAKE) $(A1_VARS) $*

# The targets that reach the layout build the base's first. Revision A1's
# synthesis builds its operators as the base's synthesis did, from the
# record of choices that the base's synthesis writes, so that the base's
# gates, which A1 keeps, can be proved equal to A1's synthesized RTL.
a1-eco a1-signoff-level a1-handoff a1-doc-picture: $(PNR_DIR)/7_eco.def
a1-synth a1-eco a1-signoff-level a1-handoff a1-doc-picture a1-equivalence-final: $(SYNTH_DIR)/choices.txt
$(SYNTH_DIR)/choices.txt: $(SYNTH_NETLIST) ;
