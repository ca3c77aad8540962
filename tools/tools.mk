# Tool commands

PNR_EXE := /usr/local/bin/laypnr
TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1; $(PNR_EXE) -version 2>&1 | head -1)

# Synthesis of the RTL on the slow corner, with the stages and hints for the equivalence check
SYNTH_CMD = SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) \
    SYNTH_FILE_LIST=$(FILE_LIST) SYNTH_SDC=constraints/func.sdc SYNTH_SDC_DIR=/opt/signoff \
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
