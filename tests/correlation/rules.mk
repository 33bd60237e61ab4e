# correlation of the flow's wire estimate and stage timing with openrcx extraction on the routed
# database. The databases and the extraction are not rebuilt here, so that a check does not start a
# flow stage: run make route and make extract EXTRACT_STAGE=$(ROUTED_STAGE) first.
ROUTED_STAGE ?= 10_detail_route
MARGIN_ROUTED_STAGE ?= final
CORRELATION_DIR := build/correlation/$(BLOCK)
MARGIN_MODES ?= func shift
MARGIN_STAGES := 7_detail_place 8_clock_tree 9_global_route
CORRELATED_TECH := flow/tech/sg13g2_correlated.tcl
RC_SETTINGS ?=

.PHONY: rc-correlation rc-correlation-bad rc-correlate-write stage-margins stage-margins-bad

rc-correlation:
	@mkdir -p $(CORRELATION_DIR)
	@rm -f $(BUILD_DIR)/reports/rc_correlation.txt
	@ROUTED_STAGE=$(ROUTED_STAGE) CORRELATION_DIR=$(CORRELATION_DIR) RC_SETTINGS=$(RC_SETTINGS) \
	    $(OPENROAD) tests/correlation/rc_correlation.tcl > $(CORRELATION_DIR)/rc_correlation.log 2>&1; \
	    status=$$?; \
	    if test -f $(BUILD_DIR)/reports/rc_correlation.txt && grep -q "^rc-correlation" $(CORRELATION_DIR)/rc_correlation.log; then \
	        cat $(BUILD_DIR)/reports/rc_correlation.txt; \
	    else \
	        tail -5 $(CORRELATION_DIR)/rc_correlation.log; echo "rc-correlation: FAIL, no report"; status=1; \
	    fi; \
	    exit $$status

# the generator of the correlated per-layer values, run once for each level, since the top's
# Metal4 and Metal5 wires extract 15% and 55% above the partition's; RC_WRITE_LAYERS narrows the
# layers taken from the run. Their own check is make rc-correlation. CORRELATED_TECH on the command
# line writes a file that no stage reads, which starts from the level's entry in the flow's file and
# is judged with RC_SETTINGS.
RC_WRITE_LAYERS ?=
rc-correlate-write:
	@mkdir -p $(CORRELATION_DIR)
	@rm -f $(BUILD_DIR)/reports/rc_correlation.txt
	@ROUTED_STAGE=$(ROUTED_STAGE) CORRELATION_DIR=$(CORRELATION_DIR) RC_WRITE=$(CORRELATED_TECH) RC_WRITE_LAYERS="$(RC_WRITE_LAYERS)" \
	    $(OPENROAD) tests/correlation/rc_correlation.tcl > $(CORRELATION_DIR)/rc_correlate_write.log 2>&1; \
	    test -f $(CORRELATED_TECH) && grep -q "^rc-correlation: wrote $(CORRELATED_TECH)" $(CORRELATION_DIR)/rc_correlate_write.log \
	    || { tail -5 $(CORRELATION_DIR)/rc_correlate_write.log; exit 1; }
	@head -1 $(CORRELATED_TECH)

# the correlated values with Metal3's capacitance cut by a fifth must fail, with Metal3's mean ratio
# reported outside 10% and Metal2's inside. The values skewed are those of CORRELATED_TECH, so that
# a level whose flow values already miss on Metal3, as the top's do, is skewed from values of its
# own that meet it.
rc-correlation-bad:
	@mkdir -p $(CORRELATION_DIR)
	@rm -f $(BUILD_DIR)/reports/rc_correlation_broken.txt
	@ROUTED_STAGE=$(ROUTED_STAGE) CORRELATION_DIR=$(CORRELATION_DIR) RC_SETTINGS=tests/correlation/skewed_layer_rc.tcl \
	    RC_SKEWED_BASE=$(CORRELATED_TECH) \
	    RC_REPORT=rc_correlation_broken.txt $(OPENROAD) tests/correlation/rc_correlation.tcl \
	    > $(CORRELATION_DIR)/rc_correlation_broken.log 2>&1; \
	    status=$$?; grep -E "^(Metal|layer|nets|paths|rc-correlation)" $(BUILD_DIR)/reports/rc_correlation_broken.txt; \
	    test $$status -ne 0 \
	    && grep -q "^nets: .*: FAIL" $(BUILD_DIR)/reports/rc_correlation_broken.txt \
	    && awk '$$1 == "layer" && $$2 == "Metal3:" && ($$5 + 0 < 0.9 || $$5 + 0 > 1.1) {found = 1} END {exit !found}' \
	        $(BUILD_DIR)/reports/rc_correlation_broken.txt \
	    && awk '$$1 == "layer" && $$2 == "Metal2:" && $$5 + 0 >= 0.9 && $$5 + 0 <= 1.1 {found = 1} END {exit !found}' \
	        $(BUILD_DIR)/reports/rc_correlation_broken.txt \
	    && echo "rc-correlation-bad: the check failed on the skewed Metal3 capacitance"

# stage endpoint lists, then the extracted slack of the routed database in each mode
define margin_step
	MARGIN_MODE=$(1) MARGIN_STAGE=$(2) MARGIN_DIR=$(CORRELATION_DIR)/margins ROUTED_STAGE=$(MARGIN_ROUTED_STAGE) $(3) \
	    $(OPENROAD) tests/correlation/stage_margins.tcl > $(CORRELATION_DIR)/margins/$(1)-$(2)$(4).log 2>&1
endef

stage-margins:
	@mkdir -p $(CORRELATION_DIR)/margins
	@rm -f $(foreach mode,$(MARGIN_MODES),$(BUILD_DIR)/reports/stage_margins_$(mode).txt)
	@status=0; \
	for mode in $(MARGIN_MODES); do \
	    for stage in $(MARGIN_STAGES); do \
	        $(call margin_step,$$mode,$$stage) \
	            || { tail -5 $(CORRELATION_DIR)/margins/$$mode-$$stage.log; echo "stage-margins $$mode: FAIL at $$stage"; status=1; continue 2; }; \
	    done; \
	    $(call margin_step,$$mode,extracted) || status=1; \
	    if test -f $(BUILD_DIR)/reports/stage_margins_$$mode.txt && grep -q "^stage-margins $$mode" $(CORRELATION_DIR)/margins/$$mode-extracted.log; then \
	        cat $(BUILD_DIR)/reports/stage_margins_$$mode.txt; \
	    else \
	        tail -5 $(CORRELATION_DIR)/margins/$$mode-extracted.log; echo "stage-margins $$mode: FAIL, no report"; status=1; \
	    fi; \
	done; \
	exit $$status

# the functional check against an extraction whose capacitances are scaled up threefold must fail
# at every stage, on the endpoint lists that stage-margins wrote; and a routed database that does not
# descend from their detailed route, the global route itself here, must stop it before any timing
MARGIN_BAD_SPEF := $(CORRELATION_DIR)/margins/scaled.spef
stage-margins-bad:
	@test -f $(CORRELATION_DIR)/margins/func-9_global_route.txt || { echo "stage-margins-bad: run make stage-margins first"; exit 1; }
	@test -f $(BUILD_DIR)/$(MARGIN_ROUTED_STAGE)_slow.spef || { echo "stage-margins-bad: no $(BUILD_DIR)/$(MARGIN_ROUTED_STAGE)_slow.spef"; exit 1; }
	@rm -f $(BUILD_DIR)/reports/stage_margins_broken.txt
	@tclsh tests/correlation/scale_spef.tcl $(BUILD_DIR)/$(MARGIN_ROUTED_STAGE)_slow.spef $(MARGIN_BAD_SPEF) 3.0
	@$(call margin_step,func,extracted,MARGIN_SPEF=$(MARGIN_BAD_SPEF) MARGIN_REPORT=stage_margins_broken.txt,_broken); \
	    status=$$?; grep -E "^(placement|clock_tree|global_route|stage-margins)" $(BUILD_DIR)/reports/stage_margins_broken.txt; \
	    test $$status -ne 0 \
	    && grep -q "^stage-margins func: FAIL, [0-9]* endpoints met a stage margin" $(BUILD_DIR)/reports/stage_margins_broken.txt \
	    && test $$(awk '$$1 ~ /^(placement|clock_tree|global_route)$$/ && $$5 > 0' $(BUILD_DIR)/reports/stage_margins_broken.txt | wc -l) -eq 3 \
	    && echo "stage-margins-bad: the check failed on the scaled extraction"
	@$(call margin_step,func,extracted,MARGIN_SPEF=$(MARGIN_BAD_SPEF) ROUTED_STAGE=9_global_route,_unlinked); \
	    status=$$?; tail -1 $(CORRELATION_DIR)/margins/func-extracted_unlinked.log; \
	    test $$status -ne 0 \
	    && grep -q "does not descend from $(BUILD_DIR)/10_detail_route.odb" $(CORRELATION_DIR)/margins/func-extracted_unlinked.log \
	    && echo "stage-margins-bad: the check stopped on a routed database outside the listed run"

# trials of the layout, not stages of the flow (ROUTE_ATTEMPT spacing or density, in
# tests/correlation/route_attempt.tcl): the level routed again into a folder of its own, extracted,
# and its nets' capacitance correlated with the flow's values; tests/correlation/net_fit.py then
# finds the share within 10% that the best per-layer values reach on it
ROUTE_ATTEMPT ?= density
ATTEMPT_DIR := build/correlation/$(BLOCK)-$(ROUTE_ATTEMPT)
.PHONY: rc-route-attempt
rc-route-attempt:
	@mkdir -p $(ATTEMPT_DIR)/logs
	ROUTE_ATTEMPT=$(ROUTE_ATTEMPT) ATTEMPT_DIR=$(ATTEMPT_DIR) $(OPENROAD) tests/correlation/route_attempt.tcl \
	    > $(ATTEMPT_DIR)/logs/route.log 2>&1 || { tail -20 $(ATTEMPT_DIR)/logs/route.log; exit 1; }
	BUILD_DIR=$(ATTEMPT_DIR) EXTRACT_STAGE=10_detail_route EXTRACT_FAST=corrected $(OPENROAD) flow/lib/extract.tcl \
	    > $(ATTEMPT_DIR)/logs/extract.log 2>&1 || { tail -20 $(ATTEMPT_DIR)/logs/extract.log; exit 1; }
	@md5sum $(ATTEMPT_DIR)/10_detail_route.odb > $(ATTEMPT_DIR)/extract_10_detail_route.inputs
	-BUILD_DIR=$(ATTEMPT_DIR) ROUTED_STAGE=10_detail_route CORRELATION_DIR=$(ATTEMPT_DIR)/correlation \
	    $(OPENROAD) tests/correlation/rc_correlation.tcl > $(ATTEMPT_DIR)/logs/rc_correlation.log 2>&1
	@grep -E "^(layer|nets|paths)" $(ATTEMPT_DIR)/reports/rc_correlation.txt
	$(PYTHON_EXE) tests/correlation/net_fit.py $(ATTEMPT_DIR)/correlation --spef $(ATTEMPT_DIR)/10_detail_route_slow.spef

# the best share of nets within 10% that per-layer values reach on a level's own routed database,
# after make rc-correlation, with each net's share of coupling capacitance against its ratio
.PHONY: rc-net-fit
rc-net-fit:
	$(PYTHON_EXE) tests/correlation/net_fit.py $(CORRELATION_DIR) --spef $(BUILD_DIR)/$(ROUTED_STAGE)_slow.spef
