# Tool commands

PNR_EXE := /usr/local/bin/laypnr
TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1; $(PNR_EXE) -version 2>&1 | head -1)

# Synthesis of the RTL on the slow corner, with the stages and hints for the equivalence check
SYNTH_CMD = SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) \
    SYNTH_FILE_LIST=$(FILE_LIST) SYNTH_SDC=$(FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff \
    SYNTH_LIBS="$(SLOW_CELL_LIB) $(SLOW_MACRO_LIBS)" \
    SYNTH_LEFS="$(TECH_LEF_FILE) $(CELL_LEF_FILE) $(MACRO_LEF_FILES)" \
    SYNTH_RESETS="$(RESET_PORTS)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
    gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl

# Stock layout flow on the layout tool, from the synthesized netlist
FLOW_CMD = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_DIR)) \
    OPENROAD_EXE=$(PNR_EXE)

# Batch session of the layout tool
PNR_CMD = $(PNR_EXE) -exit -no_init -threads $(THREADS)

# Equivalence of the synthesized netlist with the RTL. The checker refuses paths
# through links and inputs in its own folder, so it runs in the real folder with
# the inputs one folder below.
EQUIV_DIR = $(realpath $(SYNTH_DIR))/equiv
define EQUIV_RUN
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(TOP) $(foreach lib,$(SLOW_CELL_LIB) $(SLOW_MACRO_LIBS),--lib $(lib)) \
	    --findings $(EQUIV_DIR)/in/ref.found -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	cp $(SYNTH_DIR)/$(TOP).v $(EQUIV_DIR)/in/
	cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/in/hints
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@LIBS@|$(foreach lib,$(SLOW_CELL_LIB) $(SLOW_MACRO_LIBS),'"'"'$(lib)'"'"',)|' \
	    -e 's|,\]|]|' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -1 $(EQUIV_DIR)/run.log; exit $$status
endef

# Equivalence of the placed netlist, scan chains stitched, with the RTL. Scan
# is compared in functional mode: scan_en is held at 0 and the scan outputs,
# which the RTL ties low, are taken off both designs.
PLACED_EQUIV_DIR = $(realpath $(FLOW_DIR))/equiv
define PLACED_EQUIV_RUN
	rm -rf $(PLACED_EQUIV_DIR) && mkdir -p $(PLACED_EQUIV_DIR)/in
	gatesyn ref --top $(TOP) $(foreach lib,$(SLOW_CELL_LIB) $(SLOW_MACRO_LIBS),--lib $(lib)) \
	    --remove-port scan_out \
	    --findings $(PLACED_EQUIV_DIR)/in/ref.found -o $(PLACED_EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(PLACED_EQUIV_DIR)/ref.log 2>&1
	STAGE_ODB=$(STAGES_DIR)/3_place.odb STAGE_NETLIST=$(PLACED_EQUIV_DIR)/placed_full.v \
	    $(PNR_CMD) flow/write_netlist.tcl > $(PLACED_EQUIV_DIR)/netlist.log 2>&1
	$(PYTHON) scripts/drop_ports.py --port scan_out $(PLACED_EQUIV_DIR)/placed_full.v $(PLACED_EQUIV_DIR)/in/$(TOP).v
	cp -r $(SYNTH_DIR)/hints $(PLACED_EQUIV_DIR)/in/hints
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@LIBS@|$(foreach lib,$(SLOW_CELL_LIB) $(SLOW_MACRO_LIBS),'"'"'$(lib)'"'"',)|' \
	    -e 's|,\]|]|' tools/equiv.yaml > $(PLACED_EQUIV_DIR)/job.yaml
	echo "constants: {scan_en: 0}" >> $(PLACED_EQUIV_DIR)/job.yaml
	cd $(PLACED_EQUIV_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -1 $(PLACED_EQUIV_DIR)/run.log; exit $$status
endef

# Simulator commands
include tools/sim.mk
