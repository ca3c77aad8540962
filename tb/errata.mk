# Errata runs

# Each run shows one open erratum at 150 MHz and must fail on the line that
# names it. The runs are known misses and stay out of the sign-off bench list.
ERRATA_DIR := $(BUILD)/errata
ERRATA_RUNS := f2_sample_apply f2_core_gate f3_freq_limit f4_half_turn
ERRATA_NETLIST ?= $(BUILD)/releases/2.0/build/grade_150/flow/final.v

ERRATA_LINE_f2_sample_apply := erratum F-2 (sample side)
ERRATA_LINE_f2_core_gate := erratum F-2 (core side)
ERRATA_LINE_f3_freq_limit := erratum F-3:
ERRATA_LINE_f4_half_turn := erratum F-4:

define ERRATA_NEWLINE


endef

# One errata run: $(1) run, $(2) design and testbench files, $(3) log folder,
# $(4) source folder. The cases are read from tests/cases/errata through the
# 150 MHz case folder, whose clock periods they share. The simulator runs with
# four threads.
define ERRATA_RUN
@log=$(abspath $(3))/$(1).log; \
echo "errata $(1): running"; \
(cd $(or $(4),.) && $(NETLIST_SIM) $(2) --top gallego_ssw_tb --seed 1 +test=../errata/$(1) $(FOURSTATE_GRADE_150)) \
    > $$log 2>&1; status=$$?; \
if grep -q "^BENCH PASS" $$log; then \
    echo "errata $(1): FAIL, the run passed ($$log)"; echo $(1) >> $(3)/unexpected; \
elif ! grep -Eq "BENCH FAIL ([0-9]+ errors|too many errors)" $$log; then \
    tail -5 $$log; echo "errata $(1): FAIL, the run stopped without a verdict (exit $$status, $$log)"; \
    echo $(1) >> $(3)/unexpected; \
elif grep -q "^BENCH FAIL .*$(ERRATA_LINE_$(1))" $$log; then \
    grep "^BENCH erratum" $$log | head -1; \
    echo "first failure: $$(grep -m1 "^BENCH FAIL" $$log)"; \
    grep "^BENCH FAIL .*$(ERRATA_LINE_$(1))" $$log | head -3; \
    echo "errata $(1): known miss, $$(grep -c "^BENCH FAIL .*$(ERRATA_LINE_$(1))" $$log) failures on its erratum, $$(grep -c "^BENCH FAIL" $$log) in all ($$log)"; \
else \
    grep "^BENCH FAIL" $$log | head -5; \
    echo "errata $(1): FAIL, the run failed without its erratum's line ($$log)"; echo $(1) >> $(3)/unexpected; \
fi
endef

# Verdict over the runs of one folder: $(1) log folder, $(2) design
define ERRATA_VERDICT
@if [ -f $(1)/unexpected ]; then \
    echo "FAIL: errata runs on $(2) not failing on their erratum: $$(tr '\n' ' ' < $(1)/unexpected)"; exit 1; \
else echo "PASS: all $(words $(ERRATA_RUNS)) errata runs fail on their erratum on $(2) (known misses)"; fi
endef

.PHONY: errata errata-netlist errata-cases test-errata
errata-cases:
	$(PYTHON) model/gen_errata_cases.py

errata:
	@rm -rf $(ERRATA_DIR)/rtl && mkdir -p $(ERRATA_DIR)/rtl
	$(foreach run,$(ERRATA_RUNS),$(call ERRATA_RUN,$(run),-f tb/errata.f,$(ERRATA_DIR)/rtl)$(ERRATA_NEWLINE))
	$(call ERRATA_VERDICT,$(ERRATA_DIR)/rtl,the RTL of rtl/)

# The netlist's top is renamed, and the wrapper with the RTL's ports takes its place
errata-netlist:
	@test -f $(ERRATA_NETLIST) || { echo "errata-netlist: no netlist $(ERRATA_NETLIST)"; exit 1; }
	@rm -rf $(ERRATA_DIR)/netlist && mkdir -p $(ERRATA_DIR)/netlist
	sed 's/^module $(TOP) (/module $(TOP)_netlist (/' $(ERRATA_NETLIST) > $(ERRATA_DIR)/netlist/netlist.v
	@grep -q "^module $(TOP)_netlist (" $(ERRATA_DIR)/netlist/netlist.v || { echo "errata-netlist: no module $(TOP) in $(ERRATA_NETLIST)"; exit 1; }
	$(foreach run,$(ERRATA_RUNS),$(call ERRATA_RUN,$(run),-f tb/errata_netlist.f $(abspath $(ERRATA_DIR))/netlist/netlist.v,$(ERRATA_DIR)/netlist)$(ERRATA_NEWLINE))
	$(call ERRATA_VERDICT,$(ERRATA_DIR)/netlist,$(ERRATA_NETLIST))

# The errata runs must be refused on a copy of the sources with each fault
# removed by the sketches of tests/cases/errata/faults_removed.patch. The F-2
# runs then pass. The F-3 and F-4 runs fail only against the reference model,
# which wraps as the RTL did, and no longer on their erratum.
ERRATA_REMOVED := $(ERRATA_DIR)/faults_removed
test-errata:
	@rm -rf $(ERRATA_REMOVED) && mkdir -p $(ERRATA_REMOVED)/logs
	@cp -r rtl tb tests $(ERRATA_REMOVED)/
	patch -s -d $(ERRATA_REMOVED) -p1 < tests/cases/errata/faults_removed.patch
	$(foreach run,$(ERRATA_RUNS),$(call ERRATA_RUN,$(run),-f tb/errata.f,$(ERRATA_REMOVED)/logs,$(ERRATA_REMOVED))$(ERRATA_NEWLINE))
	@if [ "$$(sort $(ERRATA_REMOVED)/logs/unexpected 2>/dev/null | tr '\n' ' ')" = "$$(echo $(ERRATA_RUNS) | tr ' ' '\n' | sort | tr '\n' ' ')" ]; then \
	    echo "PASS: every errata run is refused once its fault is removed"; \
	else echo "FAIL: not every errata run was refused with its fault removed"; exit 1; fi
