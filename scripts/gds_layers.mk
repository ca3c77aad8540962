# GDS layer comparison

# Compare release 2.0's GDS with the engineering change's, layer by layer.
# Only metal and via layers may differ. Until the change has been built, run
# with NEW_GDS=$(OLD_GDS).
BUILD ?= build
GDS_LAYERS_DIR := $(BUILD)/gds_layers
OLD_GDS ?= $(BUILD)/releases/2.0/build/grade_150/flow/final.gds
NEW_GDS ?= $(BUILD)/grade_150/eco/final.gds
GDS_LAYERS_TOP := gallego_ssw
GDS_LAYERS_COMPARE := $(PYTHON_EXE) scripts/compare_gds_layers.py --top $(GDS_LAYERS_TOP)

.PHONY: gds-layers test-gds-layers

# The exit status goes through a file because the shell may lack pipefail
gds-layers:
	@test -n "$(PYTHON_EXE)" || { echo "GDS layers: FAIL PYTHON_EXE is not set"; exit 1; }
	@mkdir -p $(GDS_LAYERS_DIR)
	@rm -f $(GDS_LAYERS_DIR)/report.status
	{ $(GDS_LAYERS_COMPARE) $(OLD_GDS) $(NEW_GDS) \
	    --report $(GDS_LAYERS_DIR)/report.rst --report $(GDS_LAYERS_DIR)/report.tsv 2>&1; \
	    echo $$? > $(GDS_LAYERS_DIR)/report.status; } | tee $(GDS_LAYERS_DIR)/report.log
	@exit $$(cat $(GDS_LAYERS_DIR)/report.status)

# Offset one Activ shape in a copy of OLD_GDS and require the comparison to
# fail on Activ
test-gds-layers:
	@test -n "$(PYTHON_EXE)" || { echo "GDS layers: FAIL PYTHON_EXE is not set"; exit 1; }
	@mkdir -p $(GDS_LAYERS_DIR)/cases
	$(PYTHON_EXE) tests/cases/gds_layers/move_base_shape.py $(OLD_GDS) $(GDS_LAYERS_DIR)/cases/moved_activ.gds
	@if $(GDS_LAYERS_COMPARE) $(OLD_GDS) $(GDS_LAYERS_DIR)/cases/moved_activ.gds \
	    --report $(GDS_LAYERS_DIR)/cases/moved_activ.tsv > $(GDS_LAYERS_DIR)/cases/moved_activ.log 2>&1; then \
	    cat $(GDS_LAYERS_DIR)/cases/moved_activ.log; echo "test-gds-layers: FAIL the comparison passed a moved Activ shape"; exit 1; fi
	@cat $(GDS_LAYERS_DIR)/cases/moved_activ.log
	@grep -q "^GDS layers: FAIL base layers changed: Activ.drawing (1/0)" $(GDS_LAYERS_DIR)/cases/moved_activ.log \
	    || { echo "test-gds-layers: FAIL no FAIL line naming Activ.drawing"; exit 1; }
	@echo "test-gds-layers: PASS the moved Activ shape fails the comparison"
