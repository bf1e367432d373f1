SYNTH_THREADS ?= 4
SYNTH_AIM ?= 0.92
SYNTH_HIERARCHY := $(SYNTH_DIR)/hierarchy.sv

.PHONY: synth

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl tools/synth.mk $(RTL_FILES) $(SDC_FILES)
	mkdir -p $(SYNTH_DIR)
	gatesyn elab --top $(TOP) --keep-hier --lib $(LIB_SLOW) --lib $(SRAM_LIB) -o $(SYNTH_HIERARCHY) $(RTL_FILES)
	TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_AIM=$(SYNTH_AIM) SYNTH_HIERARCHY=$(SYNTH_HIERARCHY) \
	RTL_FILES="$(RTL_FILES)" SDC_FILE=$(SDC_FILE) \
	LIB_SLOW=$(LIB_SLOW) SRAM_LIB=$(SRAM_LIB) \
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) \
	gatesyn --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log
