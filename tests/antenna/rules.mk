# the kit's antenna deck made stricter, as the sign-off notes give it for hardened blocks: a diode
# protects a gate only where the net reaches it on the layers counted so far. The deck is derived
# from the installed kit's at run time, and every substitution must have taken.
ANTENNA_DIR := build/antenna/$(BLOCK)
ANTENNA_GDS ?= $(BUILD_DIR)/final.gds
KIT_DRC_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

.PHONY: antenna-strict antenna-strict-bad

define strict_antenna_deck
	sed -f tests/antenna/strict_deck.sed -e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC_DECKS)'|" \
	    $(KIT_DRC_DECKS)/antenna.drc > $(1)
	grep -q "put('has_diode', 0)" $(1) && grep -q '"d" => diode, var =>' $(1) \
	    && grep -q "area(d) > 0.16 ? 0 : area(" $(1) && grep -q "^script_dir = '$(KIT_DRC_DECKS)'" $(1) \
	    || { echo "antenna-strict: FAIL, the kit's antenna deck no longer takes the substitutions"; exit 1; }
endef

define strict_antenna_run
	klayout -b -r $(1)/strict.drc -rd input=$(abspath $(2)) -rd topcell=$(3) -rd report=$(abspath $(1))/antenna.lyrdb \
	    > $(1)/antenna.log 2>&1 || { tail -5 $(1)/antenna.log; echo "antenna-strict: FAIL, the deck stopped"; exit 1; }
endef

antenna-strict:
	@test -f $(ANTENNA_GDS) || { echo "antenna-strict: FAIL, no $(ANTENNA_GDS)"; exit 1; }
	@mkdir -p $(ANTENNA_DIR) $(BUILD_DIR)/reports
	@rm -f $(ANTENNA_DIR)/antenna.lyrdb $(BUILD_DIR)/reports/antenna_strict.txt
	@$(call strict_antenna_deck,$(ANTENNA_DIR)/strict.drc)
	@$(call strict_antenna_run,$(ANTENNA_DIR),$(ANTENNA_GDS),$(BLOCK))
	@$(PYTHON_EXE) tests/antenna/antenna_report.py --report $(ANTENNA_DIR)/antenna.lyrdb \
	    --log $(ANTENNA_DIR)/antenna.log --out $(BUILD_DIR)/reports/antenna_strict.txt

# a gate under 100 um2 of Metal1 with no diode must fail Ant.b on Metal1
antenna-strict-bad:
	@mkdir -p build/antenna/bad
	@rm -f build/antenna/bad/antenna.lyrdb
	@$(call strict_antenna_deck,build/antenna/bad/strict.drc)
	@$(PYTHON_EXE) tests/antenna/antenna_report.py --write-bad build/antenna/bad/antenna_bad.gds
	@$(call strict_antenna_run,build/antenna/bad,build/antenna/bad/antenna_bad.gds,antenna_bad)
	@$(PYTHON_EXE) tests/antenna/antenna_report.py --report build/antenna/bad/antenna.lyrdb \
	    --log build/antenna/bad/antenna.log --out build/antenna/bad/antenna_strict.txt; \
	    status=$$?; test $$status -ne 0 && grep -q "^Ant.b_Metal1 *[1-9]" build/antenna/bad/antenna_strict.txt \
	    && echo "antenna-strict-bad: the check failed on the unprotected gate"
