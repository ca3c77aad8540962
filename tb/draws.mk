# Stop-restart draws

# Further draws of the stop_restart case, each with its own generator seed
# (model/gen_draws.py), in both case sets with the same seeds. GRADE picks the
# set and the clock period. The stimulus comes from the case files alone, so
# one simulator seed is run.
DRAWS := stop_restart_2 stop_restart_3 stop_restart_4
DRAWS_DIR := $(BUILD)/draws$(GRADE_SUFFIX)
DRAWS_SEED := 1
NETLIST ?= $(FINAL_NETLIST)
DRAWS_NETLIST_DIR ?= $(DRAWS_DIR)/netlist

DRAWS_RTL_TARGETS := $(addprefix draw-rtl-,$(DRAWS))
DRAWS_NETLIST_TARGETS := $(addprefix draw-netlist-,$(DRAWS))

.PHONY: draws draws-netlist draws-cases test-draws-acceptance $(DRAWS_RTL_TARGETS) $(DRAWS_NETLIST_TARGETS)

# Write the draws into both sets
draws-cases:
	$(PYTHON) model/gen_draws.py --core-ps 7518 --smp-ps 7518 --out tests/cases
	$(PYTHON) model/gen_draws.py

# Run each draw in four states on the RTL, then hold it to the stop-restart
# limits. The bench checks those for the stop_restart run alone, so
# acceptance.py is the only check of a draw's stops, gates and cycles.
draws: $(DRAWS_RTL_TARGETS)
	$(PYTHON) scripts/acceptance.py --draws $(foreach draw,$(DRAWS),$(DRAWS_DIR)/rtl/$(draw).$(DRAWS_SEED).log)

$(DRAWS_RTL_TARGETS): FOURSTATE_RUNS = $(patsubst draw-rtl-%,%,$@)
$(DRAWS_RTL_TARGETS): FOURSTATE_SEEDS = $(DRAWS_SEED)
$(DRAWS_RTL_TARGETS): $(SOURCE_DONE)
	$(call FOURSTATE_RUN,$(SOURCE_DIR),$(abspath $(DRAWS_DIR)/rtl))

# Run each draw on a netlist (NETLIST, by default the tree's final netlist,
# which GRADE and LAYOUT pick), each in a folder of its own, so that make -j3
# runs them side by side
draws-netlist: $(DRAWS_NETLIST_TARGETS)
	$(PYTHON) scripts/acceptance.py --draws $(foreach draw,$(DRAWS),$(DRAWS_NETLIST_DIR)/$(draw)/$(draw).$(DRAWS_SEED).log)

$(DRAWS_NETLIST_TARGETS): FOURSTATE_RUNS = $(patsubst draw-netlist-%,%,$@)
$(DRAWS_NETLIST_TARGETS): FOURSTATE_SEEDS = $(DRAWS_SEED)
$(DRAWS_NETLIST_TARGETS): draw-netlist-%: $(SOURCE_DONE)
	@test -f $(NETLIST) || { echo "Missing $(NETLIST): give NETLIST or run make $(notdir $(basename $(FINAL_DONE)))"; exit 1; }
	$(call FOURSTATE_NETLIST_RUN,$(NETLIST),$(abspath $(DRAWS_NETLIST_DIR))/$*,$(SOURCE_DIR))

# The draws' check must refuse a stop-restart log with 199 stops
test-draws-acceptance:
	@mkdir -p $(DRAWS_DIR)
	@if $(PYTHON) scripts/acceptance.py --draws tests/cases/acceptance/stop_restart_short.log \
	        > $(DRAWS_DIR)/acceptance_bad.log 2>&1; then \
	    echo "FAIL: the draws' check passed a run with 199 stops"; exit 1; \
	elif grep -q "FAIL smp_stops 199 below 200" $(DRAWS_DIR)/acceptance_bad.log; then \
	    grep "FAIL" $(DRAWS_DIR)/acceptance_bad.log; echo "PASS: the draws' check refused the short stop-restart run"; \
	else cat $(DRAWS_DIR)/acceptance_bad.log; echo "FAIL: the draws' check stopped without a verdict"; exit 1; fi
