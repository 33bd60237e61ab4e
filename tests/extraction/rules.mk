# every SPEF in each extracting level's folder against its nominal file, on every net: the slow
# corner at 1.12 and the fast one at the factor that make wrote it with, named in its list of inputs
SPEF_DIRS := $(RELEASE_PART_DIR) build/mer_part build/mer_top

.PHONY: spef-check spef-check-bad
spef-check:
	@status=0; \
	for dir in $(SPEF_DIRS); do \
	    mkdir -p $$dir/reports; \
	    $(PYTHON_EXE) tests/extraction/spef_ratio.py --level $$(basename $$dir) --build $$dir \
	        --report $$dir/reports/spef_ratio.txt | tail -1 || status=1; \
	    test $${PIPESTATUS[0]} -eq 0 || status=1; \
	done; \
	exit $$status

# release 1.0's partition held to the corrected factor must fail on its fast files alone, which
# keep the released factor of 0.786
spef-check-bad:
	@$(PYTHON_EXE) tests/extraction/spef_ratio.py --level mer_part_base --build $(RELEASE_PART_DIR) --expect corrected \
	    --report $(RELEASE_PART_DIR)/reports/spef_ratio_broken.txt > /dev/null; \
	    status=$$?; grep "^FAIL" $(RELEASE_PART_DIR)/reports/spef_ratio_broken.txt; \
	    test $$status -ne 0 \
	    && grep -q "^FAIL: $(RELEASE_PART_DIR)/final_fast.spef: \([0-9]*\) of \1 nets off 0.8800 of nominal" \
	        $(RELEASE_PART_DIR)/reports/spef_ratio_broken.txt \
	    && ! grep -q "^FAIL: .*_slow.spef" $(RELEASE_PART_DIR)/reports/spef_ratio_broken.txt \
	    && echo "spef-check-bad: the check failed on the released fast files alone"
