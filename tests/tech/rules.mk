# the technology set-up against the installed kit, and a loosened copy that must fail
TECH_CHECK_DIR := build/tech
LOOSE_LIST ?= tech_hold_buffers
LOOSE_CELL ?= sg13g2_sighold
LOOSE_LEVEL ?= mer_part
LOOSE_LAYER ?= TopMetal2

.PHONY: tech-check tech-check-bad

define tech_check
	tclsh tests/tech/check_tech.tcl $(1) $(2) $(3) > $(3).log 2>&1; \
	    status=$$?; \
	    if grep -q "^tech-check: " $(3); then cat $(3); else tail -5 $(3).log; echo "tech-check: FAIL, no verdict"; status=1; fi
endef

tech-check:
	@mkdir -p $(TECH_CHECK_DIR)
	@rm -f $(TECH_CHECK_DIR)/tech_check.txt
	@$(call tech_check,$(TECH),flow/tech/sg13g2_correlated.tcl,$(TECH_CHECK_DIR)/tech_check.txt); \
	    exit $$status

# the loosened items pass in the set-up as committed, so their failure here comes from the loosening
tech-check-bad:
	@mkdir -p $(TECH_CHECK_DIR)/bad
	@rm -f $(TECH_CHECK_DIR)/bad/*
	@tclsh tests/tech/loosen.tcl $(TECH) $(TECH_CHECK_DIR)/bad/sg13g2.tcl \
	    flow/tech/sg13g2_correlated.tcl $(TECH_CHECK_DIR)/bad/sg13g2_correlated.tcl \
	    $(LOOSE_LIST) $(LOOSE_CELL) $(LOOSE_LEVEL) $(LOOSE_LAYER)
	@$(call tech_check,$(TECH),flow/tech/sg13g2_correlated.tcl,$(TECH_CHECK_DIR)/bad/committed.txt) > /dev/null
	@$(call tech_check,$(TECH_CHECK_DIR)/bad/sg13g2.tcl,$(TECH_CHECK_DIR)/bad/sg13g2_correlated.tcl,$(TECH_CHECK_DIR)/bad/tech_check.txt) \
	    > /dev/null; \
	    cell="^cells of $(LOOSE_LIST) are outside the kit's don't-use lists"; \
	    layer="^capacitance $(LOOSE_LEVEL) $(LOOSE_LAYER) "; \
	    grep -E "$$cell|$$layer|^tech-check" $(TECH_CHECK_DIR)/bad/tech_check.txt; \
	    test $$status -ne 0 \
	    && grep -q "$$cell, excluded {$(LOOSE_CELL)}: FAIL" $(TECH_CHECK_DIR)/bad/tech_check.txt \
	    && grep -q "$$layer.*: FAIL" $(TECH_CHECK_DIR)/bad/tech_check.txt \
	    && grep -q "$$cell: PASS" $(TECH_CHECK_DIR)/bad/committed.txt \
	    && grep -q "$$layer.*: PASS" $(TECH_CHECK_DIR)/bad/committed.txt \
	    && echo "tech-check-bad: the check failed on the added $(LOOSE_CELL) and on $(LOOSE_LAYER) capacitance lowered by a fifth" \
	    || { echo "tech-check-bad: FAIL, the loosened set-up was not caught"; exit 1; }
