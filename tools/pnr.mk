# LAYOUT
# Each stage runs laypnr on its script in $(PNR_FLOW) and saves a database. A stage
# reruns only when the content of its inputs changes: every stage keeps the
# hashes of its inputs and the settings passed to it in a .inputs file, which
# is rewritten only when they differ, and the database depends on that file.

PNR_DIR      ?= build/pnr
PNR_FLOW     ?= flow
PNR_THREADS  ?= 8
PNR_SDC      ?= $(SDC_FILE)
PNR_PLATFORM ?= $(FLOW_HOME)/platforms/sky130hd
PNR_TOOL     ?= laypnr
PICTURE_TOOL ?= openroad
EXTRACT_TOOL ?= openroad
PNR_REPORT_SDC ?= $(dir $(PNR_SDC))func.sdc
CHECK_THREADS ?= 4
PNR_ROUTED_REPAIR ?= tools/pnr_routed_repair.tcl
PNR_NET_LAYERS ?= tools/pnr_net_layers.tcl
PNR_CLOCK_TREE ?= tools/pnr_clock_tree.tcl
PNR_SRAM     ?= sky130_sram_1kbyte_1rw1r_32x256_8
PNR_SRAM_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

PNR_LOGS    := $(PNR_DIR)/logs
PNR_REPORTS := $(PNR_DIR)/reports
PNR_METAL_LAYERS ?= tools/pnr_metal_layers.tcl
PNR_ENV := PLATFORM_DIR=$(PNR_PLATFORM) RESULTS_DIR=$(PNR_DIR) REPORTS_DIR=$(PNR_REPORTS) \
  NUM_CORES=$(PNR_THREADS) SYNTH_NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(PNR_SDC) DESIGN_NAME=$(TOP) \
  PNR_ROUTED_REPAIR=$(PNR_ROUTED_REPAIR) PNR_NET_LAYERS=$(PNR_NET_LAYERS) PNR_CLOCK_TREE=$(PNR_CLOCK_TREE)
ifneq ($(METAL_BASE),)
PNR_ENV += METAL_BASE_DB=$(METAL_BASE)/7_eco.odb PNR_METAL_LAYERS=$(PNR_METAL_LAYERS)
endif

PNR_COMMON := $(PNR_FLOW)/setup.tcl $(PNR_FLOW)/settings/common.tcl $(PNR_FLOW)/query.tcl \
  $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
# The constraints that the stages read: the flow's own, what it sources, and
# the functional mode's for the routed reports.
PNR_SDC_FILES := $(PNR_SDC) $(dir $(PNR_SDC))common.sdc $(PNR_REPORT_SDC)
PNR_MACROS := $(PNR_DIR)/macros/$(PNR_SRAM).lef $(PNR_DIR)/macros/$(PNR_SRAM)_slow.lib \
  $(PNR_DIR)/macros/$(PNR_SRAM)_fast.lib $(PNR_DIR)/macros/$(PNR_SRAM)_typical.lib

# Inputs of each stage, besides the previous stage's database.
PNR_INPUTS_macros      := $(PNR_FLOW)/macro_views.tcl $(PNR_SRAM_DIR)/lef/$(PNR_SRAM).lef \
  $(PNR_SRAM_DIR)/lib/$(PNR_SRAM)_TT_1p8V_25C.lib
PNR_INPUTS_1_floorplan := $(PNR_COMMON) $(PNR_MACROS) $(SYNTH_NETLIST) $(PNR_FLOW)/floorplan.tcl $(PNR_FLOW)/lanes.tcl \
  $(PNR_FLOW)/scan.tcl $(PNR_FLOW)/settings/floorplan.tcl
PNR_INPUTS_2_pdn       := $(PNR_COMMON) $(PNR_DIR)/1_floorplan.odb $(PNR_FLOW)/pdn.tcl \
  $(PNR_FLOW)/settings/floorplan.tcl $(PNR_FLOW)/settings/power.tcl
PNR_INPUTS_3_place     := $(PNR_COMMON) $(PNR_SDC_FILES) $(PNR_DIR)/2_pdn.odb $(PNR_FLOW)/place.tcl \
  $(PNR_FLOW)/scan.tcl $(PNR_FLOW)/spares.tcl $(PNR_FLOW)/settings/floorplan.tcl $(PNR_FLOW)/settings/place.tcl
PNR_INPUTS_4_cts       := $(PNR_COMMON) $(PNR_SDC_FILES) $(PNR_DIR)/3_place.odb $(PNR_FLOW)/cts.tcl \
  $(PNR_FLOW)/settings/place.tcl $(PNR_FLOW)/settings/cts.tcl $(PNR_CLOCK_TREE)
PNR_INPUTS_5_route     := $(PNR_COMMON) $(PNR_SDC_FILES) $(PNR_DIR)/4_cts.odb $(PNR_FLOW)/route.tcl \
  $(PNR_FLOW)/scan.tcl $(PNR_FLOW)/spares.tcl \
  $(PNR_FLOW)/settings/place.tcl $(PNR_FLOW)/settings/route.tcl $(PNR_ROUTED_REPAIR) $(PNR_NET_LAYERS)
PNR_INPUTS_6_final     := $(PNR_COMMON) $(PNR_SDC_FILES) $(PNR_DIR)/5_route.odb $(PNR_FLOW)/final.tcl
ifeq ($(METAL_BASE),)
PNR_INPUTS_7_eco       := $(PNR_COMMON) $(PNR_SDC_FILES) $(PNR_DIR)/6_final.odb $(PNR_FLOW)/eco.tcl \
  $(PNR_FLOW)/settings/place.tcl $(PNR_FLOW)/settings/route.tcl $(PNR_FLOW)/settings/eco.tcl \
  $(PNR_DIR)/parasitics/6_final/slow.spef $(PNR_DIR)/parasitics/6_final/fast.spef \
  $(PNR_DIR)/parasitics/6_final/typical.spef
else
PNR_INPUTS_7_eco       := $(PNR_COMMON) $(PNR_SDC_FILES) $(METAL_BASE)/7_eco.odb $(PNR_DIR)/base.checked \
  $(PNR_FLOW)/metal.tcl $(PNR_FLOW)/scan.tcl $(PNR_FLOW)/settings/place.tcl $(PNR_FLOW)/settings/route.tcl \
  $(PNR_METAL_LAYERS)
endif

.PHONY: floorplan pdn place cts route final gds eco picture final-picture check-floorplan \
  check-sram-slew check-sram-hold check-final check-placed crossings doc-picture pnr-clean FORCE

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn:       $(PNR_DIR)/2_pdn.odb
place:     $(PNR_DIR)/3_place.odb
cts:       $(PNR_DIR)/4_cts.odb
route:     $(PNR_DIR)/5_route.odb
final:     $(PNR_DIR)/6_final.odb $(PNR_REPORTS)/6_final_setup_slow.rpt
gds:       $(PNR_DIR)/6_final.gds
eco:       $(PNR_DIR)/7_eco.gds $(PNR_REPORTS)/7_eco_setup_slow.rpt
picture:   $(PNR_DIR)/place.png
final-picture: $(PNR_DIR)/final.png

# INPUT HASHES
$(PNR_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(PNR_INPUTS_$*); echo "$(PNR_ENV) $(PNR_TOOL)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "layout: inputs of $* changed"; fi

$(PNR_DIR)/2_pdn.inputs:   $(PNR_DIR)/1_floorplan.odb
$(PNR_DIR)/3_place.inputs: $(PNR_DIR)/2_pdn.odb
$(PNR_DIR)/4_cts.inputs:   $(PNR_DIR)/3_place.odb
$(PNR_DIR)/5_route.inputs: $(PNR_DIR)/4_cts.odb
$(PNR_DIR)/6_final.inputs: $(PNR_DIR)/5_route.odb
ifeq ($(METAL_BASE),)
$(PNR_DIR)/7_eco.inputs:   $(PNR_DIR)/6_final.odb $(PNR_DIR)/parasitics/6_final/slow.spef \
  $(PNR_DIR)/parasitics/6_final/fast.spef $(PNR_DIR)/parasitics/6_final/typical.spef
else
$(PNR_DIR)/7_eco.inputs:   $(METAL_BASE)/7_eco.odb $(PNR_DIR)/base.checked $(PNR_MACROS)
endif
$(PNR_DIR)/1_floorplan.inputs: $(PNR_MACROS) $(SYNTH_NETLIST)

# STAGES
$(PNR_MACROS) &: $(PNR_DIR)/macros.inputs
	tclsh $(PNR_FLOW)/macro_views.tcl $(PNR_SRAM_DIR) $(PNR_SRAM) $(PNR_DIR)/macros "slow fast typical"

$(PNR_DIR)/%.odb: $(PNR_DIR)/%.inputs
	@mkdir -p $(PNR_LOGS) $(PNR_REPORTS)
	$(PNR_ENV) $(PNR_TOOL) -exit $(PNR_FLOW)/$(PNR_SCRIPT_$*) > $(PNR_LOGS)/$*.log 2>&1 \
	  || { tail -20 $(PNR_LOGS)/$*.log; exit 1; }
	@grep -h "^floorplan:\|^guide:\|^power:\|^place:\|^scan:\|^route:\|^clock:" $(PNR_LOGS)/$*.log || true

PNR_SCRIPT_1_floorplan := floorplan.tcl
PNR_SCRIPT_2_pdn       := pdn.tcl
PNR_SCRIPT_3_place     := place.tcl
PNR_SCRIPT_4_cts       := cts.tcl
PNR_SCRIPT_5_route     := route.tcl
PNR_SCRIPT_6_final     := final.tcl
PNR_SCRIPT_7_eco       := $(if $(METAL_BASE),metal.tcl,eco.tcl)

# The stage writes these beside its database. The recipe makes make read
# their new times, so the GDS and pictures follow a rerun stage.
ifeq ($(METAL_BASE),)
$(PNR_DIR)/1_floorplan.def: $(PNR_DIR)/1_floorplan.odb
	@test -f $@
$(PNR_DIR)/3_place.def $(PNR_DIR)/3_place.v $(PNR_DIR)/scan_chains.txt: $(PNR_DIR)/3_place.odb
	@test -f $@
else
# A metal revision keeps the base's floorplan, placement and chains. The
# copies keep the base's times, which are older than this layout's.
$(PNR_DIR)/1_floorplan.def $(PNR_DIR)/3_place.def $(PNR_DIR)/3_place.v $(PNR_DIR)/scan_chains.txt: \
  $(PNR_DIR)/%: $(METAL_BASE)/% $(PNR_DIR)/base.checked
	cp -p $< $@

# The base must be the one whose final DEF the digest names, so that the
# metal change fits the released base layers.
$(PNR_DIR)/base.checked: $(METAL_BASE)/7_eco.def $(METAL_DIGEST)
	@mkdir -p $(@D)
	@test "$$(sha256sum < $< | cut -d' ' -f1)" = "$$(cut -d' ' -f1 $(METAL_DIGEST))" \
	  || { echo "metal: $< differs from the released base named in $(METAL_DIGEST)"; exit 1; }
	@echo "metal: $< is the released base"
	@touch $@
endif
$(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.v: $(PNR_DIR)/6_final.odb
	@test -f $@
$(PNR_DIR)/7_eco.def $(PNR_DIR)/7_eco.v: $(PNR_DIR)/7_eco.odb
	@test -f $@

# PARASITICS
# The router's own extraction reads more than sign-off's at every pin, so the
# routed stages are timed on OpenROAD's, one file for each corner.
$(PNR_DIR)/parasitics/%/slow.spef $(PNR_DIR)/parasitics/%/typical.spef $(PNR_DIR)/parasitics/%/fast.spef : $(PNR_DIR)/%.def $(PNR_FLOW)/extract.tcl \
  $(PNR_FLOW)/settings/common.tcl $(PNR_FLOW)/settings/extract.tcl
	@mkdir -p $(PNR_LOGS)
	PLATFORM_DIR=$(PNR_PLATFORM) RESULTS_DIR=$(PNR_DIR) EXTRACT_STAGE=$* \
	  $(EXTRACT_TOOL) -no_splash -no_init -exit $(PNR_FLOW)/extract.tcl > $(PNR_LOGS)/$*_extract.log 2>&1 \
	  || { tail -20 $(PNR_LOGS)/$*_extract.log; exit 1; }

# The files of the final stages stay for the hand-off and the checks.
.SECONDARY: $(foreach stage,6_final 7_eco,$(foreach corner,slow typical fast,$(PNR_DIR)/parasitics/$(stage)/$(corner).spef))

# ROUTED TIMING
# Reported in the functional mode, the one sign-off judges, because the flow's
# own constraints leave scan_en free and time paths that no mode has.
$(PNR_REPORTS)/%_setup_slow.rpt: $(PNR_DIR)/%.odb $(PNR_DIR)/parasitics/%/slow.spef \
  $(PNR_DIR)/parasitics/%/fast.spef $(PNR_FLOW)/report.tcl $(PNR_SDC_FILES)
	$(PNR_ENV) SDC_FILE=$(PNR_REPORT_SDC) REPORT_STAGE=$* \
	  $(PNR_TOOL) -exit $(PNR_FLOW)/report.tcl > $(PNR_LOGS)/$*_report.log 2>&1 \
	  || { tail -20 $(PNR_LOGS)/$*_report.log; exit 1; }
	@grep -h "^report:" $(PNR_LOGS)/$*_report.log || true

$(PNR_DIR)/%.gds: $(PNR_DIR)/%.def scripts/merge_gds.py
	$(PNR_ENV) PNR_SRAM_GDS=$(PNR_SRAM_DIR)/gds/$(PNR_SRAM).gds \
	  klayout -zz -r scripts/merge_gds.py -rd def=$< -rd gds=$@ > $(PNR_LOGS)/$*_gds.log 2>&1 \
	  || { tail -20 $(PNR_LOGS)/$*_gds.log; exit 1; }

# PICTURE
$(PNR_DIR)/place.png: $(PNR_DIR)/3_place.def scripts/layout_picture.tcl
	PLATFORM_DIR=$(PNR_PLATFORM) RESULTS_DIR=$(PNR_DIR) PICTURE_DEF=$< PICTURE_PNG=$@ \
	  PICTURE_WIDTH=1600 PICTURE_SUPPLY=0 QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -no_splash -no_init -exit scripts/layout_picture.tcl > $(PNR_LOGS)/picture.log 2>&1 \
	  || { tail -20 $(PNR_LOGS)/picture.log; exit 1; }

$(PNR_DIR)/final.png: $(PNR_DIR)/6_final.def scripts/layout_picture.tcl
	PLATFORM_DIR=$(PNR_PLATFORM) RESULTS_DIR=$(PNR_DIR) PICTURE_DEF=$< PICTURE_PNG=$@ \
	  PICTURE_WIDTH=1600 PICTURE_SUPPLY=0 QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -no_splash -no_init -exit scripts/layout_picture.tcl > $(PNR_LOGS)/final_picture.log 2>&1 \
	  || { tail -20 $(PNR_LOGS)/final_picture.log; exit 1; }

# SRAM INPUT SLEW
check-sram-slew: $(PNR_DIR)/7_eco.def $(PNR_DIR)/parasitics/7_eco/slow.spef
	PLATFORM_DIR=$(PNR_PLATFORM) RESULTS_DIR=$(PNR_DIR) SDC_FILE=$(PNR_SDC) \
	  CHECK_DEF=$(PNR_DIR)/7_eco.def CHECK_SPEF=$(PNR_DIR)/parasitics/7_eco/slow.spef \
	  $(PNR_TOOL) -exit -threads $(CHECK_THREADS) scripts/check_sram_slew.tcl

# SRAM READ HOLD
# Each corner in a session of its own, with its own parasitics. Both corners
# run before the target fails, so that the table shows both.
check-sram-hold: $(PNR_DIR)/7_eco.def $(PNR_DIR)/parasitics/7_eco/slow.spef $(PNR_DIR)/parasitics/7_eco/fast.spef
	status=0; for corner in slow fast; do \
	  PLATFORM_DIR=$(PNR_PLATFORM) RESULTS_DIR=$(PNR_DIR) CHECK_SDC=$(PNR_REPORT_SDC) CHECK_CORNER=$$corner \
	    CHECK_DEF=$(PNR_DIR)/7_eco.def CHECK_SPEF=$(PNR_DIR)/parasitics/7_eco/$$corner.spef \
	    $(PNR_TOOL) -exit -threads $(CHECK_THREADS) scripts/check_sram_hold.tcl || status=1; \
	done; exit $$status

# BAND CROSSINGS
crossings: $(PNR_DIR)/3_place.def
	PLATFORM_DIR=$(PNR_PLATFORM) RESULTS_DIR=$(PNR_DIR) CROSSING_DEF=$< \
	  $(PNR_TOOL) -exit -threads $(CHECK_THREADS) scripts/band_crossings.tcl > $(PNR_REPORTS)/3_place_crossings.rpt

# FLOORPLAN CHECK
# The same rules on the placed and on the final layout, which is the second
# prerequisite. On the final layout they also give its utilization.
check-floorplan: $(PNR_DIR)/1_floorplan.def $(PNR_DIR)/3_place.def $(PNR_DIR)/scan_chains.txt
check-final: $(PNR_DIR)/1_floorplan.def $(PNR_DIR)/7_eco.def $(PNR_DIR)/scan_chains.txt
check-floorplan check-final:
	PLATFORM_DIR=$(PNR_PLATFORM) RESULTS_DIR=$(PNR_DIR) CHECK_FLOW=$(PNR_FLOW) CHECK_DEF=$(word 2,$^) \
	  CHECK_FLOORPLAN_DEF=$< CHECK_CHAINS=$(lastword $^) \
	  $(PNR_TOOL) -exit -threads $(CHECK_THREADS) scripts/check_floorplan.tcl

# PLACEMENT CHECK
# Macros legal and every supply pin connected, which the constraint checks
# and the floorplan check leave out.
check-placed: $(PLACED_DEF)
	PLATFORM_DIR=$(PNR_PLATFORM) RESULTS_DIR=$(PNR_DIR) CHECK_DEF=$(PLACED_DEF) \
	  $(PNR_TOOL) -exit -threads $(CHECK_THREADS) scripts/check_placed.tcl

# README PICTURE
# The layout tool accepts save_image and draws nothing, so OpenROAD draws
# every picture.
doc-picture:
	PLATFORM_DIR=$(PNR_PLATFORM) RESULTS_DIR=$(PNR_DIR) PICTURE_DEF=$(PNR_DIR)/7_eco.def PICTURE_PNG=$(DOC_PICTURE) \
	  PICTURE_WIDTH=800 PICTURE_SUPPLY=0 QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -no_splash -no_init -exit scripts/layout_picture.tcl > build/doc_picture.log 2>&1

pnr-clean:
	rm -rf $(PNR_DIR)
