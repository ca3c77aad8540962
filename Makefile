# Gallego-SSW build

include flow/design.mk
include tools/tools.mk

BUILD := build
SYNTH_DIR ?= $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
FILE_LIST := rtl/files.f
PYTHON ?= python3

STAGES_DIR := $(FLOW_DIR)/results/ihp-sg13g2/$(TOP)/base
LOGS_DIR := $(FLOW_DIR)/logs/ihp-sg13g2/$(TOP)/base
REPORTS_DIR := $(FLOW_DIR)/reports/ihp-sg13g2/$(TOP)/base
FLOORPLAN_STAGES := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
PLACE_STAGES := 3_1_place_gp_skip_io 3_3_place_gp 3_4_place_resized 3_5_place_dp

RTL_FILES := $(shell test -f $(FILE_LIST) && sed -e 's@//.*@@' -e 's@\#.*@@' $(FILE_LIST) | xargs -n1 2>/dev/null | \
    while read f; do if [ -f "$$f" ]; then echo "$$f"; else echo "rtl/$$f"; fi; done)

CONSTRAINTS := constraints/func.sdc constraints/interface.sdc constraints/crossings.sdc
SYNTH_INPUTS := $(FILE_LIST) $(RTL_FILES) tools/synth.tcl tools/tools.mk flow/design.mk flow/unit_cells.py $(CONSTRAINTS)
FLOORPLAN_INPUTS := $(SYNTH_DIR)/$(TOP).v $(CONSTRAINTS) tools/tools.mk flow/design.mk flow/config.mk \
    flow/floorplan.tcl flow/pins.tcl flow/tracks.tcl flow/fastroute.tcl flow/scan_replace.tcl \
    flow/pdn.tcl flow/check_grid.tcl flow/write_def.tcl
PLACE_INPUTS := $(STAGES_DIR)/2_floorplan.odb $(STAGES_DIR)/2_floorplan.sdc flow/config.mk \
    flow/scan_stitch.tcl flow/check_place.tcl flow/check_grid.tcl flow/report_timing.tcl $(CONSTRAINTS) constraints/shift.sdc

IMAGE_LEFS := $(TECH_LEF_FILE) $(CELL_LEF_FILE) $(MACRO_LEF_FILES)

.PHONY: all test equiv-placed synth synth-windows synth-variant equiv floorplan place early check-floorplan test-check-floorplan image clean FORCE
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

$(SYNTH_DIR)/inputs.sha: FORCE
	@test -f $(FILE_LIST) || { echo "Missing $(FILE_LIST)"; exit 1; }
	$(call stamp,$(SYNTH_INPUTS),$(TOOL_VERSIONS) $(SLOW_CELL_LIB) $(SLOW_MACRO_LIBS))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha
	@echo "Synthesis of $(TOP), log in $(SYNTH_DIR)/synth.log"
	@rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints $(SYNTH_DIR)/run.json
	$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	$(PYTHON) flow/unit_cells.py $@ > $(SYNTH_DIR)/unit_cells.txt
	@cat $(SYNTH_DIR)/unit_cells.txt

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

# Equivalence of the synthesized netlist with the RTL
equiv: $(SYNTH_DIR)/$(TOP).v tools/equiv.yaml
	$(EQUIV_RUN)

# Floorplan, scan swap and power grid
floorplan: $(FLOW_DIR)/floorplan.done

$(FLOW_DIR)/floorplan.sha: $(SYNTH_DIR)/$(TOP).v FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(TOOL_VERSIONS) $(FLOW_HOME))

$(FLOW_DIR)/floorplan.done: $(FLOW_DIR)/floorplan.sha
	@rm -f $@
	@mkdir -p $(STAGES_DIR)
	cp $(SYNTH_DIR)/$(TOP).v $(STAGES_DIR)/1_2_yosys.v
	echo 'source $(abspath constraints/func.sdc)' > $(STAGES_DIR)/1_2_yosys.sdc
	$(FLOW_CMD) do-1_synth do-floorplan > $(FLOW_DIR)/floorplan.log 2>&1 || { tail -40 $(FLOW_DIR)/floorplan.log; exit 1; }
	@! grep -E "WARNING STA-[0-9]+\].*(not found|does nothing|matches nothing)" $(LOGS_DIR)/1_synth.log \
	    || { echo "The constraints name objects that do not exist"; exit 1; }
	@for stage in $(FLOORPLAN_STAGES); do \
	    STAGE_ODB=$(STAGES_DIR)/$$stage.odb STAGE_DEF=$(STAGES_DIR)/$$stage.def \
	        $(PNR_CMD) flow/write_def.tcl > $(LOGS_DIR)/$$stage.def.log 2>&1 || exit 1; \
	done
	@grep "^Floorplan:\|^Scan:\|^Supply:" $(LOGS_DIR)/2_*.log
	touch $@

# Placement, scan stitching and the checks after it
place: $(FLOW_DIR)/place.done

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
	    STAGE_ODB=$(STAGES_DIR)/3_place.odb FLOW_SDC=constraints/$$mode.sdc PLATFORM_DIR=$(CELL_DIR) \
	        $(PNR_CMD) flow/report_timing.tcl > $(FLOW_DIR)/timing_$${mode}_$$corner.txt 2>&1 || exit 1; \
	    echo "mode $$mode"; grep -E "^(corner|setup_|hold_)|^Warning" $(FLOW_DIR)/timing_$${mode}_$$corner.txt; \
	done
	@grep "^Scan:\|^Check:\|^Supply:" $(LOGS_DIR)/3_*.log
	touch $@

# Picture of the placed design
image: $(FLOW_DIR)/placed.png

$(FLOW_DIR)/placed.png: $(FLOW_DIR)/place.done flow/image.tcl flow/image_view.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_DEF=$(FLOW_DIR)/placed.def IMAGE_PNG=$@ \
	    FLOW_CONFIG_DIR=$(abspath flow) openroad -exit -no_init flow/image.tcl > $(FLOW_DIR)/image.log 2>&1

# Floorplan and scan targets on the placed design
check-floorplan: $(FLOW_DIR)/place.done
	$(PYTHON) scripts/check_floorplan.py --config flow/config.mk --lef $(IMAGE_LEFS) \
	    --synth-def $(STAGES_DIR)/1_synth.def --floorplan-def $(STAGES_DIR)/2_1_floorplan.def --placed-def $(FLOW_DIR)/placed.def

# The check must fail on a placed design with one table rotated
test-check-floorplan: $(FLOW_DIR)/place.done
	$(PYTHON) tests/cases/floorplan/rotate_macro.py $(FLOW_DIR)/placed.def $(FLOW_DIR)/rotated.def
	@if $(PYTHON) scripts/check_floorplan.py --config flow/config.mk --lef $(IMAGE_LEFS) \
	    --synth-def $(STAGES_DIR)/1_synth.def --floorplan-def $(STAGES_DIR)/2_1_floorplan.def --placed-def $(FLOW_DIR)/rotated.def; then \
	    echo "FAIL: the check passed a rotated macro"; exit 1; \
	else echo "PASS: the check refused the rotated macro"; fi

# Constraints and taps before routing, by the sign-off tool
early: $(FLOW_DIR)/place.done
	@test -f signoff/$(TOP).toml || { echo "signoff/$(TOP).toml is not written yet"; exit 1; }
	signoff run signoff/$(TOP).toml --early $(FLOW_DIR)/placed.def

clean:
	rm -rf $(SYNTH_DIR)/* $(FLOW_DIR)/*

FORCE:

# Equivalence of the placed netlist with the RTL
equiv-placed: $(FLOW_DIR)/place.done tools/equiv.yaml scripts/drop_ports.py
	$(PLACED_EQUIV_RUN)

# The test command of the README
test:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants
