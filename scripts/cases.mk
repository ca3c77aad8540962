# Case sets against release 2.1

# Every case file of both sets of release 2.1 against the tree's, with the
# lines that differ by kind and the rule of release 3.0 whose reversal gives
# each back. The sets are regenerated four times (make cases with CASES_DIR),
# once with the tree's model and once with each rule and both rules turned
# back by model/rules_2_1.py. A difference that no reversal explains, a case
# file that differs from what make cases writes, or a missing file fails.
CASES_COMPARE_DIR := $(BUILD)/cases_compare
.PHONY: cases-compare test-cases-compare

cases-compare:
	$(PYTHON) scripts/compare_cases.py --commit $(RELEASE_COMMIT_2.1) --work $(CASES_COMPARE_DIR)/sets

# The comparison must refuse a copy of the sets with one workload record changed
CASES_COMPARE_BAD := $(CASES_COMPARE_DIR)/bad
test-cases-compare:
	@rm -rf $(CASES_COMPARE_BAD) && mkdir -p $(CASES_COMPARE_BAD)/tests
	@cp -r tests/cases $(CASES_COMPARE_BAD)/tests/
	sed -i '10s/0$$/x/; 10s/[1-9a-f]$$/0/; 10s/x$$/1/' $(CASES_COMPARE_BAD)/tests/cases/workload_rec.hex
	@! cmp -s tests/cases/workload_rec.hex $(CASES_COMPARE_BAD)/tests/cases/workload_rec.hex \
	    || { echo "FAIL: the record was not changed"; exit 1; }
	@if $(PYTHON) scripts/compare_cases.py --commit $(RELEASE_COMMIT_2.1) --tree $(CASES_COMPARE_BAD) \
	        --work $(CASES_COMPARE_DIR)/bad_sets > $(CASES_COMPARE_DIR)/bad.log 2>&1; then \
	    echo "FAIL: the comparison passed a changed workload record"; exit 1; \
	elif grep -q "^cases-compare: FAIL tests/cases/workload_rec.hex: record at line 10 .* comes back with no rule" \
	        $(CASES_COMPARE_DIR)/bad.log; then \
	    grep "^cases-compare: FAIL" $(CASES_COMPARE_DIR)/bad.log; \
	    echo "PASS: the comparison refused the changed workload record"; \
	else tail -5 $(CASES_COMPARE_DIR)/bad.log; echo "FAIL: the comparison stopped without a verdict"; exit 1; fi
