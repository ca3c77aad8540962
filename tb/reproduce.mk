# Reproduction runs of the release 2.1 fixes

# burst_full fills the burst buffer while the gate holds a read that the
# buffer has already freed (finding F-1). table_discard sends a frame of
# another entry while the handshake of a held table result closes (F-5). Both
# run from their own case files, written by model/gen_eco_cases.py.
ECO_RUNS := burst_full table_discard
ECO_REPRO_DIR := $(BUILD)/repro
NETLIST ?= $(FINAL_NETLIST)
RELEASE_2_0_NETLIST := $(BUILD)/releases/2.0/build/grade_150/flow/final.v

# First failing lines that show each finding: a record that differs from the
# model, and a repeated table read answered done at once with the old value
ECO_FAIL_burst_full := ^BENCH FAIL [0-9]* record [0-9]*: got
ECO_FAIL_table_discard := ^BENCH FAIL [0-9]* first answer to read 1[0-9a-f]* was 1, not busy

.PHONY: eco-cases eco-reproduce-burst eco-reproduce-table eco-reproduce-netlist eco-runs-rtl eco-runs-netlist

# Write the cases of both runs into both case sets
eco-cases:
	$(PYTHON) model/gen_eco_cases.py
	$(PYTHON) model/gen_eco_cases.py --core-ps 6666 --smp-ps 6666 --out tests/cases/grade_150

# A run that must fail with its own failing line: $(1) folder, $(2) run, $(3)
# log, $(4) what it runs on
define ECO_MUST_FAIL
if $(call FOURSTATE_SINGLE_RUN,$(1),$(2),1,$(3)); then \
    echo "FAIL: the $(2) run passed on $(4)"; exit 1; \
elif grep -q "$(ECO_FAIL_$(2))" $(3); then \
    grep -m5 "^BENCH FAIL" $(3); echo "PASS: the $(2) run fails on $(4)"; \
else tail -5 $(3); echo "FAIL: the $(2) run stopped without a verdict on $(4)"; exit 1; fi
endef

# Each run on a copy of the sources with its fix taken out, which is the RTL
# of release 2.0 for that finding
ECO_BURST_DIR := $(ECO_REPRO_DIR)/burst_2_0$(GRADE_SUFFIX)
eco-reproduce-burst:
	@rm -rf $(ECO_BURST_DIR) && mkdir -p $(ECO_BURST_DIR)
	@cp -r rtl tb tests design.json design_150.json $(ECO_BURST_DIR)/
	patch -s -R -d $(ECO_BURST_DIR) -p1 < eco/burst_read_issue.patch
	@$(call ECO_MUST_FAIL,$(ECO_BURST_DIR),burst_full,$(abspath $(ECO_BURST_DIR))/burst_full.log,the RTL of release 2.0)

ECO_TABLE_DIR := $(ECO_REPRO_DIR)/table_2_0$(GRADE_SUFFIX)
eco-reproduce-table:
	@rm -rf $(ECO_TABLE_DIR) && mkdir -p $(ECO_TABLE_DIR)
	@cp -r rtl tb tests design.json design_150.json $(ECO_TABLE_DIR)/
	patch -s -R -d $(ECO_TABLE_DIR) -p1 < eco/table_result_discard.patch
	@$(call ECO_MUST_FAIL,$(ECO_TABLE_DIR),table_discard,$(abspath $(ECO_TABLE_DIR))/table_discard.log,the RTL of release 2.0)

# Both runs must fail on the final netlist of release 2.0, with the 150 MHz cases
ECO_NETLIST_2_0_DIR := $(abspath $(ECO_REPRO_DIR)/netlist_2_0)
define ECO_NETLIST_MUST_FAIL
(cd $(SOURCE_DIR) && $(NETLIST_SIM) -f tb/netlist/fourstate.f $(ECO_NETLIST_2_0_DIR)/netlist.v --top gallego_ssw_tb \
    --seed 1 +test=$(1) $(FOURSTATE_GRADE_150)) > $(ECO_NETLIST_2_0_DIR)/$(1).log 2>&1; status=$$?; \
if [ $$status -eq 0 ] && [ "$$(tail -1 $(ECO_NETLIST_2_0_DIR)/$(1).log)" = "BENCH PASS" ]; then \
    echo "FAIL: the $(1) run passed on the netlist of release 2.0"; exit 1; \
elif grep -q "$(ECO_FAIL_$(1))" $(ECO_NETLIST_2_0_DIR)/$(1).log; then \
    grep -m5 "^BENCH FAIL" $(ECO_NETLIST_2_0_DIR)/$(1).log; echo "PASS: the $(1) run fails on the netlist of release 2.0"; \
else tail -5 $(ECO_NETLIST_2_0_DIR)/$(1).log; echo "FAIL: the $(1) run stopped without a verdict on the netlist of release 2.0"; exit 1; fi
endef

eco-reproduce-netlist:
	@test -f $(RELEASE_2_0_NETLIST) || { echo "Missing $(RELEASE_2_0_NETLIST): run make release RELEASE=2.0"; exit 1; }
	@rm -rf $(ECO_NETLIST_2_0_DIR) && mkdir -p $(ECO_NETLIST_2_0_DIR)
	sed 's/^module $(TOP) (/module $(TOP)_netlist (/' $(RELEASE_2_0_NETLIST) > $(ECO_NETLIST_2_0_DIR)/netlist.v
	@grep -q "^module $(TOP)_netlist (" $(ECO_NETLIST_2_0_DIR)/netlist.v || { echo "No module $(TOP) in $(RELEASE_2_0_NETLIST)"; exit 1; }
	@failed=0; \
	( $(call ECO_NETLIST_MUST_FAIL,burst_full) ) || failed=1; \
	( $(call ECO_NETLIST_MUST_FAIL,table_discard) ) || failed=1; \
	exit $$failed

# Both runs in four states on the tree's RTL, at the grade that GRADE picks
eco-runs-rtl: FOURSTATE_RUNS = $(ECO_RUNS)
eco-runs-rtl: $(SOURCE_DONE)
	$(call FOURSTATE_RUN,$(SOURCE_DIR),$(abspath $(ECO_REPRO_DIR)/rtl$(GRADE_SUFFIX)))

# Both runs in four states on a netlist (NETLIST, by default the tree's final
# netlist, which GRADE and LAYOUT pick)
eco-runs-netlist: FOURSTATE_RUNS = $(ECO_RUNS)
eco-runs-netlist: $(SOURCE_DONE)
	@test -f $(NETLIST) || { echo "Missing $(NETLIST)"; exit 1; }
	$(call FOURSTATE_NETLIST_RUN,$(NETLIST),$(ECO_REPRO_DIR)/netlist$(GRADE_SUFFIX),$(SOURCE_DIR))
