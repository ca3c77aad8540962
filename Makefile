# Gallego-SSW build

include flow/design.mk
include tools/tools.mk
include tools/layout.mk

BUILD := build

# Speed grade: 133 (the default, release 1.1's) or 150. It picks the
# constraints, the sign-off configuration, the bench's case set and the
# folders of the own checks and views.
GRADE ?= 133
GRADE_BUILD_133 := $(BUILD)
GRADE_BUILD_150 := $(BUILD)/grade_150
GRADE_SUFFIX_150 := _150
ifeq ($(GRADE_BUILD_$(GRADE)),)
$(error GRADE is 133 or 150, not $(GRADE))
endif
GRADE_SUFFIX := $(GRADE_SUFFIX_$(GRADE))

# Speed grade whose flow lays out the die. Release 3.0 is one die for both
# grades, laid out by the 150 MHz flow in build/grade_150, and the checks,
# views and sign-off of GRADE=133 read that die with the 133 MHz grade's
# constraints and case set. At a grade other than DIE_GRADE every layout
# stage is handed to a make call at DIE_GRADE, and the own checks and views
# of the grade go to build/die_150 (GRADE_BUILD of the grade, then
# die_DIE_GRADE). DIE_GRADE=133 gives the 133 MHz grade a layout of its own
# in build/flow again.
DIE_GRADE ?= 150
LAYOUT_BUILD := $(GRADE_BUILD_$(DIE_GRADE))
ifeq ($(LAYOUT_BUILD),)
$(error DIE_GRADE is 133 or 150, not $(DIE_GRADE))
endif
FUNC_SDC := constraints/func$(GRADE_SUFFIX).sdc
SHIFT_SDC := constraints/shift$(GRADE_SUFFIX).sdc
export LAYOUT_BUILD_DIR := $(abspath $(LAYOUT_BUILD))
export FLOW_FUNC_SDC := $(abspath $(FUNC_SDC))

SYNTH_DIR ?= $(LAYOUT_BUILD)/synth
FLOW_DIR := $(LAYOUT_BUILD)/flow
FILE_LIST := rtl/files.f
PYTHON ?= python3

STAGES_DIR := $(FLOW_DIR)/results/ihp-sg13g2/$(TOP)/base
LOGS_DIR := $(FLOW_DIR)/logs/ihp-sg13g2/$(TOP)/base
REPORTS_DIR := $(FLOW_DIR)/reports/ihp-sg13g2/$(TOP)/base
# Layout that the checks, views and pictures read: the flow's own final stage
# (LAYOUT=flow, the default), or at 150 MHz release 2.1, the engineering change
# on the spare cells of release 2.0's layout (LAYOUT=eco)
LAYOUT ?= flow
ECO_START_DIR := $(BUILD)/releases/2.0/build/grade_150/flow
ECO_DIR := $(BUILD)/grade_150/eco
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_STAGES_DIR := $(ECO_FLOW_DIR)/results/ihp-sg13g2/$(TOP)/eco
ifeq ($(LAYOUT),flow)
FINAL_DIR := $(STAGES_DIR)
FINAL_DONE := $(FLOW_DIR)/gds.done
FINAL_PREFIX := $(FLOW_DIR)/final
SCAN_REPORT := $(REPORTS_DIR)/scan_chains.txt
FLOORPLAN_CHECK_DEF := $(FLOW_DIR)/placed.def
START_STAGES_DIR := $(STAGES_DIR)
PLACE_DONE := $(FLOW_DIR)/place.done
CTS_DONE := $(FLOW_DIR)/cts.done
ifeq ($(GRADE),$(DIE_GRADE))
CHECK_DIR := $(FLOW_DIR)
CHECK_BUILD := $(LAYOUT_BUILD)
else
CHECK_BUILD := $(GRADE_BUILD_$(GRADE))/die_$(DIE_GRADE)
CHECK_DIR := $(CHECK_BUILD)
endif
else ifeq ($(LAYOUT)$(GRADE),eco150)
FINAL_DIR := $(ECO_STAGES_DIR)
FINAL_DONE := $(ECO_DIR)/eco.done
FINAL_PREFIX := $(ECO_DIR)/final
SCAN_REPORT := $(ECO_START_DIR)/reports/ihp-sg13g2/$(TOP)/base/scan_chains.txt
FLOORPLAN_CHECK_DEF := $(ECO_DIR)/final.def
START_STAGES_DIR := $(ECO_START_DIR)/results/ihp-sg13g2/$(TOP)/base
PLACE_DONE := $(FINAL_DONE)
CTS_DONE := $(FINAL_DONE)
CHECK_DIR := $(ECO_DIR)
CHECK_BUILD := $(ECO_DIR)
else
$(error LAYOUT is flow, or eco at GRADE=150, not $(LAYOUT) at $(GRADE))
endif
SOURCE_DIR := .
SOURCE_DONE :=
SIGNOFF_CONFIG := signoff/$(TOP)$(GRADE_SUFFIX).toml
FOURSTATE_RUNS += table_gate burst_full table_discard f2_sample_apply f2_core_gate r3_reload_smp r3_reload_core \
    f3_freq_limit f4_half_turn

FLOORPLAN_STAGES := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
PLACE_STAGES := 3_1_place_gp_skip_io 3_3_place_gp 3_4_place_resized 3_5_place_dp

RTL_FILES := $(shell test -f $(FILE_LIST) && sed -e 's@//.*@@' -e 's@\#.*@@' $(FILE_LIST) | xargs -n1 2>/dev/null | \
    while read f; do if [ -f "$$f" ]; then echo "$$f"; else echo "rtl/$$f"; fi; done)

CONSTRAINTS := $(sort $(FUNC_SDC) constraints/func.sdc) constraints/interface.sdc constraints/crossings.sdc
SHIFT_CONSTRAINTS := $(sort $(SHIFT_SDC) constraints/shift.sdc)
SYNTH_INPUTS := $(FILE_LIST) $(RTL_FILES) tools/synth.tcl tools/tools.mk flow/design.mk flow/unit_cells.py $(CONSTRAINTS)
FLOORPLAN_INPUTS := $(SYNTH_DIR)/$(TOP).v $(CONSTRAINTS) tools/tools.mk flow/design.mk flow/config.mk \
    flow/floorplan.tcl flow/tapcell.tcl flow/pins.tcl flow/tracks.tcl flow/fastroute.tcl flow/scan_replace.tcl \
    flow/pdn.tcl flow/check_grid.tcl flow/write_def.tcl
PLACE_INPUTS := $(STAGES_DIR)/2_floorplan.odb $(STAGES_DIR)/2_floorplan.sdc flow/config.mk \
    flow/scan_stitch.tcl flow/spare_cells.tcl flow/sram_capture.tcl flow/pre_detail_place.tcl flow/check_place.tcl flow/check_grid.tcl flow/report_timing.tcl $(CONSTRAINTS) $(SHIFT_CONSTRAINTS) \
    flow/pre_resize.tcl flow/port_buffers.tcl flow/check_ports.tcl $(LAYOUT_TOOL_INPUTS)

IMAGE_LEFS := $(TECH_LEF_FILE) $(CELL_LEF_FILE) $(MACRO_LEF_FILES)

.PHONY: all test signoff equiv-placed fourstate test-fourstate fourstate-bad synth synth-windows synth-variant equiv floorplan place early check-floorplan test-check-floorplan image clean FORCE
all: place

# Rewrite a stamp only when the content of its inputs or settings changes,
# so that a stage is redone on a change of content and never on a date alone
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs changed: $@"; fi
endef

# Synthesis
synth: $(SYNTH_DIR)/$(TOP).v

ifeq ($(GRADE),$(DIE_GRADE))
$(SYNTH_DIR)/inputs.sha: FORCE
	@test -f $(FILE_LIST) || { echo "Missing $(FILE_LIST)"; exit 1; }
	$(call stamp,$(SYNTH_INPUTS),$(TOOL_VERSIONS) $(SLOW_CELL_LIB) $(SLOW_MACRO_LIBS))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha
	@echo "Synthesis of $(TOP), log in $(SYNTH_DIR)/synth.log"
	@rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints $(SYNTH_DIR)/run.json
	$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	$(PYTHON) flow/unit_cells.py $@ > $(SYNTH_DIR)/unit_cells.txt
	@cat $(SYNTH_DIR)/unit_cells.txt
else
# Lay out the die at its own grade, whose constraints and stamps it was built
# with, so that a call at this grade never builds it again with its own
$(SYNTH_DIR)/$(TOP).v $(foreach stage,floorplan place cts grt route gds,$(FLOW_DIR)/$(stage).done): FORCE
	$(MAKE) --no-print-directory $@ GRADE=$(DIE_GRADE)
endif

# Logic cells for each number of windows that the latency budget allows, for the choice of W
WINDOW_CHOICES := 6 7 8 9 10 11 12
synth-windows: $(SYNTH_DIR)/$(TOP).v
	@for windows in $(WINDOW_CHOICES); do \
	    mkdir -p $(SYNTH_DIR)/windows_$$windows; \
	    $(MAKE) --no-print-directory synth-variant SYNTH_DIR=$(SYNTH_DIR)/windows_$$windows \
	        SYNTH_PARAMETERS=NUM_WINDOWS=$$windows || exit 1; \
	    printf "NUM_WINDOWS=%s " $$windows; tail -1 $(SYNTH_DIR)/windows_$$windows/unit_cells.txt; \
	done

synth-variant:
	$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	$(PYTHON) flow/unit_cells.py $(SYNTH_DIR)/$(TOP).v > $(SYNTH_DIR)/unit_cells.txt

# Equivalence of the CORDIC with release 3.0's, on 25-bit window sums, and a
# mutant with one stage's shift changed that must differ
.PHONY: formal-cordic
formal-cordic: tests/formal/run_cordic_equiv.sh tests/formal/cordic_bounded.sv tools/cordic_equiv.sh tools/cordic_equiv.yaml rtl/ssw_cordic.sv
	sh tests/formal/run_cordic_equiv.sh $(abspath $(BUILD))/formal_cordic

# Equivalence of the synthesized netlist with the RTL
equiv: $(SYNTH_DIR)/$(TOP).v tools/equiv.yaml
	$(EQUIV_RUN)

# Floorplan, scan swap and power grid
floorplan: $(FLOW_DIR)/floorplan.done

ifeq ($(GRADE),$(DIE_GRADE))
$(FLOW_DIR)/floorplan.sha: $(SYNTH_DIR)/$(TOP).v FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(TOOL_VERSIONS) $(FLOW_HOME))

$(FLOW_DIR)/floorplan.done: $(FLOW_DIR)/floorplan.sha
	@rm -f $@
	@mkdir -p $(STAGES_DIR)
	cp $(SYNTH_DIR)/$(TOP).v $(STAGES_DIR)/1_2_yosys.v
	echo 'source $(abspath $(FUNC_SDC))' > $(STAGES_DIR)/1_2_yosys.sdc
	$(FLOW_CMD) do-1_synth do-floorplan > $(FLOW_DIR)/floorplan.log 2>&1 || { tail -40 $(FLOW_DIR)/floorplan.log; exit 1; }
	@! grep -E "WARNING STA-[0-9]+\].*(not found|does nothing|matches nothing)" $(LOGS_DIR)/1_synth.log \
	    || { echo "The constraints name objects that do not exist"; exit 1; }
	@for stage in $(FLOORPLAN_STAGES); do \
	    STAGE_ODB=$(STAGES_DIR)/$$stage.odb STAGE_DEF=$(STAGES_DIR)/$$stage.def \
	        $(PNR_CMD) flow/write_def.tcl > $(LOGS_DIR)/$$stage.def.log 2>&1 || exit 1; \
	done
	@grep "^Floorplan:\|^Scan:\|^Supply:" $(LOGS_DIR)/2_*.log
	touch $@

endif

# Placement, scan stitching and the checks after it
place: $(FLOW_DIR)/place.done

ifeq ($(GRADE),$(DIE_GRADE))

$(FLOW_DIR)/place.sha: $(FLOW_DIR)/floorplan.done FORCE
	$(call stamp,$(PLACE_INPUTS),$(TOOL_VERSIONS))

$(FLOW_DIR)/place.done: $(FLOW_DIR)/place.sha
	@rm -f $@
	$(FLOW_CMD) do-place > $(FLOW_DIR)/place.log 2>&1 || { tail -40 $(FLOW_DIR)/place.log; exit 1; }
	@for stage in $(PLACE_STAGES); do \
	    STAGE_ODB=$(STAGES_DIR)/$$stage.odb STAGE_DEF=$(STAGES_DIR)/$$stage.def \
	        $(PNR_CMD) flow/write_def.tcl > $(LOGS_DIR)/$$stage.def.log 2>&1 || exit 1; \
	done
	cp $(STAGES_DIR)/3_5_place_dp.def $(FLOW_DIR)/placed.def
	@for run in func:slow func:fast shift:slow; do \
	    mode=$${run%:*}; corner=$${run#*:}; \
	    CORNER=$$corner CORNER_LIBS="$$( [ $$corner = slow ] && echo '$(SLOW_CELL_LIB) $(SLOW_MACRO_LIBS)' || echo '$(FAST_CELL_LIB) $(FAST_MACRO_LIBS)')" \
	    STAGE_ODB=$(STAGES_DIR)/3_place.odb FLOW_SDC=constraints/$${mode}$(GRADE_SUFFIX).sdc PLATFORM_DIR=$(CELL_DIR) \
	        $(PNR_CMD) flow/report_timing.tcl > $(FLOW_DIR)/timing_$${mode}_$$corner.txt 2>&1 || exit 1; \
	    echo "mode $$mode"; grep -E "^(corner|setup_|hold_)|^Warning" $(FLOW_DIR)/timing_$${mode}_$$corner.txt; \
	done
	@grep "^Scan:\|^Check:\|^Supply:\|^Ports:\|^SRAM capture: [0-9]" $(LOGS_DIR)/3_*.log
	touch $@
endif

# Picture of the placed design
image: $(FLOW_DIR)/placed.png

$(FLOW_DIR)/placed.png: $(FLOW_DIR)/place.done flow/image.tcl flow/image_view.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_DEF=$(FLOW_DIR)/placed.def IMAGE_PNG=$@ \
	    FLOW_CONFIG_DIR=$(abspath flow) openroad -exit -no_init flow/image.tcl > $(FLOW_DIR)/image.log 2>&1

# Floorplan and scan targets on the placed design
check-floorplan: $(PLACE_DONE)
	@test -f $(FLOORPLAN_CHECK_DEF) || { echo "Missing $(FLOORPLAN_CHECK_DEF)"; exit 1; }
	$(PYTHON) scripts/check_floorplan.py --config flow/config.mk --lef $(IMAGE_LEFS) \
	    --synth-def $(START_STAGES_DIR)/1_synth.def --floorplan-def $(START_STAGES_DIR)/2_1_floorplan.def --placed-def $(FLOORPLAN_CHECK_DEF)

# The check must fail on a placed design with one table rotated, and on one
# with two macros overlapping
test-check-floorplan: $(PLACE_DONE)
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) tests/cases/floorplan/rotate_macro.py $(FLOORPLAN_CHECK_DEF) $(CHECK_DIR)/rotated.def
	@if $(PYTHON) scripts/check_floorplan.py --config flow/config.mk --lef $(IMAGE_LEFS) \
	    --synth-def $(START_STAGES_DIR)/1_synth.def --floorplan-def $(START_STAGES_DIR)/2_1_floorplan.def --placed-def $(CHECK_DIR)/rotated.def \
	    > $(CHECK_DIR)/rotated.log 2>&1; then \
	    cat $(CHECK_DIR)/rotated.log; echo "FAIL: the check passed a rotated macro"; exit 1; \
	elif grep -q "FAIL u_hist2 is [A-Z0-9]*, planned" $(CHECK_DIR)/rotated.log; then \
	    grep "FAIL u_hist2" $(CHECK_DIR)/rotated.log; echo "PASS: the check refused the rotated macro"; \
	else cat $(CHECK_DIR)/rotated.log; echo "FAIL: the check failed, but not on the rotated macro"; exit 1; fi
	$(PYTHON) tests/cases/floorplan/overlap_macro.py $(FLOORPLAN_CHECK_DEF) $(CHECK_DIR)/overlapping.def
	@if $(PYTHON) scripts/check_floorplan.py --config flow/config.mk --lef $(IMAGE_LEFS) \
	    --synth-def $(START_STAGES_DIR)/1_synth.def --floorplan-def $(START_STAGES_DIR)/2_1_floorplan.def --placed-def $(CHECK_DIR)/overlapping.def \
	    > $(CHECK_DIR)/overlapping.log 2>&1; then \
	    cat $(CHECK_DIR)/overlapping.log; echo "FAIL: the check passed overlapping macros"; exit 1; \
	elif grep -q "FAIL u_applied and u_ram_q overlap" $(CHECK_DIR)/overlapping.log; then \
	    grep "FAIL u_applied and u_ram_q" $(CHECK_DIR)/overlapping.log; echo "PASS: the check refused the overlapping macros"; \
	else cat $(CHECK_DIR)/overlapping.log; echo "FAIL: the check failed, but not on the overlapping macros"; exit 1; fi

# Ports on release 3.1's edges in release 3.1's order, on the final DEF
PIN_REFERENCE := tests/cases/pins/release_3_1.txt
.PHONY: check-pins test-check-pins
check-pins: $(FINAL_DONE)
	$(PYTHON) scripts/pin_order.py $(FINAL_PREFIX).def --reference $(PIN_REFERENCE)

# The check must fail on a DEF with two sample pins swapped
test-check-pins: $(FINAL_DONE)
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) tests/cases/pins/swap_pins.py $(FINAL_PREFIX).def $(CHECK_DIR)/swapped_pins.def
	@if $(PYTHON) scripts/pin_order.py $(CHECK_DIR)/swapped_pins.def --reference $(PIN_REFERENCE) \
	    > $(CHECK_DIR)/swapped_pins.log 2>&1; then \
	    cat $(CHECK_DIR)/swapped_pins.log; echo "FAIL: the check passed swapped pins"; exit 1; \
	elif grep -q "FAIL port smp_valid is west 1, planned west 0" $(CHECK_DIR)/swapped_pins.log; then \
	    grep "FAIL port smp_valid" $(CHECK_DIR)/swapped_pins.log; echo "PASS: the check refused the swapped pins"; \
	else cat $(CHECK_DIR)/swapped_pins.log; echo "FAIL: the check failed, but not on the swapped pins"; exit 1; fi

# Constraints and taps before routing, by the sign-off tool
early: $(FLOW_DIR)/place.done
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/placed.def --out $(CHECK_BUILD)/signoff/early

# Only a call at DIE_GRADE removes the die
clean:
	rm -rf $(VIEWS_DIR) $(if $(filter $(GRADE),$(DIE_GRADE)),$(SYNTH_DIR)/* $(FLOW_DIR)/*,$(CHECK_BUILD))

FORCE:

# Equivalence of the placed netlist with the RTL
equiv-placed: $(FLOW_DIR)/place.done tools/equiv.yaml scripts/drop_ports.py
	$(PLACED_EQUIV_RUN)

.PHONY: equiv-placed-run
equiv-placed-run:
	$(PLACED_EQUIV_RUN)

# The test command of the README: the bench, coverage and mutants of both
# speed grades, each grade on its own case set
test:
	@failed=0; \
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/test_133 \
	    || failed=1; \
	signoff run signoff/$(TOP)_150.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/test_150 \
	    || failed=1; \
	exit $$failed

# Testbench cases of both speed grades, from the reference model: each set's
# runs, the SRAM reset sweep, the reproduction runs of release 2.1, the further
# stop-restart draws, the errata runs and the rule runs. CASES_DIR writes the
# sets elsewhere, as the comparison with release 2.1 does (scripts/cases.mk).
CASES_DIR ?= tests/cases
.PHONY: cases
cases:
	$(PYTHON) model/gen_cases.py --out $(CASES_DIR)
	$(PYTHON) model/gen_cases.py --core-ps 6666 --smp-ps 6666 --out $(CASES_DIR)/grade_150
	$(PYTHON) model/gen_sram_reset.py --out $(CASES_DIR)
	$(PYTHON) model/gen_sram_reset.py --core-ps 6666 --smp-ps 6666 --out $(CASES_DIR)/grade_150
	$(PYTHON) model/gen_eco_cases.py --out $(CASES_DIR)
	$(PYTHON) model/gen_eco_cases.py --core-ps 6666 --smp-ps 6666 --out $(CASES_DIR)/grade_150
	$(PYTHON) model/gen_draws.py --core-ps 7518 --smp-ps 7518 --out $(CASES_DIR)
	$(PYTHON) model/gen_draws.py --out $(CASES_DIR)/grade_150
	$(PYTHON) model/gen_errata_cases.py --out $(CASES_DIR)
	$(PYTHON) model/gen_errata_cases.py --core-ps 6666 --smp-ps 6666 --out $(CASES_DIR)/grade_150
	$(PYTHON) model/gen_rule_cases.py --out $(CASES_DIR)
	$(PYTHON) model/gen_rule_cases.py --core-ps 6666 --smp-ps 6666 --out $(CASES_DIR)/grade_150

# Stages after placement

.PHONY: cts grt route gds views targets test-targets test-check-ports image-routed
SLOW_LIBS := $(SLOW_CELL_LIB) $(SLOW_MACRO_LIBS)
FAST_LIBS := $(FAST_CELL_LIB) $(FAST_MACRO_LIBS)
TYP_LIBS := $(TYP_CELL_LIB) $(TYP_MACRO_LIBS)
TIMING_ENV = PLATFORM_DIR=$(CELL_DIR) FLOW_CONFIG_DIR=$(abspath flow)
CTS_INPUTS := $(STAGES_DIR)/3_place.odb flow/config.mk flow/pre_cts.tcl flow/post_cts.tcl flow/fanout_tree.tcl flow/sram_hold_branch.tcl flow/repair.sdc \
    flow/port_buffers.tcl flow/check_ports.tcl $(LAYOUT_TOOL_INPUTS) $(CONSTRAINTS) $(SHIFT_CONSTRAINTS)

# Run a script on a stage database at one corner: $(1) script, $(2) corner, $(3) mode, $(4) database, $(5) wires
define at_corner
CORNER=$(2) CORNER_LIBS="$$(if [ $(2) = slow ]; then echo '$(SLOW_LIBS)'; elif [ $(2) = typ ]; then echo '$(TYP_LIBS)'; \
    else echo '$(FAST_LIBS)'; fi)" FLOW_SDC=constraints/$(3)$(GRADE_SUFFIX).sdc STAGE_ODB=$(4) PARASITICS=$(5) $(TIMING_ENV) $(PNR_CMD) $(1)
endef

# Time a stage in both modes at both corners: $(1) stage, $(2) database, $(3) wires,
# $(4) folder of the reports (the flow's by default)
define stage_timing
	@for run in func:slow func:fast shift:slow shift:fast; do \
	    mode=$${run%:*}; corner=$${run#*:}; report=$(or $(4),$(FLOW_DIR))/$(1)_timing_$${mode}_$$corner.txt; \
	    if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
	    CORNER=$$corner CORNER_LIBS="$$libs" FLOW_SDC=constraints/$${mode}$(GRADE_SUFFIX).sdc STAGE_ODB=$(2) PARASITICS=$(3) \
	        $(TIMING_ENV) $(PNR_CMD) flow/report_stage.tcl > $$report 2>&1 || { tail -20 $$report; exit 1; }; \
	    echo "$(1) $$mode $$corner $$(grep -E '^(setup|hold)_' $$report | tr '\n' ' ')"; \
	done
endef

# Clock tree, reset trees, and setup and hold repair at both corners
cts: $(FLOW_DIR)/cts.done

ifeq ($(GRADE),$(DIE_GRADE))
$(FLOW_DIR)/cts.sha: $(FLOW_DIR)/place.done FORCE
	$(call stamp,$(CTS_INPUTS),$(TOOL_VERSIONS))

$(FLOW_DIR)/cts.done: $(FLOW_DIR)/cts.sha
	@rm -f $@
	$(FLOW_CMD) do-cts > $(FLOW_DIR)/cts.log 2>&1 || { tail -40 $(FLOW_DIR)/cts.log; exit 1; }
	@STAGE_ODB=$(STAGES_DIR)/4_cts.odb STAGE_DEF=$(STAGES_DIR)/4_cts.def \
	    $(PNR_CMD) flow/write_def.tcl > $(LOGS_DIR)/4_cts.def.log 2>&1
	@grep -h "^Clock tree:\|^Tree:\|^Ports:" $(LOGS_DIR)/4_1_cts.log
	$(call stage_timing,cts,$(STAGES_DIR)/4_cts.odb,placement)
	@for corner in slow fast; do \
	    $(call at_corner,scripts/clock_report.tcl,$$corner,func,$(STAGES_DIR)/4_cts.odb,placement) > $(FLOW_DIR)/cts_clocks_$$corner.txt 2>&1; \
	    $(call at_corner,scripts/reset_report.tcl,$$corner,func,$(STAGES_DIR)/4_cts.odb,placement) > $(FLOW_DIR)/cts_resets_$$corner.txt 2>&1; \
	    grep -h "^Clocks: [PF]A\|^Resets: [PF]A" $(FLOW_DIR)/cts_clocks_$$corner.txt $(FLOW_DIR)/cts_resets_$$corner.txt; \
	done
	touch $@

endif

# Global routing, with the repairs on its wires and antenna repair. The gate
# stops before detailed routing on any overflow or a setup miss over 0.1 ns.
grt: $(FLOW_DIR)/grt.done

ifeq ($(GRADE),$(DIE_GRADE))

$(FLOW_DIR)/grt.sha: $(FLOW_DIR)/cts.done FORCE
	$(call stamp,$(STAGES_DIR)/4_cts.odb $(STAGES_DIR)/4_cts.sdc flow/config.mk flow/fastroute.tcl flow/check_grt.py flow/check_ports.tcl \
	    flow/pre_grt.tcl flow/post_grt.tcl flow/sram_hold_branch.tcl,$(TOOL_VERSIONS))

$(FLOW_DIR)/grt.done: $(FLOW_DIR)/grt.sha
	@rm -f $@
	$(FLOW_CMD) do-5_1_grt > $(FLOW_DIR)/grt.log 2>&1 || { tail -40 $(FLOW_DIR)/grt.log; exit 1; }
	@STAGE_ODB=$(STAGES_DIR)/5_1_grt.odb STAGE_DEF=$(STAGES_DIR)/5_1_grt.def \
	    $(PNR_CMD) flow/write_def.tcl > $(LOGS_DIR)/5_1_grt.def.log 2>&1
	@grep -h "^Ports:" $(LOGS_DIR)/5_1_grt.log
	$(PYTHON) flow/check_grt.py $(LOGS_DIR)/5_1_grt.log $(REPORTS_DIR)/5_global_route.rpt --max-overflow 0 --min-setup-slack -0.1
	touch $@

endif

# Detailed routing and fill
route: $(FLOW_DIR)/route.done

ifeq ($(GRADE),$(DIE_GRADE))

$(FLOW_DIR)/route.sha: $(FLOW_DIR)/grt.done FORCE
	$(call stamp,$(STAGES_DIR)/5_1_grt.odb $(STAGES_DIR)/5_1_grt.sdc flow/config.mk tools/layout.mk tools/post_route.tcl flow/corner_rc.tcl flow/check_ports.tcl flow/sram_hold_branch.tcl flow/repair.sdc $(CONSTRAINTS),$(TOOL_VERSIONS))

$(FLOW_DIR)/route.done: $(FLOW_DIR)/route.sha
	@rm -f $@
	$(FLOW_CMD) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(FLOW_DIR)/route.log 2>&1 \
	    || { tail -40 $(FLOW_DIR)/route.log; exit 1; }
	@STAGE_ODB=$(STAGES_DIR)/5_route.odb STAGE_DEF=$(STAGES_DIR)/5_route.def \
	    $(PNR_CMD) flow/write_def.tcl > $(LOGS_DIR)/5_route.def.log 2>&1
	@grep -h "Number of violations\|antenna violations" $(LOGS_DIR)/5_2_route.log | tail -3
	@grep -h "^Ports:" $(LOGS_DIR)/5_2_route.log
	@echo "Router DRC: $$(grep -c . $(REPORTS_DIR)/5_route_drc.rpt) report lines in $(REPORTS_DIR)/5_route_drc.rpt"
	touch $@

endif

# Final database, DEF, netlist and GDS
gds: $(FLOW_DIR)/gds.done

ifeq ($(GRADE),$(DIE_GRADE))

$(FLOW_DIR)/gds.sha: $(FLOW_DIR)/route.done FORCE
	$(call stamp,$(STAGES_DIR)/5_route.odb $(STAGES_DIR)/5_route.sdc flow/config.mk flow/check_ports.tcl flow/load_timing.tcl,$(TOOL_VERSIONS))

$(FLOW_DIR)/gds.done: $(FLOW_DIR)/gds.sha
	@rm -f $@
	$(FLOW_CMD) do-finish do-gds > $(FLOW_DIR)/gds.log 2>&1 || { tail -40 $(FLOW_DIR)/gds.log; exit 1; }
	cp $(STAGES_DIR)/6_final.odb $(FLOW_DIR)/final.odb
	cp $(STAGES_DIR)/6_final.def $(FLOW_DIR)/final.def
	cp $(STAGES_DIR)/6_final.v $(FLOW_DIR)/final.v
	cp $(STAGES_DIR)/6_final.gds $(FLOW_DIR)/final.gds
	@$(call at_corner,flow/check_ports.tcl,slow,func,$(STAGES_DIR)/6_final.odb,placement) > $(FLOW_DIR)/ports.txt 2>&1; \
	    status=$$?; grep "^Ports:" $(FLOW_DIR)/ports.txt || tail -5 $(FLOW_DIR)/ports.txt; exit $$status
	$(call stage_timing,final,$(STAGES_DIR)/6_final.odb,extract)
	touch $@
endif

# Release 2.1, the engineering change of the 150 MHz grade on the spare cells
# of release 2.0's layout, which make release RELEASE=2.0 rebuilds from its
# commit. The fixes of findings F-1 and F-5 stand in rtl/, and as patches on
# release 2.0's RTL in eco/. No cell is placed, moved or removed: the change
# rewires spare cells and routes the changed nets again.
.PHONY: eco
ECO_PATCHES := eco/burst_read_issue.patch eco/table_result_discard.patch
ECO_LAYERS := $(shell sed -n 's/^export \(MIN\|MAX\)_ROUTING_LAYER = //p' flow/config.mk)
ECO_INPUTS := releases/release_2.0.sha256 flow/eco_spares.tcl flow/fastroute.tcl flow/corner_rc.tcl flow/config.mk \
    flow/check_ports.tcl flow/load_timing.tcl flow/report_stage.tcl $(CONSTRAINTS) $(SHIFT_CONSTRAINTS)
ECO_ENV = SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" PLATFORM_DIR=$(CELL_DIR) FLOW_CONFIG_DIR=$(abspath flow) \
    FLOW_SDC=$(FUNC_SDC) MIN_ROUTING_LAYER=$(word 1,$(ECO_LAYERS)) MAX_ROUTING_LAYER=$(word 2,$(ECO_LAYERS))
# The synthesis of the tree's RTL is the netlist that sign-off's equiv compares with the change
eco: $(ECO_DIR)/eco.done $(SYNTH_DIR)/$(TOP).v

$(ECO_DIR)/eco.sha: FORCE
	@test "$(GRADE)" = 150 || { echo "ECO: release 2.1 changes the 150 MHz grade: give GRADE=150"; exit 1; }
	$(MAKE) --no-print-directory release RELEASE=2.0
	$(call stamp,$(ECO_START_DIR)/final.odb $(ECO_START_DIR)/final.def $(ECO_INPUTS),$(TOOL_VERSIONS))

$(ECO_DIR)/eco.done: $(ECO_DIR)/eco.sha
	@rm -f $@
	@rm -rf $(ECO_FLOW_DIR) $(ECO_DIR)/reports && mkdir -p $(ECO_DIR)/reports $(ECO_STAGES_DIR)
	$(ECO_ENV) ECO_START_ODB=$(ECO_START_DIR)/final.odb ECO_REPORTS=$(ECO_DIR)/reports \
	    ECO_ODB=$(ECO_STAGES_DIR)/5_route.odb $(PNR_CMD) flow/eco_spares.tcl > $(ECO_DIR)/eco.log 2>&1 \
	    || { tail -30 $(ECO_DIR)/eco.log; exit 1; }
	@grep "^ECO: \|Number of violations = \|antenna violations\|^\[ERROR" $(ECO_DIR)/eco.log
	cp $(ECO_START_DIR)/results/ihp-sg13g2/$(TOP)/base/5_route.sdc $(ECO_STAGES_DIR)/5_route.sdc
	$(FLOW_CMD) WORK_HOME=$(abspath $(ECO_FLOW_DIR)) FLOW_VARIANT=eco do-finish do-gds > $(ECO_DIR)/gds.log 2>&1 \
	    || { tail -40 $(ECO_DIR)/gds.log; exit 1; }
	@for suffix in odb def v gds; do cp $(ECO_STAGES_DIR)/6_final.$$suffix $(ECO_DIR)/final.$$suffix || exit 1; done
	@$(call at_corner,flow/check_ports.tcl,slow,func,$(ECO_STAGES_DIR)/6_final.odb,placement) > $(ECO_DIR)/ports.txt 2>&1; \
	    status=$$?; grep "^Ports:" $(ECO_DIR)/ports.txt || tail -5 $(ECO_DIR)/ports.txt; exit $$status
	$(call stage_timing,eco,$(ECO_STAGES_DIR)/6_final.odb,extract,$(ECO_DIR))
	touch $@

# Picture of the area of the change: the rewired spare cells and the two gates
# whose inputs moved, with the new nets
.PHONY: image-eco
image-eco: $(ECO_DIR)/eco.done flow/image.tcl flow/image_eco_view.tcl
	@sed -n 's/^ECO: spare \([^ ]*\) .*/\1/p; s/^ECO: rewired \([^ ]*\) .*/\1/p' $(ECO_DIR)/eco.log > $(ECO_DIR)/image_cells.txt
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_DEF=$(ECO_DIR)/final.def \
	    IMAGE_PNG=$(ECO_DIR)/eco_area.png IMAGE_VIEW=image_eco_view.tcl IMAGE_RESOLUTION=1.0 \
	    IMAGE_CELLS="$$(cat $(ECO_DIR)/image_cells.txt)" IMAGE_NETS="eco21_*" \
	    FLOW_CONFIG_DIR=$(abspath flow) openroad -exit -no_init flow/image.tcl > $(ECO_DIR)/image.log 2>&1
	@grep "^Image:" $(ECO_DIR)/image.log

# Releases, each rebuilt from its own commit in a work tree under
# build/releases, so that the tree's sources, constraints and flow can move on
# without touching a released layout. The goal builds the release's hand-off
# layout, whose DEF must equal the released one byte for byte. Releases 1.0
# and 1.1 are the 133 MHz grade, releases 2.0 and 2.1 the 150 MHz grade,
# releases 3.0, 3.1, 4.0 and 4.1 one die for both.
.PHONY: release release-tree releases
RELEASE ?= 1.1
RELEASE_COMMIT_1.0 := a47795c0e0089add423c28e56cac973f5f2729ff
RELEASE_COMMIT_1.1 := fac1fbd6949c4deea436c15fc2db45da1cc76485
RELEASE_GOAL_1.0 := gds
RELEASE_GOAL_1.1 := eco
RELEASE_SIGNOFF_1.0 := signoff
RELEASE_SIGNOFF_1.1 := signoff
RELEASE_COMMIT_2.0 := 7b746c7752832f350699d8bc178a02e8e7ba7035
RELEASE_GOAL_2.0 := gds GRADE=150
RELEASE_SIGNOFF_2.0 := signoff-tree GRADE=150
RELEASE_COMMIT_2.1 := c78aaefd9b4917235afc40d54577680eeb0bd4b4
RELEASE_GOAL_2.1 := eco GRADE=150
# Release 2.1's signoff-tree does not build the synthesis that sign-off's
# equiv reads, so its synthesis is asked for first
RELEASE_SIGNOFF_2.1 := synth signoff-tree GRADE=150 LAYOUT=eco
# Release 3.0 is one die for both grades, laid out by the 150 MHz flow; its
# sign-off runs the command with --release and the own checks at each grade
RELEASE_COMMIT_3.0 := 90d225b7505054572259b0498c5770bfc7ac50f0
RELEASE_GOAL_3.0 := gds GRADE=150
RELEASE_SIGNOFF_3.0 := signoff-die SIGNOFF_FLAGS=--release
# Release 3.1 is release 3.0's function in fewer cells, built and signed off
# the same way
RELEASE_COMMIT_3.1 := ac41ac55c76ddb5d307e8b49ea9fa7150513f927
RELEASE_GOAL_3.1 := gds GRADE=150
RELEASE_SIGNOFF_3.1 := signoff-die SIGNOFF_FLAGS=--release
# Release 4.0 is release 3.1's function with its enables gated, in an outline
# of its own, built and signed off the same way
RELEASE_COMMIT_4.0 := 16c685b48e505909941907f69e748af6aa0e9047
RELEASE_GOAL_4.0 := gds GRADE=150
RELEASE_SIGNOFF_4.0 := signoff-die SIGNOFF_FLAGS=--release
# Release 4.1 is release 4.0 with three faults of its RTL mended, laid out
# anew in the same outline, built and signed off the same way
RELEASE_COMMIT_4.1 := 67046b5619ae45ddb9d859a2a9831ee21c5e3049
RELEASE_GOAL_4.1 := gds GRADE=150
RELEASE_SIGNOFF_4.1 := signoff-die SIGNOFF_FLAGS=--release
RELEASE_COMMIT := $(RELEASE_COMMIT_$(RELEASE))
RELEASE_DIR := $(BUILD)/releases/$(RELEASE)

release-tree:
	@test -n "$(RELEASE_COMMIT)" || { echo "Release: no release $(RELEASE) in this commit"; exit 1; }
	@git cat-file -e $(RELEASE_COMMIT)^{commit} 2>/dev/null \
	    || { echo "Release $(RELEASE): commit $(RELEASE_COMMIT) is not in this clone's history"; exit 1; }
	@if [ -e $(RELEASE_DIR) ]; then \
	    test "$$(git -C $(RELEASE_DIR) rev-parse HEAD)" = $(RELEASE_COMMIT) \
	        || { echo "Release $(RELEASE): $(RELEASE_DIR) is not at $(RELEASE_COMMIT)"; exit 1; }; \
	    test -z "$$(git -C $(RELEASE_DIR) status --porcelain --untracked-files=no)" \
	        || { echo "Release $(RELEASE): $(RELEASE_DIR) has changed files"; exit 1; }; \
	else mkdir -p $(dir $(RELEASE_DIR)) && git worktree add --detach $(RELEASE_DIR) $(RELEASE_COMMIT); fi
	@echo "Release $(RELEASE): work tree $(RELEASE_DIR) at $(RELEASE_COMMIT)"

release: release-tree
	$(MAKE) -C $(RELEASE_DIR) $(RELEASE_GOAL_$(RELEASE))
	cd $(RELEASE_DIR) && sha256sum --check $(abspath releases/release_$(RELEASE).sha256)
	@echo "Release $(RELEASE): the DEF equals the released one"

releases:
	$(MAKE) --no-print-directory release RELEASE=1.0
	$(MAKE) --no-print-directory release RELEASE=1.1
	$(MAKE) --no-print-directory release RELEASE=2.0
	$(MAKE) --no-print-directory release RELEASE=2.1
	$(MAKE) --no-print-directory release RELEASE=3.0
	$(MAKE) --no-print-directory release RELEASE=3.1
	$(MAKE) --no-print-directory release RELEASE=4.0
	$(MAKE) --no-print-directory release RELEASE=4.1

# What-if timing of release 1.1's routed layout against the 150 MHz grade, in
# both modes at both corners, on the release's final netlist and the SPEF of
# its sign-off run (make signoff). Every endpoint is sorted into a class.
SPEED_RELEASE := $(BUILD)/releases/1.1/build
SPEED_SPEF := $(SPEED_RELEASE)/signoff/gallego_ssw-eco/parasitics
SPEED_DIR := $(BUILD)/grade_150/release_1_1
.PHONY: speed-whatif test-speed-whatif
speed-whatif:
	@mkdir -p $(SPEED_DIR); status=0; \
	for run in func:slow func:fast shift:slow shift:fast; do \
	    mode=$${run%:*}; corner=$${run#*:}; \
	    if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; spef=slow_1p08V_125C; else libs="$(FAST_LIBS)"; spef=fast_1p32V_m40C; fi; \
	    MODE=$$mode CORNER=$$corner CORNER_LIBS="$$libs" NETLIST=$(SPEED_RELEASE)/flow/eco_final.v \
	        SPEF=$(SPEED_SPEF)/$$spef.spef FLOW_SDC=constraints/$${mode}_150.sdc GRADE_OUT=$(SPEED_DIR)/$${mode}_$$corner.tsv \
	        sta -exit -no_init -threads 3 scripts/grade_timing.tcl > $(SPEED_DIR)/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep "^Grade: \(FAIL\|worst\|wrote\)" $(SPEED_DIR)/$${mode}_$$corner.log || status=1; \
	done; \
	$(PYTHON) scripts/grade_tables.py $(SPEED_DIR)/func_slow.tsv $(SPEED_DIR)/func_fast.tsv \
	    $(SPEED_DIR)/shift_slow.tsv $(SPEED_DIR)/shift_fast.tsv > $(SPEED_DIR)/tables.rst || status=1; \
	echo "Tables in $(SPEED_DIR)/tables.rst"; exit $$status

# Class tables of a stage of the tree's layout, in both modes at both
# corners: place (ideal clocks), cts and grt (placement wires), final
# (extracted wires), or signoff (the final netlist with the SPEF of a sign-off
# run's folder, SIGNOFF_OUT)
STAGE ?= place
STAGE_DB_place := $(START_STAGES_DIR)/3_place.odb
STAGE_DB_cts := $(START_STAGES_DIR)/4_cts.odb
STAGE_DB_grt := $(START_STAGES_DIR)/5_1_grt.odb
STAGE_DB_final := $(FINAL_DIR)/6_final.odb
STAGE_WIRES_final := extract
STAGE_IDEAL_place := 1
# From the tree on, the repair has worked to the bounds less the shift
# uncertainty. On the routed design every SRAM read data bit must also reach
# its register with no cell between and at most 10 fF on its net.
STAGE_REQUIRE_cts := --require-uncertainty
STAGE_REQUIRE_grt := --require-uncertainty
STAGE_REQUIRE_final := --require-uncertainty --require-sram-capture --max-sram-load 10
STAGE_REQUIRE_signoff := --require-uncertainty --require-sram-capture --max-sram-load 10
STAGE_TABLES_DIR := $(CHECK_DIR)/classes_$(STAGE)
.PHONY: stage-classes
stage-classes:
	@test -n "$(STAGE_DB_$(STAGE))$(filter signoff,$(STAGE))" || { echo "STAGE is place, cts, grt, final or signoff, not $(STAGE)"; exit 1; }
	@test "$(STAGE)" != signoff || test -d "$(SIGNOFF_OUT)/parasitics" || { echo "No SPEF in SIGNOFF_OUT=$(SIGNOFF_OUT)"; exit 1; }
	@mkdir -p $(STAGE_TABLES_DIR); status=0; \
	for run in func:slow func:fast shift:slow shift:fast; do \
	    mode=$${run%:*}; corner=$${run#*:}; \
	    if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; spef=slow_1p08V_125C; else libs="$(FAST_LIBS)"; spef=fast_1p32V_m40C; fi; \
	    MODE=$$mode CORNER=$$corner CORNER_LIBS="$$libs" \
	        $(if $(filter signoff,$(STAGE)),NETLIST=$(FINAL_NETLIST) SPEF=$(SIGNOFF_OUT)/parasitics/$$spef.spef,STAGE_ODB=$(STAGE_DB_$(STAGE))) \
	        PARASITICS=$(or $(STAGE_WIRES_$(STAGE)),placement) IDEAL_CLOCKS=$(or $(STAGE_IDEAL_$(STAGE)),0) $(TIMING_ENV) \
	        FLOW_SDC=constraints/$${mode}$(GRADE_SUFFIX).sdc GRADE_OUT=$(STAGE_TABLES_DIR)/$${mode}_$$corner.tsv \
	        $(if $(filter signoff,$(STAGE)),sta,$(PNR_EXE)) -exit -no_init -threads 4 scripts/grade_timing.tcl \
	        > $(STAGE_TABLES_DIR)/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep "^Grade: \(FAIL\|worst\|wrote\)" $(STAGE_TABLES_DIR)/$${mode}_$$corner.log || status=1; \
	done; \
	$(PYTHON) scripts/grade_tables.py $(STAGE_TABLES_DIR)/func_slow.tsv $(STAGE_TABLES_DIR)/func_fast.tsv \
	    $(STAGE_TABLES_DIR)/shift_slow.tsv $(STAGE_TABLES_DIR)/shift_fast.tsv $(STAGE_REQUIRE_$(STAGE)) \
	    > $(STAGE_TABLES_DIR)/tables.rst || status=1; \
	echo "Tables in $(STAGE_TABLES_DIR)/tables.rst"; exit $$status

# Class tables of the routed design, for the own checks of sign-off
.PHONY: classes-final
classes-final:
	@$(MAKE) --no-print-directory stage-classes STAGE=final

# The tables must refuse a table access field path with 0.5 ns of slack in shift
.PHONY: test-stage-classes
test-stage-classes:
	@test -f $(STAGE_TABLES_DIR)/shift_slow.tsv || { echo "Missing $(STAGE_TABLES_DIR)/shift_slow.tsv: run make stage-classes"; exit 1; }
	@mkdir -p $(STAGE_TABLES_DIR)/cases
	@awk -F'\t' -v OFS='\t' '$$1 == "crossing_path" && $$4 == "table access fields" && !done { $$5 = "0.500"; done = 1 } 1' \
	    $(STAGE_TABLES_DIR)/shift_slow.tsv > $(STAGE_TABLES_DIR)/cases/shift_slow.tsv
	@if $(PYTHON) scripts/grade_tables.py $(STAGE_TABLES_DIR)/func_slow.tsv $(STAGE_TABLES_DIR)/func_fast.tsv \
	        $(STAGE_TABLES_DIR)/cases/shift_slow.tsv $(STAGE_TABLES_DIR)/shift_fast.tsv --require-uncertainty \
	        > $(STAGE_TABLES_DIR)/cases/tables.rst 2> $(STAGE_TABLES_DIR)/cases/tables.log; then \
	    echo "FAIL: the tables passed a crossing path inside its capture uncertainty"; exit 1; \
	elif grep -q "^Grade tables: FAIL shift slow table access fields: .* slack 0.500 ns, uncertainty 1.200 ns" $(STAGE_TABLES_DIR)/cases/tables.log; then \
	    grep -m1 "FAIL shift slow" $(STAGE_TABLES_DIR)/cases/tables.log; \
	    echo "PASS: the tables refused the crossing path inside its capture uncertainty"; \
	else cat $(STAGE_TABLES_DIR)/cases/tables.log; echo "FAIL: the tables stopped without a verdict"; exit 1; fi

# The tables must refuse an SRAM read data net of 10.5 fF and a buffer before
# a capture register, each in a copy of the routed tables
.PHONY: test-sram-capture
SRAM_CAPTURE_CASES := $(CHECK_DIR)/classes_final/cases
test-sram-capture:
	@test -f $(CHECK_DIR)/classes_final/func_slow.tsv || { echo "Missing $(CHECK_DIR)/classes_final/func_slow.tsv: run make stage-classes STAGE=final"; exit 1; }
	@mkdir -p $(SRAM_CAPTURE_CASES)
	@awk -F'\t' -v OFS='\t' '$$1 == "sram_pin" && $$4 ~ /u_hist3/ && $$6 != "-" && !done { $$11 = "10.50"; done = 1 } 1' \
	    $(CHECK_DIR)/classes_final/func_slow.tsv > $(SRAM_CAPTURE_CASES)/heavy.tsv
	@awk -F'\t' -v OFS='\t' '$$1 == "sram_pin" && $$4 ~ /u_ram_i/ && $$6 != "-" && !done { $$8 = "buf_1"; done = 1 } 1' \
	    $(CHECK_DIR)/classes_final/func_slow.tsv > $(SRAM_CAPTURE_CASES)/buffered.tsv
	@failed=0; for case in heavy:"u_hist3.u_macro/A_DOUT.*: load 10.50 fF over 10.0 fF" buffered:"u_ram_i.u_macro/B_DOUT.*: buf_1 before"; do \
	    name=$${case%%:*}; expect=$${case#*:}; \
	    if $(PYTHON) scripts/grade_tables.py $(SRAM_CAPTURE_CASES)/$$name.tsv $(CHECK_DIR)/classes_final/func_fast.tsv \
	            $(CHECK_DIR)/classes_final/shift_slow.tsv $(CHECK_DIR)/classes_final/shift_fast.tsv --require-sram-capture --max-sram-load 10 \
	            > $(SRAM_CAPTURE_CASES)/$$name.rst 2> $(SRAM_CAPTURE_CASES)/$$name.log; then \
	        echo "FAIL: the tables passed the $$name SRAM read data bit"; failed=1; \
	    elif grep -q "^Grade tables: FAIL func slow .*$$expect" $(SRAM_CAPTURE_CASES)/$$name.log; then \
	        grep -m1 "FAIL func slow" $(SRAM_CAPTURE_CASES)/$$name.log; \
	        echo "PASS: the tables refused the $$name SRAM read data bit"; \
	    else cat $(SRAM_CAPTURE_CASES)/$$name.log; echo "FAIL: the tables stopped without a verdict on the $$name bit"; failed=1; fi; \
	done; exit $$failed

# The timing must refuse a missing SPEF, and the tables a run cut short
test-speed-whatif:
	@mkdir -p $(SPEED_DIR)/cases
	@if MODE=func CORNER=slow CORNER_LIBS="$(SLOW_LIBS)" NETLIST=$(SPEED_RELEASE)/flow/eco_final.v SPEF=$(SPEED_DIR)/cases/none.spef \
	        FLOW_SDC=constraints/func_150.sdc GRADE_OUT=$(SPEED_DIR)/cases/none.tsv \
	        sta -exit -no_init -threads 3 scripts/grade_timing.tcl > $(SPEED_DIR)/cases/none.log 2>&1; then \
	    echo "FAIL: the grade timing ran without its SPEF"; exit 1; \
	elif grep -q "^Grade: FAIL no file" $(SPEED_DIR)/cases/none.log; then echo "PASS: the grade timing refused a missing SPEF"; \
	else tail -5 $(SPEED_DIR)/cases/none.log; echo "FAIL: the grade timing stopped without a verdict"; exit 1; fi
	@test -f $(SPEED_DIR)/func_slow.tsv || { echo "Missing $(SPEED_DIR)/func_slow.tsv: run make speed-whatif"; exit 1; }
	@head -n -1 $(SPEED_DIR)/func_slow.tsv > $(SPEED_DIR)/cases/cut.tsv
	@if $(PYTHON) scripts/grade_tables.py $(SPEED_DIR)/cases/cut.tsv $(SPEED_DIR)/func_fast.tsv \
	        $(SPEED_DIR)/shift_slow.tsv $(SPEED_DIR)/shift_fast.tsv > $(SPEED_DIR)/cases/cut.rst 2> $(SPEED_DIR)/cases/cut.log; then \
	    echo "FAIL: the grade tables passed a table cut short"; exit 1; \
	elif grep -q "^Grade tables: FAIL .*no end line" $(SPEED_DIR)/cases/cut.log; then echo "PASS: the grade tables refused a table cut short"; \
	else cat $(SPEED_DIR)/cases/cut.log; echo "FAIL: the grade tables stopped without a verdict"; exit 1; fi

# The table_gate run must fail on the RTL of release 1.0, which is the tree's
# RTL with the fix of finding V-1 taken back out
V1_DIR := $(BUILD)/v1_reproduce
.PHONY: eco-reproduce
eco-reproduce:
	@rm -rf $(V1_DIR) && mkdir -p $(V1_DIR)
	@cp -r rtl tb tests design.json $(V1_DIR)/
	patch -s -R -d $(V1_DIR) -p1 < eco/table_request.patch
	@if $(call FOURSTATE_SINGLE_RUN,$(V1_DIR),table_gate,1,$(abspath $(V1_DIR))/table_gate.log); then \
	    echo "FAIL: the table_gate run passed on the RTL of release 1.0"; exit 1; \
	elif grep -q "^BENCH FAIL .* in case " $(V1_DIR)/table_gate.log; then \
	    grep -m5 "^BENCH FAIL" $(V1_DIR)/table_gate.log; \
	    echo "PASS: the table_gate run fails on the RTL of release 1.0"; \
	else tail -5 $(V1_DIR)/table_gate.log; echo "FAIL: the table_gate run stopped without a verdict"; exit 1; fi

# The table_gate run must fail, in a case with a ring reset under the access,
# on a copy of the sources with each bad input of tests/cases/table_gate
TABLE_GATE_BAD := $(wildcard tests/cases/table_gate/*.patch)
TABLE_GATE_BAD_DIR := $(BUILD)/table_gate_bad
.PHONY: test-table-gate
test-table-gate:
	@rm -rf $(TABLE_GATE_BAD_DIR) && mkdir -p $(TABLE_GATE_BAD_DIR)
	@test -n "$(TABLE_GATE_BAD)" || { echo "FAIL: no bad input in tests/cases/table_gate"; exit 1; }
	@failed=0; for patch in $(TABLE_GATE_BAD); do \
	    name=$$(basename $$patch .patch); copy=$(TABLE_GATE_BAD_DIR)/$$name; log=$(abspath $(TABLE_GATE_BAD_DIR))/$$name.log; \
	    mkdir -p $$copy && cp -r rtl tb tests design.json $$copy/; \
	    if ! patch -s -d $$copy -p1 < $$patch; then echo "FAIL: $$patch does not apply"; failed=1; \
	    elif $(call FOURSTATE_SINGLE_RUN,$$copy,table_gate,1,$$log); then \
	        echo "FAIL: the table_gate run passed with $$patch"; failed=1; \
	    elif grep -q "^BENCH FAIL .* in case [0-9]* (.*ring reset" $$log; then \
	        grep -m2 "^BENCH FAIL" $$log; echo "PASS: the table_gate run refused $$patch"; \
	    else tail -5 $$log; echo "FAIL: the table_gate run stopped without failing a ring reset case on $$patch"; failed=1; fi; \
	done; exit $$failed


# The port buffer check must refuse a final layout with a bare input and a bare output
test-check-ports: $(FINAL_DONE)
	@mkdir -p $(CHECK_DIR)/cases
	@STAGE_ODB=$(FINAL_DIR)/6_final.odb CASE_ODB=$(CHECK_DIR)/cases/bare_ports.odb \
	    $(PNR_CMD) tests/cases/ports/bare_ports.tcl > $(CHECK_DIR)/cases/bare_ports.log 2>&1
	@if $(call at_corner,flow/check_ports.tcl,slow,func,$(CHECK_DIR)/cases/bare_ports.odb,placement) \
	        > $(CHECK_DIR)/cases/ports.txt 2>&1; then \
	    echo "FAIL: the port check passed bare ports"; exit 1; \
	elif grep "^Ports: FAIL input smp_gate" $(CHECK_DIR)/cases/ports.txt && grep "^Ports: FAIL output scan_out\[0\]" $(CHECK_DIR)/cases/ports.txt; then \
	    echo "PASS: the port check refused the bare ports"; \
	else tail -5 $(CHECK_DIR)/cases/ports.txt; echo "FAIL: the port check stopped without a verdict"; exit 1; fi

# Own targets on the final layout: clock trees and reset release at both
# corners on extracted wires, and the utilization of the floorplan
targets: $(FINAL_DONE)
	@mkdir -p $(CHECK_DIR)
	@status=0; for corner in slow fast; do \
	    $(call at_corner,scripts/clock_report.tcl,$$corner,func,$(FINAL_DIR)/6_final.odb,extract) \
	        > $(CHECK_DIR)/clocks_$$corner.txt 2>&1 || status=1; \
	    grep "^Clocks:" $(CHECK_DIR)/clocks_$$corner.txt || { tail -5 $(CHECK_DIR)/clocks_$$corner.txt; status=1; }; \
	    $(call at_corner,scripts/reset_report.tcl,$$corner,func,$(FINAL_DIR)/6_final.odb,extract) \
	        > $(CHECK_DIR)/resets_$$corner.txt 2>&1 || status=1; \
	    grep "^Resets:" $(CHECK_DIR)/resets_$$corner.txt || { tail -5 $(CHECK_DIR)/resets_$$corner.txt; status=1; }; \
	done; \
	$(PYTHON) scripts/utilization.py --config flow/config.mk --lef $(IMAGE_LEFS) \
	    --synth-def $(START_STAGES_DIR)/1_synth.def --floorplan-def $(START_STAGES_DIR)/2_1_floorplan.def || status=1; \
	exit $$status

# Unit tests of the units that releases 3.0 and 3.1 changed: the core path
# (CORDIC, position and timing, loop filter) at W = 6, 8 and 12, the CORDIC
# alone over the whole input range, the sample path (front end and
# correlator, to the burst buffer's words) at W = 6, 8 and 12, and the
# register ring with the configuration handshakes at W = 8 and 12
UNIT_DIR := $(BUILD)/unit
.PHONY: unit
unit:
	@mkdir -p $(UNIT_DIR); failed=0; \
	for windows in 6 8 12; do \
	    BUILD_DIR=$(abspath $(UNIT_DIR))/core_path_w$$windows sh tb/unit/run_core_path.sh $$windows \
	        > $(UNIT_DIR)/core_path_w$$windows.log 2>&1 || failed=1; \
	    grep -E "^(PASS|FAIL)" $(UNIT_DIR)/core_path_w$$windows.log | tail -1; \
	done; \
	BUILD_DIR=$(abspath $(UNIT_DIR))/cordic sh tb/unit/run_cordic.sh > $(UNIT_DIR)/cordic.log 2>&1 || failed=1; \
	grep -E "^(PASS|FAIL)" $(UNIT_DIR)/cordic.log | tail -1; \
	bash tb/unit/run_sample_path.sh $(abspath $(UNIT_DIR))/sample_path > $(UNIT_DIR)/sample_path.log 2>&1 || failed=1; \
	grep -E "^[0-9]+ passed" $(UNIT_DIR)/sample_path.log | tail -1; \
	BUILD_DIR=$(abspath $(UNIT_DIR))/ring sh tb/unit/run_ring_tb.sh > $(UNIT_DIR)/ring.log 2>&1 || failed=1; \
	grep "ring_tb" $(UNIT_DIR)/ring.log | tail -2; \
	exit $$failed

# The utilization check must pass the die's floorplan and refuse the same
# cells in a core shrunk by a few rows
.PHONY: test-utilization
test-utilization: $(PLACE_DONE)
	@mkdir -p $(CHECK_DIR)/cases
	@$(PYTHON) scripts/utilization.py --config flow/config.mk --lef $(IMAGE_LEFS) \
	    --synth-def $(START_STAGES_DIR)/1_synth.def --floorplan-def $(START_STAGES_DIR)/2_1_floorplan.def \
	    > $(CHECK_DIR)/cases/utilization_die.txt 2>&1 \
	    || { cat $(CHECK_DIR)/cases/utilization_die.txt; echo "FAIL: the utilization check refused the die"; exit 1; }
	@grep "^Utilization: PASS" $(CHECK_DIR)/cases/utilization_die.txt
	@$(PYTHON) tests/cases/utilization/shrink_core.py $(START_STAGES_DIR)/2_1_floorplan.def $(CHECK_DIR)/cases/shrunk.def
	@if $(PYTHON) scripts/utilization.py --config flow/config.mk --lef $(IMAGE_LEFS) \
	        --synth-def $(START_STAGES_DIR)/1_synth.def --floorplan-def $(CHECK_DIR)/cases/shrunk.def \
	        > $(CHECK_DIR)/cases/utilization.txt 2>&1; then \
	    echo "FAIL: the utilization check passed a shrunk core"; exit 1; \
	elif grep "^Utilization: FAIL" $(CHECK_DIR)/cases/utilization.txt; then \
	    echo "PASS: the utilization check passed the die and refused the shrunk core"; \
	else cat $(CHECK_DIR)/cases/utilization.txt; echo "FAIL: the utilization check stopped without a verdict"; exit 1; fi

# Each target check must refuse a bad input made from the clock tree stage or the floorplan
test-targets: $(CTS_DONE)
	@mkdir -p $(CHECK_DIR)/cases
	@STAGE_ODB=$(START_STAGES_DIR)/4_cts.odb CASE_ODB=$(CHECK_DIR)/cases/early_tap.odb \
	    $(PNR_CMD) tests/cases/clock/early_tap.tcl > $(CHECK_DIR)/cases/early_tap.log 2>&1
	@if $(call at_corner,scripts/clock_report.tcl,slow,func,$(CHECK_DIR)/cases/early_tap.odb,placement) \
	        > $(CHECK_DIR)/cases/clocks.txt 2>&1; then \
	    echo "FAIL: the clock report passed an early SRAM tap"; exit 1; \
	elif grep "^Clocks: FAIL" $(CHECK_DIR)/cases/clocks.txt; then echo "PASS: the clock report refused the early SRAM tap"; \
	else tail -5 $(CHECK_DIR)/cases/clocks.txt; echo "FAIL: the clock report stopped without a verdict"; exit 1; fi
	@STAGE_ODB=$(START_STAGES_DIR)/4_cts.odb CASE_ODB=$(CHECK_DIR)/cases/late_branch.odb \
	    $(PNR_CMD) tests/cases/reset/late_branch.tcl > $(CHECK_DIR)/cases/late_branch.log 2>&1
	@if $(call at_corner,scripts/reset_report.tcl,slow,func,$(CHECK_DIR)/cases/late_branch.odb,placement) \
	        > $(CHECK_DIR)/cases/resets.txt 2>&1; then \
	    echo "FAIL: the reset report passed a late reset branch"; exit 1; \
	elif grep "^Resets: FAIL" $(CHECK_DIR)/cases/resets.txt; then echo "PASS: the reset report refused the late reset branch"; \
	else tail -5 $(CHECK_DIR)/cases/resets.txt; echo "FAIL: the reset report stopped without a verdict"; exit 1; fi
	@$(MAKE) --no-print-directory test-utilization

# Hand-off views: GDS, LEF, Liberty and SPEF of the slow, fast and typical
# corners, netlist and the SDC of both modes. Each corner is written in a
# session of its own, from a copy of the constraints without set_driving_cell.
VIEWS_DIR := $(CHECK_BUILD)/views
views: $(FINAL_DONE) flow/write_views.tcl
	@rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)/constraints
	cp $(CONSTRAINTS) $(SHIFT_CONSTRAINTS) $(VIEWS_DIR)/constraints/
	sed -i '/^set_driving_cell/d' $(VIEWS_DIR)/constraints/interface.sdc
	@for run in slow:func:spef,lib,sdc,lef,netlist fast:func:spef,lib typ:func:spef,lib slow:shift:sdc; do \
	    corner=$${run%%:*}; rest=$${run#*:}; mode=$${rest%%:*}; parts=$${rest#*:}; \
	    DESIGN_NAME=$(TOP) VIEWS_DIR=$(VIEWS_DIR) MODE=$$mode VIEWS_SDC=$${mode}$(GRADE_SUFFIX).sdc VIEWS_PARTS="$$(echo $$parts | tr , ' ')" \
	        $(call at_corner,flow/write_views.tcl,$$corner,$$mode,$(FINAL_DIR)/6_final.odb,extract) \
	        > $(VIEWS_DIR)/views_$${corner}_$$mode.log 2>&1 || { tail -20 $(VIEWS_DIR)/views_$${corner}_$$mode.log; exit 1; }; \
	    grep "^Views:" $(VIEWS_DIR)/views_$${corner}_$$mode.log; \
	done
	cp $(FINAL_PREFIX).gds $(VIEWS_DIR)/$(TOP).gds
	@ls -l $(VIEWS_DIR)

# Read-back of the views, as an integrator reads them: the flat netlist with
# the SPEF and SDC of each corner and mode, then the LEF and Liberty in a
# wrapper, whose port figures must agree with the flat ones
.PHONY: check-views test-check-views
VIEWS_CHECK_DIR := $(CHECK_BUILD)/views_check
VIEWS_CHECK_ENV = DESIGN_NAME=$(TOP) TECH_LEF=$(TECH_LEF_FILE) CELL_LEF=$(CELL_LEF_FILE) \
    WRAPPER=tests/cases/views/$(TOP)_wrapper.v
# Check one corner: $(1) views folder, $(2) output folder, $(3) corner, $(4) modes of the flat netlist
define VIEWS_CHECK_RUN
	if [ $(3) = slow ]; then libs="$(SLOW_LIBS)"; elif [ $(3) = typ ]; then libs="$(TYP_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
	mkdir -p $(2); \
	for mode in $(4); do \
	    $(VIEWS_CHECK_ENV) VIEWS_DIR=$(1) CHECK_DIR=$(2) CORNER=$(3) MODE=$$mode CORNER_LIBS="$$libs" VIEWS_CHECK=flat \
	        sta -exit -no_init -threads 4 scripts/check_views.tcl > $(2)/flat_$${mode}_$(3).log 2>&1 || status=1; \
	    grep -h "^Views: \(PASS\|FAIL\|flat\)" $(2)/flat_$${mode}_$(3).log || { tail -5 $(2)/flat_$${mode}_$(3).log; status=1; }; \
	done; \
	$(VIEWS_CHECK_ENV) VIEWS_DIR=$(1) CHECK_DIR=$(2) CORNER=$(3) CORNER_LIBS="$$libs" VIEWS_CHECK=block \
	    openroad -exit -no_init -threads 4 scripts/check_views.tcl > $(2)/block_$(3).log 2>&1 || status=1; \
	grep -h "^Views: \(PASS\|FAIL\|block\|table\|note .*pessimistic\)" $(2)/block_$(3).log || { tail -5 $(2)/block_$(3).log; status=1; }
endef

check-views:
	@status=0; for corner in slow fast typ; do \
	    $(call VIEWS_CHECK_RUN,$(VIEWS_DIR),$(VIEWS_CHECK_DIR),$$corner,func shift); \
	done; exit $$status

# The check must refuse a Liberty view without stop_ack, and an SDC that names
# a register that is not in the netlist
test-check-views:
	@rm -rf $(VIEWS_CHECK_DIR)/cases && mkdir -p $(VIEWS_CHECK_DIR)/cases/views
	@for view in $(VIEWS_DIR)/$(TOP)*; do ln -s $(abspath $$view) $(VIEWS_CHECK_DIR)/cases/views/; done
	@rm $(VIEWS_CHECK_DIR)/cases/views/$(TOP)_slow.lib $(VIEWS_CHECK_DIR)/cases/views/$(TOP)_shift.sdc
	$(PYTHON) tests/cases/views/drop_liberty_pin.py $(VIEWS_DIR)/$(TOP)_slow.lib stop_ack $(VIEWS_CHECK_DIR)/cases/views/$(TOP)_slow.lib
	sed 's/u_frontend\.u_stop_sync\.stage\[0\]/u_frontend.u_stop_sync.stage[9]/' $(VIEWS_DIR)/$(TOP)_shift.sdc \
	    > $(VIEWS_CHECK_DIR)/cases/views/$(TOP)_shift.sdc
	@status=0; { $(call VIEWS_CHECK_RUN,$(VIEWS_CHECK_DIR)/cases/views,$(VIEWS_CHECK_DIR)/cases/slow,slow,func shift); } \
	    > $(VIEWS_CHECK_DIR)/cases/check.log 2>&1; \
	if [ $$status = 0 ]; then echo "FAIL: the view check passed both bad views"; exit 1; fi; \
	grep "^Views: FAIL" $(VIEWS_CHECK_DIR)/cases/check.log; \
	if ! grep -q "^Views: FAIL Liberty of the slow corner .*stop_ack" $(VIEWS_CHECK_DIR)/cases/check.log; then \
	    echo "FAIL: the view check did not refuse the Liberty view without stop_ack"; exit 1; fi; \
	if ! grep -q "^Views: FAIL SDC of the shift mode .*u_stop_sync.stage\[9\]" $(VIEWS_CHECK_DIR)/cases/check.log; then \
	    echo "FAIL: the view check did not refuse the SDC with a missing register"; exit 1; fi; \
	echo "PASS: the view check refused the Liberty view without stop_ack and the SDC with a missing register"

# Picture of the routed design
image-routed: $(FLOW_DIR)/routed.png

$(FLOW_DIR)/routed.png: $(FINAL_DONE) flow/image.tcl flow/image_routed_view.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_DEF=$(FINAL_PREFIX).def IMAGE_PNG=$@ \
	    IMAGE_VIEW=image_routed_view.tcl FLOW_CONFIG_DIR=$(abspath flow) openroad -exit -no_init flow/image.tcl \
	    > $(FLOW_DIR)/image_routed.log 2>&1

# Four-state runs: no unknown control output after reset or a restart
# Speed grade of the four-state runs, which picks the bench's case set and
# its period: 133 (the default) or 150
FOURSTATE_GRADE_ARGS := $(FOURSTATE_GRADE_$(GRADE))
FOURSTATE_DIR := $(BUILD)/fourstate_$(GRADE)
fourstate: $(SOURCE_DONE)
	$(call FOURSTATE_RUN,$(SOURCE_DIR),$(abspath $(FOURSTATE_DIR)/clean))

# The four-state runs must fail on a copy whose stop_ack is unknown in reset
test-fourstate: $(SOURCE_DONE)
	rm -rf $(FOURSTATE_DIR)/bad && mkdir -p $(FOURSTATE_DIR)/bad
	cp -r $(SOURCE_DIR)/rtl $(SOURCE_DIR)/tb $(SOURCE_DIR)/tests $(FOURSTATE_DIR)/bad/
	patch -s -d $(FOURSTATE_DIR)/bad -p1 < tests/cases/fourstate/stop_ack_unknown.patch
	@if $(MAKE) --no-print-directory fourstate-bad > $(FOURSTATE_DIR)/bad.log 2>&1; then \
	    echo "FAIL: the four-state runs passed a design with an unknown stop_ack"; exit 1; \
	else grep FAIL $(FOURSTATE_DIR)/bad.log | head -3; echo "PASS: the four-state runs refused the unknown stop_ack"; fi

fourstate-bad:
	$(call FOURSTATE_RUN,$(FOURSTATE_DIR)/bad,$(abspath $(FOURSTATE_DIR)/bad/logs))

# Resets swept across SRAM write edges, with SRAM models that spoil a write
# disturbed inside its timing window
SRAM_RESET_DIR := $(BUILD)/sram_reset$(GRADE_SUFFIX)
.PHONY: sram-reset test-sram-reset
sram-reset: $(SOURCE_DONE)
	@mkdir -p $(SRAM_RESET_DIR)
	@$(call SRAM_RESET_RUN,$(SOURCE_DIR),$(abspath $(SRAM_RESET_DIR))/sram_reset.log)

# The sweep must fail on a copy whose table clear stops one entry short, and
# on a build with the clock gate model without delay, which stops the edge
# that a reset disturbs so that no write falls inside the window
test-sram-reset: $(SOURCE_DONE)
	@rm -rf $(SRAM_RESET_DIR)/bad && mkdir -p $(SRAM_RESET_DIR)/bad
	@cp -r $(SOURCE_DIR)/rtl $(SOURCE_DIR)/tb $(SOURCE_DIR)/tests $(SRAM_RESET_DIR)/bad/
	patch -s -d $(SRAM_RESET_DIR)/bad -p1 < tests/cases/sram_reset/short_clear.patch
	@if ( $(call SRAM_RESET_RUN,$(SRAM_RESET_DIR)/bad,$(abspath $(SRAM_RESET_DIR))/bad.log) ) \
	        > $(SRAM_RESET_DIR)/bad_progress.log 2>&1; then \
	    echo "FAIL: the SRAM reset sweep passed a table clear that stops one entry short"; exit 1; \
	elif grep -q "^BENCH FAIL" $(SRAM_RESET_DIR)/bad.log; then \
	    grep -m4 "^BENCH FAIL" $(SRAM_RESET_DIR)/bad.log; \
	    echo "PASS: the SRAM reset sweep refused the short table clear"; \
	else tail -5 $(SRAM_RESET_DIR)/bad.log; echo "FAIL: the SRAM reset sweep stopped without a verdict"; exit 1; fi
	@rm -rf $(SRAM_RESET_DIR)/gate && mkdir -p $(SRAM_RESET_DIR)/gate
	@cp -r $(SOURCE_DIR)/rtl $(SOURCE_DIR)/tb $(SOURCE_DIR)/tests $(SRAM_RESET_DIR)/gate/
	sed -i 's@tb/models/clock_gate_late.v@tb/models/sg13g2_slgcp_1.v@' $(SRAM_RESET_DIR)/gate/tb/sram_reset.f
	@if ( $(call SRAM_RESET_RUN,$(SRAM_RESET_DIR)/gate,$(abspath $(SRAM_RESET_DIR))/gate.log) ) \
	        > $(SRAM_RESET_DIR)/gate_progress.log 2>&1; then \
	    echo "FAIL: the SRAM reset sweep passed with no table write inside the window"; exit 1; \
	elif grep -q "^BENCH FAIL .*not flagged by the SRAM model" $(SRAM_RESET_DIR)/gate.log; then \
	    grep -m2 "^BENCH FAIL" $(SRAM_RESET_DIR)/gate.log; \
	    echo "PASS: the SRAM reset sweep refused the resets that missed the table writes"; \
	else tail -5 $(SRAM_RESET_DIR)/gate.log; echo "FAIL: the SRAM reset sweep stopped without a verdict"; exit 1; fi

# Floorplan picture of the routed design for the README. It reads the DEF
# that make gds wrote and never starts the flow.
.PHONY: image-readme
image-readme:
	@test -f $(FINAL_PREFIX).def || { echo "Missing $(FINAL_PREFIX).def: run make $(notdir $(basename $(FINAL_DONE)))"; exit 1; }
	$(PYTHON) flow/readme_picture.py --def $(FINAL_PREFIX).def --lef $(IMAGE_LEFS) --out doc/layout.png

# Scan shift and four-state runs on the final netlist. They read the netlist
# that make gds wrote and never start the flow.
SCAN_DIR := $(CHECK_BUILD)/scan
FINAL_NETLIST := $(FINAL_PREFIX).v
.PHONY: scan-shift test-scan-shift fourstate-netlist test-fourstate-netlist fourstate-netlist-bad netlist-present

netlist-present:
	@test -f $(FINAL_NETLIST) || { echo "Missing $(FINAL_NETLIST): run make $(notdir $(basename $(FINAL_DONE)))"; exit 1; }
	@mkdir -p $(SCAN_DIR)

# Each chain traced from scan_out to scan_in, then a pattern shifted through all eight
scan-shift: netlist-present
	$(PYTHON) scripts/scan_chains.py --report $(SCAN_REPORT) --plusargs $(SCAN_DIR)/chains.f $(FINAL_NETLIST)
	@$(call SCAN_SHIFT_RUN,$(FINAL_NETLIST),$(SCAN_DIR)/chains.f,$(SCAN_DIR)/shift.log)

# The shift must fail on a copy with one scan input of chain 5 tied low
test-scan-shift: netlist-present
	$(PYTHON) scripts/scan_chains.py --plusargs $(SCAN_DIR)/chains.f $(FINAL_NETLIST) > $(SCAN_DIR)/chains.log
	$(PYTHON) tests/cases/scan/tie_scan_input.py $(FINAL_NETLIST) $(SCAN_DIR)/broken.v 5
	@if ( $(call SCAN_SHIFT_RUN,$(SCAN_DIR)/broken.v,$(SCAN_DIR)/chains.f,$(SCAN_DIR)/broken.log) ); then \
	    echo "FAIL: the scan shift passed a broken chain"; exit 1; \
	elif grep -q "^SCAN chain 5 .*FAIL" $(SCAN_DIR)/broken.log; then echo "PASS: the scan shift refused the broken chain"; \
	else echo "FAIL: the scan shift stopped without a verdict on chain 5"; exit 1; fi

# Four-state runs of the testbench on the final netlist
fourstate-netlist: netlist-present $(SOURCE_DONE)
	$(call FOURSTATE_NETLIST_RUN,$(FINAL_NETLIST),$(SCAN_DIR)/fourstate,$(SOURCE_DIR))

# The four-state runs must fail on a copy whose stop_ack flop has its reset pin open
test-fourstate-netlist: netlist-present $(SOURCE_DONE)
	$(PYTHON) tests/cases/fourstate/open_stop_ack_reset.py $(FINAL_NETLIST) $(SCAN_DIR)/open_reset.v
	@if $(MAKE) --no-print-directory fourstate-netlist-bad > $(SCAN_DIR)/open_reset.log 2>&1; then \
	    echo "FAIL: the four-state runs passed a netlist with an open stop_ack reset"; exit 1; \
	elif grep -q "^BENCH FAIL .*stop_ack" $(SCAN_DIR)/fourstate_bad/*.log; then \
	    grep "FAIL" $(SCAN_DIR)/open_reset.log | head -3; \
	    echo "First miss of each run:"; \
	    grep -h -m1 "BENCH FAIL" $(SCAN_DIR)/fourstate_bad/*.log | sed -E 's/BENCH FAIL [0-9]+ //' | sort | uniq -c; \
	    echo "PASS: the four-state runs refused the open stop_ack reset"; \
	else tail -5 $(SCAN_DIR)/open_reset.log; echo "FAIL: the four-state runs stopped without a verdict"; exit 1; fi

fourstate-netlist-bad:
	$(call FOURSTATE_NETLIST_RUN,$(SCAN_DIR)/open_reset.v,$(SCAN_DIR)/fourstate_bad,$(SOURCE_DIR))

# No hold delay cell in front of an SRAM input may drive other logic
.PHONY: sram-branches test-sram-branches
sram-branches: netlist-present
	$(PYTHON) scripts/check_sram_branches.py $(FINAL_NETLIST)

# The check must refuse a delay cell that drives an SRAM pin and an inverter
test-sram-branches:
	@if $(PYTHON) scripts/check_sram_branches.py tests/cases/sram_branch/shared_delay.v > $(BUILD)/sram_branches_bad.log 2>&1; then \
	    echo "FAIL: the SRAM branch check passed a shared delay cell"; exit 1; \
	elif grep -q "^SRAM branches: FAIL u_macro/A_DIN\[1\]: delay cell hold1 .* also drives logic_inv/A" $(BUILD)/sram_branches_bad.log; then \
	    grep -m1 "FAIL" $(BUILD)/sram_branches_bad.log; echo "PASS: the SRAM branch check refused the shared delay cell"; \
	else cat $(BUILD)/sram_branches_bad.log; echo "FAIL: the SRAM branch check stopped without a verdict"; exit 1; fi

# Acceptance figures of the final netlist, read from the four-state netlist
# runs: the stop-restart run and the latency check against the requirements
ACCEPTANCE_LOGS = --workload $(wildcard $(SCAN_DIR)/fourstate/workload.*.log) \
    --stop-restart $(wildcard $(SCAN_DIR)/fourstate/stop_restart.*.log) --zones $(wildcard $(SCAN_DIR)/fourstate/zones.*.log)
.PHONY: acceptance test-acceptance
acceptance:
	@test -n "$(wildcard $(SCAN_DIR)/fourstate/stop_restart.*.log)" || { echo "Missing the netlist runs: run make fourstate-netlist"; exit 1; }
	$(PYTHON) scripts/acceptance.py $(ACCEPTANCE_LOGS)

# The acceptance check must refuse a stop-restart run with too few stops
test-acceptance:
	@if $(PYTHON) scripts/acceptance.py --workload tests/cases/acceptance/workload.log \
	        --stop-restart tests/cases/acceptance/stop_restart_short.log > $(BUILD)/acceptance_bad.log 2>&1; then \
	    echo "FAIL: the acceptance check passed a run with 199 stops"; exit 1; \
	elif grep -q "FAIL smp_stops 199 below 200" $(BUILD)/acceptance_bad.log; then \
	    grep "FAIL" $(BUILD)/acceptance_bad.log; echo "PASS: the acceptance check refused the short stop-restart run"; \
	else cat $(BUILD)/acceptance_bad.log; echo "FAIL: the acceptance check stopped without a verdict"; exit 1; fi

# Sign-off of a release: its work tree rebuilds it from a clean start to GDS
# and runs the sign-off command and the release's own checks, the DEF is held
# to the released one, and the tree's bench shows finding V-1 on the RTL of
# release 1.0. Every step runs, and the target fails if any of them failed.
signoff: release-tree
	@failed=0; \
	$(MAKE) -C $(RELEASE_DIR) $(RELEASE_SIGNOFF_$(RELEASE)) || failed=1; \
	echo "=== release DEF"; (cd $(RELEASE_DIR) && sha256sum --check $(abspath releases/release_$(RELEASE).sha256)) || failed=1; \
	echo "=== eco-reproduce"; $(MAKE) --no-print-directory eco-reproduce || { echo "=== eco-reproduce FAILED"; failed=1; }; \
	exit $$failed

# The frozen check of the engineering change of release 2.1 reads the DEF of release 2.0
frozen-start:
	$(MAKE) --no-print-directory release RELEASE=2.0

# Sign-off of the tree's own layout, which is no release: the sign-off
# command on the flow's final stage, then the own checks of the targets that
# the command does not measure
SIGNOFF_OWN_CHECKS := targets check-floorplan test-utilization scan-shift fourstate fourstate-netlist acceptance sram-reset check-views sram-branches
# Release 2.1 adds the reproduction runs of its fixes, the further
# stop-restart draws on its netlist and the mask layer comparison
SIGNOFF_OWN_CHECKS_eco := eco-reproduce-burst eco-reproduce-table eco-reproduce-netlist draws-netlist gds-layers
# The flow's layout adds its routed class tables, which hold every SRAM read
# data bit to no cell and 10 fF, the errata and rule runs on its netlist, and
# its ports to release 3.1's edges and order
SIGNOFF_OWN_CHECKS_flow := classes-final errata-netlist rules-netlist draws-netlist check-pins test-check-pins test-check-floorplan
SIGNOFF_OWN_CHECKS += $(SIGNOFF_OWN_CHECKS_$(LAYOUT))
.PHONY: signoff-tree frozen-start
SIGNOFF_FLAGS ?=
signoff-tree: $(FINAL_DONE) $(SYNTH_DIR)/$(TOP).v views $(if $(filter eco,$(LAYOUT)),frozen-start)
	@failed=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || failed=1; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	    echo "=== $$check"; $(MAKE) --no-print-directory $$check || { echo "=== $$check FAILED"; failed=1; }; \
	done; exit $$failed

# Sign-off of the die at both grades: the layout at DIE_GRADE, then the
# sign-off command and the own checks at 150 MHz and at 133 MHz, one after the
# other, and the errata and rule runs on the RTL at both grades
.PHONY: signoff-die
signoff-die:
	@failed=0; \
	$(MAKE) --no-print-directory gds synth GRADE=$(DIE_GRADE) || failed=1; \
	for grade in 150 133; do \
	    echo "=== sign-off at $$grade MHz"; \
	    $(MAKE) --no-print-directory signoff-tree GRADE=$$grade SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" \
	        || { echo "=== sign-off at $$grade MHz FAILED"; failed=1; }; \
	done; \
	echo "=== errata"; $(MAKE) --no-print-directory errata || { echo "=== errata FAILED"; failed=1; }; \
	echo "=== rules"; $(MAKE) --no-print-directory rules || { echo "=== rules FAILED"; failed=1; }; \
	exit $$failed

# Reproduction runs of the fixes of release 2.1, the errata runs, the rule
# runs, the further stop-restart draws, the mask layer comparison and the power
# split
include tb/reproduce.mk tb/errata.mk tb/rules.mk tb/draws.mk scripts/gds_layers.mk scripts/power.mk
