# Simulator commands, included by tools.mk

# Four-state simulation of the testbench runs from the given folder. Each run
# must end on its pass line; the testbench fails a run on any unknown control
# output after reset and after every restart.
FOURSTATE_RUNS := workload stop_restart reset_smp reset_core reset_ring ring zones overflow learning tables config
FOURSTATE_SEEDS := 1 2

# Speed grade of the four-state runs, the testbench's case set and its period.
# The Makefile picks one by GRADE.
FOURSTATE_GRADE_133 := +period_ns=7.518
FOURSTATE_GRADE_150 := +grade=150 +period_ns=6.666
FOURSTATE_GRADE_ARGS := $(FOURSTATE_GRADE_133)
define FOURSTATE_RUN
	@mkdir -p $(2)
	@failed=0; for run in $(FOURSTATE_RUNS); do for seed in $(FOURSTATE_SEEDS); do \
	    (cd $(1) && poppy sim -f tb/fourstate.f --top gallego_ssw_tb --seed $$seed +test=$$run $(FOURSTATE_GRADE_ARGS)) \
	        > $(2)/$$run.$$seed.log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(tail -1 $(2)/$$run.$$seed.log)" = "BENCH PASS" ]; then \
	        echo "four-state $$run seed $$seed: pass"; \
	    else echo "four-state $$run seed $$seed: FAIL (exit $$status, $(2)/$$run.$$seed.log)"; failed=1; fi; \
	done; done; exit $$failed
endef

# One four-state run: $(1) folder, $(2) run, $(3) seed, $(4) log. Succeeds only
# on the run's pass line.
define FOURSTATE_SINGLE_RUN
( cd $(1) && poppy sim -f tb/fourstate.f --top gallego_ssw_tb --seed $(3) +test=$(2) $(FOURSTATE_GRADE_ARGS) ) \
    > $(4) 2>&1 && [ "$$(tail -1 $(4))" = "BENCH PASS" ]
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
# logs, $(3) folder of the testbench. The netlist's top is renamed, and a
# wrapper with the RTL's ports takes its place in the testbench.
define FOURSTATE_NETLIST_RUN
	@mkdir -p $(2)
	sed 's/^module $(TOP) (/module $(TOP)_netlist (/' $(1) > $(2)/netlist.v
	@grep -q "^module $(TOP)_netlist (" $(2)/netlist.v || { echo "four-state netlist: no module $(TOP) in $(1)"; exit 1; }
	@failed=0; for run in $(FOURSTATE_RUNS); do for seed in $(FOURSTATE_SEEDS); do \
	    start=$$(date +%s); \
	    (cd $(or $(3),.) && $(NETLIST_SIM) -f tb/netlist/fourstate.f $(abspath $(2))/netlist.v --top gallego_ssw_tb --seed $$seed \
	        +test=$$run $(FOURSTATE_GRADE_ARGS)) > $(2)/$$run.$$seed.log 2>&1; status=$$?; \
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
    $(FOURSTATE_GRADE_ARGS)); echo $$? > $(2).status; } 2>&1 | tee $(2) \
    | grep --line-buffered -E "sram_reset [0-9]+:|^FIGURE|^BENCH FAIL|^BENCH PASS|records, "; \
status=$$(cat $(2).status); \
if [ "$$status" = 0 ] && [ "$$(tail -1 $(2))" = "BENCH PASS" ]; then echo "sram reset sweep: pass"; \
else echo "sram reset sweep: FAIL (exit $$status, $(2))"; exit 1; fi
endef

# Workload activity of a netlist for the power split: $(1) netlist with its
# top renamed, $(2) SAIF, $(3) end of the window in ps, $(4) grade arguments,
# $(5) log. The run is cut at the end of the window, once its clocks have
# stopped after the pass line, so the simulator's exit status is no verdict:
# the log must hold the pass line.
define POWER_ACTIVITY_RUN
$(NETLIST_SIM) -f tb/netlist/fourstate.f $(1) --top gallego_ssw_tb --seed 1 +test=workload $(4) \
    --activity $(2) --activity-scope gallego_ssw_tb.dut.netlist -timeout $(3) > $(5) 2>&1; \
grep -q "^BENCH PASS" $(5) || { tail -5 $(5); echo "power activity: FAIL no pass line in $(5)"; exit 1; }
endef
