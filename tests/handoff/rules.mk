# hand-off set of each level from its final database and the sign-off run that judged it; neither
# is rebuilt nor written here, so run make signoff first
HANDOFF_DIR := build/handoff
HANDOFF_LEVELS := mer_part mer_top
HANDOFF_CORNERS := slow typ fast
HANDOFF_OPENROAD := timeout 1200 openroad -no_init -no_splash -exit -threads 1
signoff_corner_slow := slow_1p08V_125C
signoff_corner_typ := typ_1p20V_25C
signoff_corner_fast := fast_1p32V_m40C

.PHONY: handoff handoff-check handoff-check-bad

# the files of one level: copies, then one Liberty view a corner in a session of its own. The final
# database and GDS are named by checksum, not as prerequisites, so that make does not start a flow stage.
define handoff_level
$(HANDOFF_DIR)/$(1)/database.md5: FORCE
	@mkdir -p $$(@D)
	@md5sum build/$(1)/final.odb build/$(1)/final.gds > $$@.new || { rm -f $$@.new; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_DIR)/$(1)/database.md5
	cp build/$(1)/final.gds $$@

$(HANDOFF_DIR)/$(1)/$(1).v: build/signoff/$(1)/layout/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_pg.v: build/signoff/$(1)/layout/final.pg.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: constraints/$(1).%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(HANDOFF_DIR)/$(1)/$(1)_%.spef $(HANDOFF_DIR)/$(1)/database.md5 constraints/$(1).func.sdc tests/handoff/views.tcl \
    flow/lib/timing_model.tcl
	@mkdir -p $(HANDOFF_DIR)/logs
	BLOCK=$(1) BUILD_DIR=build/$(1) HANDOFF_CORNER=$$* HANDOFF_OUT=$(HANDOFF_DIR)/$(1) HANDOFF_SPEF=$$< \
	    $(HANDOFF_OPENROAD) tests/handoff/views.tcl > $(HANDOFF_DIR)/logs/$(1)_views_$$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/logs/$(1)_views_$$*.log; rm -f $$@; exit 1; }

$(HANDOFF_DIR)/$(1)/$(1).lef: $(HANDOFF_DIR)/$(1)/$(1)_typ.lib

HANDOFF_FILES += $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v _pg.v _func.sdc _shift.sdc \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))
endef

define handoff_spef
$(HANDOFF_DIR)/$(1)/$(1)_$(2).spef: build/signoff/$(1)/parasitics/$(signoff_corner_$(2)).spef
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))) \
    $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,$(level),$(corner)))))

handoff: $(HANDOFF_FILES)
	$(PYTHON_EXE) tests/handoff/manifest.py $(HANDOFF_DIR) $(HANDOFF_LEVELS) > $(HANDOFF_DIR)/manifest.txt.new \
	    || { rm -f $(HANDOFF_DIR)/manifest.txt.new; exit 1; }
	mv $(HANDOFF_DIR)/manifest.txt.new $(HANDOFF_DIR)/manifest.txt
	@grep -v "^$(HANDOFF_DIR)/" $(HANDOFF_DIR)/manifest.txt

# each view against the routed netlist of its level on the same corner's parasitics and the same
# SDC: both sessions write the latest and earliest port times that meet the checks, and the view
# is read through a wrapper. A session that fails leaves no timing file, which fails its case.
HANDOFF_CHECK_DIR := $(HANDOFF_DIR)/check

$(HANDOFF_CHECK_DIR)/%_wrapper.v: FORCE
	@mkdir -p $(@D)
	$(PYTHON_EXE) tests/handoff/wrapper.py $(HANDOFF_DIR)/$*/$*.v $* $@

# level, corner, case name, and the corner of the view read as that corner's
define handoff_case
$(HANDOFF_CHECK_DIR)/$(3)_routed.tsv: FORCE
	@mkdir -p $$(@D)
	@rm -f $$@
	BLOCK=$(1) BUILD_DIR=build/$(1) HANDOFF_CORNER=$(2) HANDOFF_LEVEL_DIR=$(HANDOFF_DIR)/$(1) HANDOFF_TIMING=$$@ \
	    $(HANDOFF_OPENROAD) tests/handoff/timing.tcl > $(HANDOFF_CHECK_DIR)/$(3)_routed.log 2>&1 \
	    || { tail -5 $(HANDOFF_CHECK_DIR)/$(3)_routed.log; rm -f $$@; }

$(HANDOFF_CHECK_DIR)/$(3)_view.tsv: $(HANDOFF_CHECK_DIR)/$(1)_wrapper.v FORCE
	@rm -f $$@
	BLOCK=$(1) BUILD_DIR=build/$(1) HANDOFF_CORNER=$(2) HANDOFF_LEVEL_DIR=$(HANDOFF_DIR)/$(1) HANDOFF_TIMING=$$@ \
	    HANDOFF_WRAPPER=$$< HANDOFF_VIEW=$(HANDOFF_DIR)/$(1)/$(1)_$(4).lib \
	    $(HANDOFF_OPENROAD) tests/handoff/timing.tcl > $(HANDOFF_CHECK_DIR)/$(3)_view.log 2>&1 \
	    || { tail -5 $(HANDOFF_CHECK_DIR)/$(3)_view.log; rm -f $$@; }

$(HANDOFF_CHECK_DIR)/$(3).txt: $(HANDOFF_CHECK_DIR)/$(3)_routed.tsv $(HANDOFF_CHECK_DIR)/$(3)_view.tsv
	@$(PYTHON_EXE) tests/handoff/compare.py $$^ $(1) $(2) > $$@ 2>&1; echo $$$$? >> $$@

HANDOFF_REPORTS += $(HANDOFF_CHECK_DIR)/$(3).txt
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_case,$(level),$(corner),$(level)-$(corner),$(corner)))))

# a report ends with the comparison's exit status
handoff-check: $(HANDOFF_REPORTS)
	@failed=0; \
	for report in $^; do \
	    tail -2 $$report | head -1; \
	    test "$$(tail -1 $$report)" = 0 || failed=$$((failed + 1)); \
	done; \
	echo "handoff-check: $$failed of $(words $^) cases failed"; \
	test $$failed -eq 0

# the slow view of the partition held against the fast corner must fail, and on clock-to-output,
# which the right view meets within a picosecond
$(eval $(call handoff_case,mer_part,fast,bad-mer_part-fast,slow))

handoff-check-bad: $(HANDOFF_CHECK_DIR)/bad-mer_part-fast.txt
	@tail -2 $< | head -1
	@test "$$(tail -1 $<)" != 0 && grep -q "FAIL, .*late [1-9]" $< \
	    && echo "handoff-check-bad: the check failed on the slow view given as the fast one"
