# Power split of a final netlist

# Inputs: the final netlist, its typical SPEF, the SAIF of a workload run on it,
# and the clk_smp and clk_core period in ns that the run applied
SPLIT_NETLIST ?=
SPLIT_SPEF ?=
SPLIT_ACTIVITY ?=
SPLIT_PERIOD ?=
SPLIT_OUT ?= build/power/split
POWER_LABEL ?= $(notdir $(SPLIT_OUT))
POWER_SDC ?= constraints/func.sdc
POWER_SCOPE ?= gallego_ssw_tb/dut/netlist
POWER_LIBS ?= $(TYP_LIBS)
POWER_LEFS ?= $(CELL_DIR)/lef/sg13g2_stdcell.lef $(wildcard $(SRAM_DIR)/lef/RM_IHPSG13_*_256x*_c2_bm_bist.lef)
POWER_PYTHON ?= $(or $(PYTHON),python3)

# Workload activity of a netlist while its clocks run, at a grade: the
# 150 MHz set stops its clocks at 163.44 us, the 133 MHz set at 178.36 us
SPLIT_GRADE ?= 150
SPLIT_GRADE_ARGS_150 := +grade=150 +period_ns=6.666
SPLIT_GRADE_ARGS_133 := +period_ns=7.518
SPLIT_END_PS_150 := 163500000
SPLIT_END_PS_133 := 178400000
.PHONY: power-activity
power-activity:
	@test -n "$(SPLIT_END_PS_$(SPLIT_GRADE))" || { echo "power activity: FAIL SPLIT_GRADE is 133 or 150"; exit 1; }
	@test -f "$(SPLIT_NETLIST)" || { echo "power activity: FAIL missing file $(SPLIT_NETLIST)"; exit 1; }
	@mkdir -p $(SPLIT_OUT)
	sed 's/^module $(TOP) (/module $(TOP)_netlist (/' $(SPLIT_NETLIST) > $(SPLIT_OUT)/netlist.v
	@grep -q "^module $(TOP)_netlist (" $(SPLIT_OUT)/netlist.v || { echo "power activity: FAIL no module $(TOP)"; exit 1; }
	@$(call POWER_ACTIVITY_RUN,$(abspath $(SPLIT_OUT))/netlist.v,$(abspath $(SPLIT_OUT))/workload.saif,$(SPLIT_END_PS_$(SPLIT_GRADE)),$(SPLIT_GRADE_ARGS_$(SPLIT_GRADE)),$(abspath $(SPLIT_OUT))/activity.log)
	@echo "power activity: $(SPLIT_OUT)/workload.saif"

.PHONY: power-split
power-split:
	@$(foreach variable,SPLIT_NETLIST SPLIT_SPEF SPLIT_ACTIVITY SPLIT_PERIOD SPLIT_OUT,\
	    test -n "$($(variable))" || { echo "power split: FAIL $(variable) is not set"; exit 1; };)
	@for file in $(SPLIT_NETLIST) $(SPLIT_SPEF) $(SPLIT_ACTIVITY) $(POWER_SDC) $(POWER_LIBS) $(POWER_LEFS); do \
	    test -f $$file || { echo "power split: FAIL missing file $$file"; exit 1; }; \
	done
	@mkdir -p $(SPLIT_OUT)
	@rm -f $(addprefix $(SPLIT_OUT)/,groups.rpt instances.rpt classes.tsv annotation.rpt window.tsv missing_nets.txt \
	    unsimulated_nets.txt split.txt split.csv)
	@echo "power split: $(SPLIT_NETLIST) at $(SPLIT_PERIOD) ns into $(SPLIT_OUT)"
	@POWER_LIBS="$(POWER_LIBS)" POWER_NETLIST=$(SPLIT_NETLIST) POWER_SPEF=$(SPLIT_SPEF) POWER_ACTIVITY=$(SPLIT_ACTIVITY) \
	    POWER_PERIOD=$(SPLIT_PERIOD) POWER_SDC=$(POWER_SDC) POWER_SCOPE=$(POWER_SCOPE) POWER_OUT=$(SPLIT_OUT) \
	    sta -exit -no_init -threads 4 scripts/power_split.tcl > $(SPLIT_OUT)/power.log 2>&1; status=$$?; \
	grep "^power split:" $(SPLIT_OUT)/power.log; \
	if [ $$status -ne 0 ] || ! grep -q "^power split: reports in" $(SPLIT_OUT)/power.log; then \
	    grep "^Error" $(SPLIT_OUT)/power.log; echo "power split: FAIL sta exit $$status, $(SPLIT_OUT)/power.log"; exit 1; fi
	@$(POWER_PYTHON) scripts/power_table.py $(SPLIT_OUT) --netlist $(SPLIT_NETLIST) --lef $(POWER_LEFS) --label "$(POWER_LABEL)"

# Bad inputs: a missing SPEF must stop the target and the script by name, and
# an instance line that does not parse must stop the table
POWER_TEST_DIR := build/power/test
POWER_TEST_INPUTS := SPLIT_NETLIST=tests/cases/power/netlist.v SPLIT_SPEF=tests/cases/power/missing.spef \
    SPLIT_ACTIVITY=tests/cases/power/workload.saif SPLIT_PERIOD=6.666
.PHONY: test-power-split
test-power-split:
	@mkdir -p $(POWER_TEST_DIR)
	@echo "test-power-split: missing SPEF, make target"
	@if $(MAKE) --no-print-directory -f scripts/power.mk power-split $(POWER_TEST_INPUTS) SPLIT_OUT=$(POWER_TEST_DIR)/missing_spef > $(POWER_TEST_DIR)/missing_spef.log 2>&1; then \
	    echo "FAIL: the split ran without its SPEF"; exit 1; \
	elif grep -q "^power split: FAIL missing file tests/cases/power/missing.spef" $(POWER_TEST_DIR)/missing_spef.log; then \
	    grep -m1 "FAIL missing file" $(POWER_TEST_DIR)/missing_spef.log; echo "PASS: the target refused a missing SPEF"; \
	else cat $(POWER_TEST_DIR)/missing_spef.log; echo "FAIL: the target stopped without naming the SPEF"; exit 1; fi
	@echo "test-power-split: missing SPEF, script"
	@if POWER_LIBS="$(POWER_LIBS)" POWER_NETLIST=tests/cases/power/netlist.v POWER_SPEF=tests/cases/power/missing.spef \
	        POWER_ACTIVITY=tests/cases/power/workload.saif POWER_PERIOD=6.666 POWER_SDC=$(POWER_SDC) \
	        POWER_OUT=$(POWER_TEST_DIR)/missing_spef_script sta -exit -no_init -threads 1 scripts/power_split.tcl \
	        > $(POWER_TEST_DIR)/missing_spef_script.log 2>&1; then \
	    echo "FAIL: the script ran without its SPEF"; exit 1; \
	elif grep -q "^power split: FAIL missing file tests/cases/power/missing.spef" $(POWER_TEST_DIR)/missing_spef_script.log; then \
	    grep -m1 "FAIL missing file" $(POWER_TEST_DIR)/missing_spef_script.log; echo "PASS: the script refused a missing SPEF"; \
	else cat $(POWER_TEST_DIR)/missing_spef_script.log; echo "FAIL: the script stopped without naming the SPEF"; exit 1; fi
	@echo "test-power-split: instance report that does not parse"
	@if $(POWER_PYTHON) scripts/power_table.py tests/cases/power/unparsed --netlist tests/cases/power/netlist.v \
	        --lef $(POWER_LEFS) > $(POWER_TEST_DIR)/unparsed.log 2>&1; then \
	    echo "FAIL: the table took a report it cannot parse"; exit 1; \
	elif grep -q "^power table: FAIL tests/cases/power/unparsed/instances.rpt:6: cannot parse" $(POWER_TEST_DIR)/unparsed.log; then \
	    cat $(POWER_TEST_DIR)/unparsed.log; echo "PASS: the table refused a line it cannot parse"; \
	else cat $(POWER_TEST_DIR)/unparsed.log; echo "FAIL: the table stopped without naming the line"; exit 1; fi
