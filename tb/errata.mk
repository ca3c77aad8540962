# Errata runs

# Each run checks the fix of an erratum that release 2.1 left open (F-2, also
# with a reload of the copies while a clock is stopped or gated, F-3 and F-4)
# in both case sets, from model/gen_errata_cases.py. tb/errata_tb.sv includes
# the locked bench and adds each run's own checks, which name its erratum, and
# it forces the weak windows of f4_weak_window, which the bench's sample
# synthesis cannot give. The other six also run beside the sign-off bench as
# four-state runs (FOURSTATE_RUNS). The runs stay out of the sign-off bench list.

# Comparison of the case sets with release 2.1's, whose changes these runs check
include scripts/cases.mk

ERRATA_DIR := $(BUILD)/errata
ERRATA_RUNS := f2_sample_apply f2_core_gate r3_reload_smp r3_reload_core f3_freq_limit f4_half_turn \
    f4_weak_window
ERRATA_GRADES ?= 133 150
ERRATA_NETLIST ?= $(FINAL_NETLIST)

# The text of the failing lines that name each run's erratum
ERRATA_LINE_f2_sample_apply := F-2 (sample side):
ERRATA_LINE_f2_core_gate := F-2 (core side):
ERRATA_LINE_r3_reload_smp := F-2 reload (sample side):
ERRATA_LINE_r3_reload_core := F-2 reload (core side):
ERRATA_LINE_f3_freq_limit := F-3:
ERRATA_LINE_f4_half_turn := F-4:
ERRATA_LINE_f4_weak_window := F-4:

define ERRATA_NEWLINE


endef

# One run: $(1) run, $(2) grade, $(3) design and testbench files, $(4) log
# folder, $(5) source folder. The simulator runs with four threads.
define ERRATA_SIM
log=$(abspath $(4))/$(1).$(2).log; \
echo "errata $(1) at $(2) MHz: running"; \
(cd $(or $(5),.) && $(NETLIST_SIM) $(3) --top gallego_ssw_tb --seed 1 +test=$(1) $(FOURSTATE_GRADE_$(2))) \
    > $$log 2>&1; status=$$?
endef

# A run that must end on its pass line
define ERRATA_MUST_PASS
@$(call ERRATA_SIM,$(1),$(2),$(3),$(4),$(5)); \
if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then \
    grep "^BENCH F-2 .* trials\|^BENCH F-2 reload: \|^BENCH [0-9]* records, " $$log | sed 's/^BENCH /  /'; \
    echo "errata $(1) at $(2) MHz: pass"; \
else \
    grep -m5 "^BENCH FAIL" $$log; echo "errata $(1) at $(2) MHz: FAIL (exit $$status, $$log)"; \
    echo "$(1) at $(2) MHz" >> $(4)/failed; \
fi
endef

# A run that must fail on a line that names its erratum
define ERRATA_MUST_FAIL
@$(call ERRATA_SIM,$(1),$(2),$(3),$(4),$(5)); \
first="$$(grep -m1 '^BENCH FAIL' $$log)"; \
named="$$(grep '^BENCH FAIL' $$log | grep -F '$(ERRATA_LINE_$(1))' | head -1)"; \
if [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then \
    echo "errata $(1) at $(2) MHz: FAIL, the run passed ($$log)"; echo "$(1) at $(2) MHz" >> $(4)/failed; \
elif ! grep -Eq "BENCH FAIL ([0-9]+ errors|too many errors|watchdog)" $$log; then \
    tail -5 $$log; echo "errata $(1) at $(2) MHz: FAIL, the run stopped without a verdict (exit $$status, $$log)"; \
    echo "$(1) at $(2) MHz" >> $(4)/failed; \
elif [ -n "$$named" ]; then \
    { echo "$(1) at $(2) MHz"; echo "  first failure: $$first"; echo "  erratum line:  $$named"; } \
        | tee -a $(4)/first_failures.txt; \
    echo "errata $(1) at $(2) MHz: fails as it must, $$(grep -c '^BENCH FAIL' $$log) failing lines, \
$$(grep '^BENCH FAIL' $$log | grep -cF '$(ERRATA_LINE_$(1))') naming its erratum"; \
else \
    grep -m5 "^BENCH FAIL" $$log; echo "errata $(1) at $(2) MHz: FAIL, no failing line names its erratum ($$log)"; \
    echo "$(1) at $(2) MHz" >> $(4)/failed; \
fi
endef

# Verdict over the runs of one folder: $(1) log folder, $(2) what they ran on, $(3) what was asked
ERRATA_SPACE := $(subst ,, )
define ERRATA_VERDICT
@if [ -f $(1)/failed ]; then \
    echo "FAIL: errata runs on $(2) that did not $(3): $$(tr '\n' ',' < $(1)/failed | sed 's/,$$//; s/,/, /g')"; exit 1; \
else echo "PASS: the $(words $(ERRATA_RUNS)) errata runs $(3) on $(2), at $(subst $(ERRATA_SPACE), and ,$(strip $(ERRATA_GRADES))) MHz"; fi
endef

# Each run at each grade: $(1) check, $(2) files, $(3) log folder, $(4) source folder
ERRATA_EACH = $(foreach grade,$(ERRATA_GRADES),$(foreach run,$(ERRATA_RUNS),$(call $(1),$(run),$(grade),$(2),$(3),$(4))$(ERRATA_NEWLINE)))

.PHONY: errata errata-netlist errata-on-2.1 errata-cases

# Write the cases of the runs into both case sets
errata-cases:
	$(PYTHON) model/gen_errata_cases.py
	$(PYTHON) model/gen_errata_cases.py --core-ps 6666 --smp-ps 6666 --out tests/cases/grade_150

# Every run on the tree's RTL, at both grades
errata:
	@rm -rf $(ERRATA_DIR)/rtl && mkdir -p $(ERRATA_DIR)/rtl
	$(call ERRATA_EACH,ERRATA_MUST_PASS,-f tb/errata.f,$(ERRATA_DIR)/rtl)
	$(call ERRATA_VERDICT,$(ERRATA_DIR)/rtl,the RTL of rtl/,pass)

# Every run on a netlist (ERRATA_NETLIST, by default the tree's final netlist),
# with the case set that GRADE picks. The netlist's top is renamed, and the
# wrapper with the RTL's ports takes its place.
ERRATA_NETLIST_DIR := $(ERRATA_DIR)/netlist$(GRADE_SUFFIX)
errata-netlist: ERRATA_GRADES = $(GRADE)
errata-netlist:
	@test -f $(ERRATA_NETLIST) || { echo "errata-netlist: no netlist $(ERRATA_NETLIST)"; exit 1; }
	@rm -rf $(ERRATA_NETLIST_DIR) && mkdir -p $(ERRATA_NETLIST_DIR)
	sed 's/^module $(TOP) (/module $(TOP)_netlist (/' $(ERRATA_NETLIST) > $(ERRATA_NETLIST_DIR)/netlist.v
	@grep -q "^module $(TOP)_netlist (" $(ERRATA_NETLIST_DIR)/netlist.v || { echo "errata-netlist: no module $(TOP) in $(ERRATA_NETLIST)"; exit 1; }
	$(call ERRATA_EACH,ERRATA_MUST_PASS,-f tb/errata_netlist.f $(abspath $(ERRATA_NETLIST_DIR))/netlist.v,$(ERRATA_NETLIST_DIR))
	$(call ERRATA_VERDICT,$(ERRATA_NETLIST_DIR),$(ERRATA_NETLIST),pass)

# Every run on release 2.1's RTL, taken from its commit beside the tree's
# testbench and cases, at both grades: each must fail on a line that names its
# erratum. The first failing line and the first that names the erratum are
# kept in first_failures.txt.
ERRATA_2_1_DIR := $(ERRATA_DIR)/rtl_2_1
errata-on-2.1:
	@git cat-file -e $(RELEASE_COMMIT_2.1)^{commit} 2>/dev/null \
	    || { echo "errata-on-2.1: commit $(RELEASE_COMMIT_2.1) of release 2.1 is not in this clone's history"; exit 1; }
	@rm -rf $(ERRATA_2_1_DIR) && mkdir -p $(ERRATA_2_1_DIR)/logs
	git archive $(RELEASE_COMMIT_2.1) rtl | tar -x -C $(ERRATA_2_1_DIR)
	@cp -r tb tests $(ERRATA_2_1_DIR)/
	$(call ERRATA_EACH,ERRATA_MUST_FAIL,-f tb/errata.f,$(ERRATA_2_1_DIR)/logs,$(ERRATA_2_1_DIR))
	$(call ERRATA_VERDICT,$(ERRATA_2_1_DIR)/logs,the RTL of release 2.1,fail on their erratum)
