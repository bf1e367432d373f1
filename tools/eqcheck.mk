EQUIVALENCE_DIR := build/eqcheck
EQCHECK_NETLIST ?= $(PLACED_NETLIST)
EQCHECK_THREADS ?= 4
EQCHECK_WALL_S ?= 1800

.PHONY: equivalence

# The checker refuses paths through a link and inputs in its own folder, so
# it runs in the real build folder with its inputs in in/. The scan outputs
# are taken off both sides, and the netlist keeps scan_out as an inner wire.
equivalence: $(EQCHECK_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	gatesyn ref --top $(TOP) --lib $(LIB_SLOW) --lib $(SRAM_LIB) --remove-port scan_out \
	  --findings $(EQUIVALENCE_DIR)/in/reference.findings -o $(EQUIVALENCE_DIR)/in/reference.v $(RTL_FILES)
	sed -z -E -e 's/([(,][[:space:]]*)scan_out[[:space:]]*,[[:space:]]*/\1/' \
	  -e 's/,[[:space:]]*scan_out([[:space:]]*\)[[:space:]]*;)/\1/' \
	  -e 's/output[[:space:]]+(\[7:0\][[:space:]]*)?scan_out[[:space:]]*;/wire \1scan_out;/' \
	  $(EQCHECK_NETLIST) > $(EQUIVALENCE_DIR)/in/netlist.v
	! grep -Eq 'output[[:space:]]+(\[7:0\][[:space:]]*)?scan_out' $(EQUIVALENCE_DIR)/in/netlist.v
	cp $(SRAM_LIB) $(EQUIVALENCE_DIR)/in/sram.lib
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/in/stages
	sed -e 's|@TOP@|$(TOP)|' -e 's|@LIB_SLOW@|$(realpath $(LIB_SLOW))|' \
	  -e 's|@THREADS@|$(EQCHECK_THREADS)|' -e 's|@WALL_S@|$(EQCHECK_WALL_S)|' \
	  tools/eqcheck.yaml > $(EQUIVALENCE_DIR)/job.yaml
	cd $$(realpath $(EQUIVALENCE_DIR)) && eqcheck --config job.yaml

# FINAL NETLIST
# The same proof on the layout's final netlist, in a folder of its own, for
# every level that make signoff builds.
.PHONY: equivalence-final
equivalence-final:
	$(MAKE) equivalence EQCHECK_NETLIST=$(PNR_DIR)/7_eco.v EQUIVALENCE_DIR=$(EQUIVALENCE_DIR)-final
