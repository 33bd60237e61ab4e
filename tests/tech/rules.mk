# the technology set-up against the installed kit, and a loosened copy that must fail
TECH_CHECK_DIR := build/tech
LOOSE_LIST ?= tech_hold_buffers
LOOSE_CELL ?= sg13g2_sighold
LOOSE_LEVEL ?= mer_part
LOOSE_LAYER ?= TopMetal2
LOOSE_WIRE ?= Metal2
LOOSE_VIA ?= Via1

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

# the committed set-up passes, and the loosened copy fails on the loosened items and on its
# difference from the generator's output, and on nothing else
tech-check-bad:
	@mkdir -p $(TECH_CHECK_DIR)/bad
	@rm -f $(TECH_CHECK_DIR)/bad/*
	@tclsh tests/tech/loosen.tcl $(TECH) $(TECH_CHECK_DIR)/bad/sg13g2.tcl \
	    flow/tech/sg13g2_correlated.tcl $(TECH_CHECK_DIR)/bad/sg13g2_correlated.tcl \
	    $(LOOSE_LIST) $(LOOSE_CELL) $(LOOSE_LEVEL) $(LOOSE_LAYER) $(LOOSE_WIRE) $(LOOSE_VIA)
	@$(call tech_check,$(TECH),flow/tech/sg13g2_correlated.tcl,$(TECH_CHECK_DIR)/bad/committed.txt) > /dev/null
	@$(call tech_check,$(TECH_CHECK_DIR)/bad/sg13g2.tcl,$(TECH_CHECK_DIR)/bad/sg13g2_correlated.tcl,$(TECH_CHECK_DIR)/bad/tech_check.txt) \
	    > /dev/null; \
	    cell="^cells of $(LOOSE_LIST) are outside the kit's don't-use lists, excluded {$(LOOSE_CELL)}: FAIL$$"; \
	    layer="^capacitance $(LOOSE_LEVEL) $(LOOSE_LAYER) .*: FAIL$$"; \
	    wire="^resistance $(LOOSE_LEVEL) $(LOOSE_WIRE) .*: FAIL$$"; \
	    via="^via resistance $(LOOSE_LEVEL) $(LOOSE_VIA) .*: FAIL$$"; \
	    regenerated="^set-up regenerated from the kit .*: FAIL$$"; \
	    grep -E ": FAIL$$" $(TECH_CHECK_DIR)/bad/tech_check.txt; \
	    test $$status -ne 0 \
	    && grep -q "^tech-check: PASS$$" $(TECH_CHECK_DIR)/bad/committed.txt \
	    && grep -q "$$cell" $(TECH_CHECK_DIR)/bad/tech_check.txt \
	    && grep -q "$$layer" $(TECH_CHECK_DIR)/bad/tech_check.txt \
	    && grep -q "$$wire" $(TECH_CHECK_DIR)/bad/tech_check.txt \
	    && grep -q "$$via" $(TECH_CHECK_DIR)/bad/tech_check.txt \
	    && grep -q "$$regenerated" $(TECH_CHECK_DIR)/bad/tech_check.txt \
	    && ! grep -E ": FAIL$$" $(TECH_CHECK_DIR)/bad/tech_check.txt \
	        | grep -v -E "$$cell|$$layer|$$wire|$$via|$$regenerated|^tech-check: FAIL$$" > /dev/null \
	    && echo "tech-check-bad: the check failed on the added $(LOOSE_CELL), on $(LOOSE_LEVEL)'s $(LOOSE_LAYER) capacitance and $(LOOSE_WIRE) resistance lowered by a fifth and its $(LOOSE_VIA) resistance lowered to a tenth, and on nothing else" \
	    || { echo "tech-check-bad: FAIL, the loosened set-up was not caught on its loosened items alone"; exit 1; }
