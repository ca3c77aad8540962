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

# Four-state simulation of the testbench runs from the given folder. Each run
# must end on its pass line; the testbench fails a run on any unknown control
# output after reset and after every restart.
FOURSTATE_RUNS := workload stop_restart reset_smp reset_core reset_ring ring zones overflow learning tables config
FOURSTATE_SEEDS := 1 2
define FOURSTATE_RUN
	@mkdir -p $(2)
	@failed=0; for run in $(FOURSTATE_RUNS); do for seed in $(FOURSTATE_SEEDS); do \
	    (cd $(1) && poppy sim -f tb/fourstate.f --top gallego_ssw_tb --seed $$seed +test=$$run +period_ns=7.518) \
	        > $(2)/$$run.$$seed.log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(tail -1 $(2)/$$run.$$seed.log)" = "BENCH PASS" ]; then \
	        echo "four-state $$run seed $$seed: pass"; \
	    else echo "four-state $$run seed $$seed: FAIL (exit $$status, $(2)/$$run.$$seed.log)"; failed=1; fi; \
	done; done; exit $$failed
endef

# Netlist simulation: the kit's cell and SRAM models without their timing,
# every register starting unknown
NETLIST_SIM = poppy sim -nospecify --threads 4

# Scan shift through every chain of a netlist: $(1) netlist, $(2) plusargs with
# the chain lengths, $(3) log. The run must end on its pass line.
define SCAN_SHIFT_RUN
	$(NETLIST_SIM) -f tb/scan/scan_shift.f $(1) --top scan_shift_tb -f $(2) > $(3) 2>&1; status=$$?; \
	grep "^SCAN" $(3); \
	[ $$status -eq 0 ] && [ "$$(tail -1 $(3))" = "SCAN PASS" ] || { echo "scan shift: FAIL (exit $$status, $(3))"; exit 1; }
endef

# Four-state runs of the testbench on a netlist: $(1) netlist, $(2) folder of
# logs. The netlist's top is renamed, and a wrapper with the RTL's ports takes
# its place in the testbench.
define FOURSTATE_NETLIST_RUN
	@mkdir -p $(2)
	sed 's/^module $(TOP) (/module $(TOP)_netlist (/' $(1) > $(2)/netlist.v
	@grep -q "^module $(TOP)_netlist (" $(2)/netlist.v || { echo "four-state netlist: no module $(TOP) in $(1)"; exit 1; }
	@failed=0; for run in $(FOURSTATE_RUNS); do for seed in $(FOURSTATE_SEEDS); do \
	    start=$$(date +%s); \
	    $(NETLIST_SIM) -f tb/netlist/fourstate.f $(2)/netlist.v --top gallego_ssw_tb --seed $$seed \
	        +test=$$run +period_ns=7.518 > $(2)/$$run.$$seed.log 2>&1; status=$$?; \
	    seconds=$$(( $$(date +%s) - start )); \
	    if [ $$status -eq 0 ] && [ "$$(tail -1 $(2)/$$run.$$seed.log)" = "BENCH PASS" ]; then \
	        echo "four-state netlist $$run seed $$seed: pass ($$seconds s)"; \
	    else echo "four-state netlist $$run seed $$seed: FAIL (exit $$status, $$seconds s, $(2)/$$run.$$seed.log)"; failed=1; fi; \
	done; done; exit $$failed
endef

# SRAM reset sweep in four states, from the given folder: $(1) folder, $(2) log.
# The bench is built with the SRAM models of tb/sram_reset.f in place of the
# kit's. Progress lines are shown as the run goes; the run must end on its
# pass line.
define SRAM_RESET_RUN
{ (cd $(1) && poppy sim -f tb/sram_reset.f --top gallego_ssw_tb --seed 1 +test=sram_reset \
    +period_ns=7.518); echo $$? > $(2).status; } 2>&1 | tee $(2) \
    | grep --line-buffered -E "sram_reset [0-9]+:|^FIGURE|^BENCH FAIL|^BENCH PASS|records, "; \
status=$$(cat $(2).status); \
if [ "$$status" = 0 ] && [ "$$(tail -1 $(2))" = "BENCH PASS" ]; then echo "sram reset sweep: pass"; \
else echo "sram reset sweep: FAIL (exit $$status, $(2))"; exit 1; fi
endef
