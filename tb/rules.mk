# Rule runs

# Each run holds the design to a rule of the interface document or the plan,
# in both case sets, from model/gen_rule_cases.py. The first four hold rules
# that release 4.0's RTL breaks: the sample set taken right after a crossing
# ends (interface, Configuration sets), the admission of a start on the edge
# after an abort (plan, Admission) and the snapshot handshakes after a reset of
# a fast domain (interface, Status snapshots), in two runs: widths swept over a
# handshake, and widths and phases drawn from a seed, also at the slowest
# clk_smp zone. The take_after_short_end runs hold the take of the sample set
# on the edge after the word that closes a crossing's last window where that
# window closes within three words of its mark word, which release 4.1's RTL
# breaks: the crossing that starts two edges later must be read under the new
# set, also with a window length and holdoff other than the old set's, APPLY
# must read 0 under crossings one gate-low word apart, and in the drawn trials
# a crossing that starts three edges later must not be read under a new set
# with SMP_ENABLE 0. take_after_short_end_sweep puts the last mark on each
# sample of its word, with last windows that close in the mark word and up to
# three words after it. They run at W = 6, the design's size, and the first
# two also at W = 12 from a copy of the top level with that NUM_WINDOWS.
# mark_threshold sends marks that meet SYNC_THRESHOLD exactly, on each sample
# of a word, and under a threshold one above them, where no mark is found. tb/rules_tb.sv includes the
# locked bench and adds each run's checks, which look at the ports only and
# whose failing lines name the rule.

RULES_DIR := $(BUILD)/rules
RULES_RUNS := take_after_end admit_after_abort snapshot_reset snapshot_reset_random \
    take_after_short_end take_after_short_end_random take_after_short_end_sweep mark_threshold
RULES_WIDE_RUNS := take_after_short_end_w12 take_after_short_end_random_w12
RULES_4_0_RUNS := take_after_end admit_after_abort snapshot_reset snapshot_reset_random
RULES_4_1_RUNS := take_after_short_end take_after_short_end_random take_after_short_end_sweep
RULES_WIDE_WINDOWS := 12
RULES_GRADES ?= 133 150
RULES_NETLIST ?= $(FINAL_NETLIST)

# The text of the failing lines that name each run's rule
RULES_LINE_take_after_end := Take after end:
RULES_LINE_admit_after_abort := Admission after abort:
RULES_LINE_snapshot_reset := Snapshot after reset:
RULES_LINE_snapshot_reset_random := Snapshot after reset:
RULES_LINE_take_after_short_end := Take after short end:
RULES_LINE_take_after_short_end_random := Take after short end:
RULES_LINE_take_after_short_end_sweep := Take after short end:
RULES_LINE_take_after_short_end_w12 := Take after short end:
RULES_LINE_take_after_short_end_random_w12 := Take after short end:

# The summary lines of the runs, shown after each
RULES_FIGURES := ^BENCH ([0-9]+ )?take after (short )?end \((case A\): [0-9C]|case B\): APPLY read|drawn trials\): )|^BENCH (admission after abort|snapshot after reset|rule run mark threshold):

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
    grep -E "$(RULES_FIGURES)|^BENCH [0-9]+ records, " $$log | sed 's/^BENCH /  /'; \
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
    grep -E "$(RULES_FIGURES)" $$log | sed 's/^BENCH /  /'; \
    echo "rules $(1) at $(2) MHz: fails as it must ($$seconds s), $$(grep -c '^BENCH FAIL' $$log) failing lines, \
$$(grep '^BENCH FAIL' $$log | grep -cF '$(RULES_LINE_$(1))') naming its rule"; \
else \
    grep -m5 "^BENCH FAIL" $$log; echo "rules $(1) at $(2) MHz: FAIL, no failing line names its rule ($$log)"; \
    echo "$(1) at $(2) MHz" >> $(4)/failed; \
fi
endef

# Verdict over the runs of one folder: $(1) log folder, $(2) what they ran on,
# $(3) what was asked, $(4) the runs
RULES_SPACE := $(subst ,, )
define RULES_VERDICT
@if [ -f $(1)/failed ]; then \
    echo "FAIL: rule runs on $(2) that did not $(3): $$(tr '\n' ',' < $(1)/failed | sed 's/,$$//; s/,/, /g')"; exit 1; \
else echo "PASS: the $(words $(4)) rule runs $(3) on $(2), at $(subst $(RULES_SPACE), and ,$(strip $(RULES_GRADES))) MHz"; fi
endef

# Each run at each grade: $(1) check, $(2) runs, $(3) files, $(4) log folder, $(5) source folder
RULES_EACH = $(foreach grade,$(RULES_GRADES),$(foreach run,$(2),$(call $(1),$(run),$(grade),$(3),$(4),$(5))$(RULES_NEWLINE)))

# The top level at W = RULES_WIDE_WINDOWS and file lists that use it, from a
# source folder: $(1) source folder, $(2) folder of the copy. The copy takes
# the place of rtl/gallego_ssw.sv, and each step is checked, so that a changed
# parameter line or file list stops the target rather than running at W = 6.
define RULES_WIDE_LIST
@mkdir -p $(2)
sed -E 's/^(\s*parameter\s+int\s+NUM_WINDOWS\s*=\s*)[0-9]+/\1$(RULES_WIDE_WINDOWS)/' $(1)/rtl/gallego_ssw.sv > $(2)/gallego_ssw.sv
@grep -Eq '^\s*parameter\s+int\s+NUM_WINDOWS\s*=\s*$(RULES_WIDE_WINDOWS)\b' $(2)/gallego_ssw.sv \
    || { echo "rules: no NUM_WINDOWS parameter line in $(1)/rtl/gallego_ssw.sv"; exit 1; }
sed 's#^rtl/gallego_ssw.sv$$#$(abspath $(2))/gallego_ssw.sv#' $(1)/rtl/files.f > $(2)/files.f
@grep -qx '$(abspath $(2))/gallego_ssw.sv' $(2)/files.f \
    || { echo "rules: no rtl/gallego_ssw.sv in $(1)/rtl/files.f"; exit 1; }
sed 's#^-f rtl/files.f$$#-f $(abspath $(2))/files.f#' $(1)/tb/rules.f > $(2)/rules.f
@grep -qx -- '-f $(abspath $(2))/files.f' $(2)/rules.f \
    || { echo "rules: no -f rtl/files.f in $(1)/tb/rules.f"; exit 1; }
endef

.PHONY: rules rules-netlist rules-on-4.0 rules-on-4.1 rules-cases

# Write the cases of the runs into both case sets
rules-cases:
	$(PYTHON) model/gen_rule_cases.py
	$(PYTHON) model/gen_rule_cases.py --core-ps 6666 --smp-ps 6666 --out tests/cases/grade_150

# Every run on the tree's RTL, at both grades, the wide runs on its copy at
# W = RULES_WIDE_WINDOWS
RULES_WIDE_DIR := $(RULES_DIR)/rtl/wide
rules:
	@rm -rf $(RULES_DIR)/rtl && mkdir -p $(RULES_DIR)/rtl
	$(call RULES_WIDE_LIST,.,$(RULES_WIDE_DIR))
	$(call RULES_EACH,RULES_MUST_PASS,$(RULES_RUNS),-f tb/rules.f,$(RULES_DIR)/rtl)
	$(call RULES_EACH,RULES_MUST_PASS,$(RULES_WIDE_RUNS),-f $(abspath $(RULES_WIDE_DIR))/rules.f,$(RULES_DIR)/rtl)
	$(call RULES_VERDICT,$(RULES_DIR)/rtl,the RTL of rtl/ (the last $(words $(RULES_WIDE_RUNS)) at W = $(RULES_WIDE_WINDOWS)),pass,$(RULES_RUNS) $(RULES_WIDE_RUNS))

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
	$(call RULES_EACH,RULES_MUST_PASS,$(RULES_RUNS),-f tb/rules_netlist.f $(abspath $(RULES_NETLIST_DIR))/netlist.v,$(RULES_NETLIST_DIR))
	$(call RULES_VERDICT,$(RULES_NETLIST_DIR),$(RULES_NETLIST),pass,$(RULES_RUNS))

# The runs of the rules that release 4.0's RTL breaks, on that RTL, taken
# from its commit beside the tree's testbench and cases, at both grades: each
# must fail on a line that names its rule. The first failing line and the
# first that names the rule are kept in first_failures.txt.
RULES_4_0_DIR := $(RULES_DIR)/rtl_4_0
rules-on-4.0:
	@git cat-file -e $(RELEASE_COMMIT_4.0)^{commit} 2>/dev/null \
	    || { echo "rules-on-4.0: commit $(RELEASE_COMMIT_4.0) of release 4.0 is not in this clone's history"; exit 1; }
	@rm -rf $(RULES_4_0_DIR) && mkdir -p $(RULES_4_0_DIR)/logs
	git archive $(RELEASE_COMMIT_4.0) rtl | tar -x -C $(RULES_4_0_DIR)
	@cp -r tb tests $(RULES_4_0_DIR)/
	$(call RULES_EACH,RULES_MUST_FAIL,$(RULES_4_0_RUNS),-f tb/rules.f,$(RULES_4_0_DIR)/logs,$(RULES_4_0_DIR))
	$(call RULES_VERDICT,$(RULES_4_0_DIR)/logs,the RTL of release 4.0,fail on their rule,$(RULES_4_0_RUNS))

# The take_after_short_end runs on release 4.1's RTL in the same way, also
# at W = RULES_WIDE_WINDOWS from a copy of its top level
RULES_4_1_DIR := $(RULES_DIR)/rtl_4_1
rules-on-4.1:
	@git cat-file -e $(RELEASE_COMMIT_4.1)^{commit} 2>/dev/null \
	    || { echo "rules-on-4.1: commit $(RELEASE_COMMIT_4.1) of release 4.1 is not in this clone's history"; exit 1; }
	@rm -rf $(RULES_4_1_DIR) && mkdir -p $(RULES_4_1_DIR)/logs
	git archive $(RELEASE_COMMIT_4.1) rtl | tar -x -C $(RULES_4_1_DIR)
	@cp -r tb tests $(RULES_4_1_DIR)/
	$(call RULES_WIDE_LIST,$(RULES_4_1_DIR),$(RULES_4_1_DIR)/wide)
	$(call RULES_EACH,RULES_MUST_FAIL,$(RULES_4_1_RUNS),-f tb/rules.f,$(RULES_4_1_DIR)/logs,$(RULES_4_1_DIR))
	$(call RULES_EACH,RULES_MUST_FAIL,$(RULES_WIDE_RUNS),-f $(abspath $(RULES_4_1_DIR)/wide)/rules.f,$(RULES_4_1_DIR)/logs,$(RULES_4_1_DIR))
	$(call RULES_VERDICT,$(RULES_4_1_DIR)/logs,the RTL of release 4.1 (the last $(words $(RULES_WIDE_RUNS)) at W = $(RULES_WIDE_WINDOWS)),fail on their rule,$(RULES_4_1_RUNS) $(RULES_WIDE_RUNS))
