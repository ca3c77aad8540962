# Rule runs

# Each run holds the design to a rule of the interface document or the plan
# that release 4.0's RTL breaks, in both case sets, from model/gen_rule_cases.py:
# the sample set taken right after a crossing ends (interface, Configuration
# sets), the admission of a start on the edge after an abort (plan, Admission)
# and the snapshot handshakes after a reset of a fast domain (interface, Status
# snapshots), in two runs: widths swept over a handshake, and widths and phases
# drawn from a seed, also at the slowest clk_smp zone. tb/rules_tb.sv includes
# the locked bench and adds each run's checks, which look at the ports only and
# whose failing lines name the rule.

RULES_DIR := $(BUILD)/rules
RULES_RUNS := take_after_end admit_after_abort snapshot_reset snapshot_reset_random
RULES_GRADES ?= 133 150
RULES_NETLIST ?= $(FINAL_NETLIST)

# The text of the failing lines that name each run's rule
RULES_LINE_take_after_end := Take after end:
RULES_LINE_admit_after_abort := Admission after abort:
RULES_LINE_snapshot_reset := Snapshot after reset:
RULES_LINE_snapshot_reset_random := Snapshot after reset:

define RULES_NEWLINE


endef

# One run: $(1) run, $(2) grade, $(3) design and testbench files, $(4) log
# folder, $(5) source folder. The simulator runs with four threads.
define RULES_SIM
log=$(abspath $(4))/$(1).$(2).log; \
echo "rules $(1) at $(2) MHz: running"; start=$$(date +%s); \
(cd $(or $(5),.) && $(NETLIST_SIM) $(3) --top gallego_ssw_tb --seed 1 +test=$(1) $(FOURSTATE_GRADE_$(2))) \
    > $$log 2>&1; status=$$?; seconds=$$(( $$(date +%s) - start ))
endef

# A run that must end on its pass line
define RULES_MUST_PASS
@$(call RULES_SIM,$(1),$(2),$(3),$(4),$(5)); \
if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then \
    grep -E "^BENCH ([0-9]+ )?take after end \((case A\): [0-9]|case B\): APPLY read)|^BENCH (admission after abort|snapshot after reset): |^BENCH [0-9]+ records, " $$log \
        | sed 's/^BENCH /  /'; \
    echo "rules $(1) at $(2) MHz: pass ($$seconds s)"; \
else \
    grep -m5 "^BENCH FAIL" $$log; echo "rules $(1) at $(2) MHz: FAIL (exit $$status, $$seconds s, $$log)"; \
    echo "$(1) at $(2) MHz" >> $(4)/failed; \
fi
endef

# A run that must fail on a line that names its rule
define RULES_MUST_FAIL
@$(call RULES_SIM,$(1),$(2),$(3),$(4),$(5)); \
first="$$(grep -m1 '^BENCH FAIL' $$log)"; \
named="$$(grep '^BENCH FAIL' $$log | grep -F '$(RULES_LINE_$(1))' | head -1)"; \
if [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then \
    echo "rules $(1) at $(2) MHz: FAIL, the run passed ($$seconds s, $$log)"; echo "$(1) at $(2) MHz" >> $(4)/failed; \
elif ! grep -Eq "BENCH FAIL ([0-9]+ errors|too many errors|watchdog)" $$log; then \
    tail -5 $$log; echo "rules $(1) at $(2) MHz: FAIL, the run stopped without a verdict (exit $$status, $$log)"; \
    echo "$(1) at $(2) MHz" >> $(4)/failed; \
elif [ -n "$$named" ]; then \
    { echo "$(1) at $(2) MHz"; echo "  first failure: $$first"; echo "  rule line:     $$named"; } \
        | tee -a $(4)/first_failures.txt; \
    grep -E "^BENCH ([0-9]+ )?take after end \((case A\): [0-9]|case B\): APPLY read)|^BENCH (admission after abort|snapshot after reset): " $$log \
        | sed 's/^BENCH /  /'; \
    echo "rules $(1) at $(2) MHz: fails as it must ($$seconds s), $$(grep -c '^BENCH FAIL' $$log) failing lines, \
$$(grep '^BENCH FAIL' $$log | grep -cF '$(RULES_LINE_$(1))') naming its rule"; \
else \
    grep -m5 "^BENCH FAIL" $$log; echo "rules $(1) at $(2) MHz: FAIL, no failing line names its rule ($$log)"; \
    echo "$(1) at $(2) MHz" >> $(4)/failed; \
fi
endef

# Verdict over the runs of one folder: $(1) log folder, $(2) what they ran on, $(3) what was asked
RULES_SPACE := $(subst ,, )
define RULES_VERDICT
@if [ -f $(1)/failed ]; then \
    echo "FAIL: rule runs on $(2) that did not $(3): $$(tr '\n' ',' < $(1)/failed | sed 's/,$$//; s/,/, /g')"; exit 1; \
else echo "PASS: the $(words $(RULES_RUNS)) rule runs $(3) on $(2), at $(subst $(RULES_SPACE), and ,$(strip $(RULES_GRADES))) MHz"; fi
endef

# Each run at each grade: $(1) check, $(2) files, $(3) log folder, $(4) source folder
RULES_EACH = $(foreach grade,$(RULES_GRADES),$(foreach run,$(RULES_RUNS),$(call $(1),$(run),$(grade),$(2),$(3),$(4))$(RULES_NEWLINE)))

.PHONY: rules rules-netlist rules-on-4.0 rules-cases

# Write the cases of the runs into both case sets
rules-cases:
	$(PYTHON) model/gen_rule_cases.py
	$(PYTHON) model/gen_rule_cases.py --core-ps 6666 --smp-ps 6666 --out tests/cases/grade_150

# Every run on the tree's RTL, at both grades
rules:
	@rm -rf $(RULES_DIR)/rtl && mkdir -p $(RULES_DIR)/rtl
	$(call RULES_EACH,RULES_MUST_PASS,-f tb/rules.f,$(RULES_DIR)/rtl)
	$(call RULES_VERDICT,$(RULES_DIR)/rtl,the RTL of rtl/,pass)

# Every run on a netlist (RULES_NETLIST, by default the tree's final netlist),
# with the case set that GRADE picks. The netlist's top is renamed, and the
# wrapper with the RTL's ports takes its place.
RULES_NETLIST_DIR := $(RULES_DIR)/netlist$(GRADE_SUFFIX)
rules-netlist: RULES_GRADES = $(GRADE)
rules-netlist:
	@test -f $(RULES_NETLIST) || { echo "rules-netlist: no netlist $(RULES_NETLIST)"; exit 1; }
	@rm -rf $(RULES_NETLIST_DIR) && mkdir -p $(RULES_NETLIST_DIR)
	sed 's/^module $(TOP) (/module $(TOP)_netlist (/' $(RULES_NETLIST) > $(RULES_NETLIST_DIR)/netlist.v
	@grep -q "^module $(TOP)_netlist (" $(RULES_NETLIST_DIR)/netlist.v || { echo "rules-netlist: no module $(TOP) in $(RULES_NETLIST)"; exit 1; }
	$(call RULES_EACH,RULES_MUST_PASS,-f tb/rules_netlist.f $(abspath $(RULES_NETLIST_DIR))/netlist.v,$(RULES_NETLIST_DIR))
	$(call RULES_VERDICT,$(RULES_NETLIST_DIR),$(RULES_NETLIST),pass)

# Every run on release 4.0's RTL, taken from its commit beside the tree's
# testbench and cases, at both grades: each must fail on a line that names its
# rule. The first failing line and the first that names the rule are kept in
# first_failures.txt.
RULES_4_0_DIR := $(RULES_DIR)/rtl_4_0
rules-on-4.0:
	@git cat-file -e $(RELEASE_COMMIT_4.0)^{commit} 2>/dev/null \
	    || { echo "rules-on-4.0: commit $(RELEASE_COMMIT_4.0) of release 4.0 is not in this clone's history"; exit 1; }
	@rm -rf $(RULES_4_0_DIR) && mkdir -p $(RULES_4_0_DIR)/logs
	git archive $(RELEASE_COMMIT_4.0) rtl | tar -x -C $(RULES_4_0_DIR)
	@cp -r tb tests $(RULES_4_0_DIR)/
	$(call RULES_EACH,RULES_MUST_FAIL,-f tb/rules.f,$(RULES_4_0_DIR)/logs,$(RULES_4_0_DIR))
	$(call RULES_VERDICT,$(RULES_4_0_DIR)/logs,the RTL of release 4.0,fail on their rule)
