# flat timing of the top with its partitions' netlists and parasitics, one sta session a mode and
# corner, two at a time
FLAT_DIR := build/flat
FLAT_STA := sta -no_init -no_splash -threads 1 -exit
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast
CLOCK_CORNERS := slow fast
session_mode = $(word 1,$(subst _, ,$(1)))
session_corner = $(word 2,$(subst _, ,$(1)))

.PHONY: flat-timing flat-timing-bad clock-report clock-report-bad clock-report-skew-bad clock-report-margin-bad \
    clock-report-spares-bad

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@$(MAKE) --no-print-directory -k -j2 $(addprefix flat-session-,$(FLAT_SESSIONS)); \
	    status=$$?; \
	    for session in $(FLAT_SESSIONS); do tail -1 $(FLAT_DIR)/flat_$$session.log; done; \
	    exit $$status

flat-session-%:
	@FLAT_MODE=$(call session_mode,$*) FLAT_CORNER=$(call session_corner,$*) \
	    $(FLAT_STA) tests/timing/flat_timing.tcl > $(FLAT_DIR)/flat_$*.log 2>&1

# the same session with the third partition copy's parasitics cut to their first net must fail
# on that copy's annotation, and on no other level's
flat-timing-bad:
	@mkdir -p $(FLAT_DIR)/bad
	awk '/^\*D_NET/ && ++nets == 2 {exit} {print}' build/mer_part/final_slow.spef > $(FLAT_DIR)/bad/mer_part_first_net.spef
	@FLAT_MODE=func FLAT_CORNER=slow FLAT_COPY_SPEFS="u_part2 $(FLAT_DIR)/bad/mer_part_first_net.spef" \
	    FLAT_REPORT=$(FLAT_DIR)/bad/flat_func_slow.txt $(FLAT_STA) tests/timing/flat_timing.tcl \
	    > $(FLAT_DIR)/bad/flat_func_slow.log 2>&1; \
	    status=$$?; grep "^FAIL" $(FLAT_DIR)/bad/flat_func_slow.log; tail -1 $(FLAT_DIR)/bad/flat_func_slow.log; \
	    test $$status -ne 0 \
	    && grep -q "^FAIL: parasitics: u_part2 has [1-9]" $(FLAT_DIR)/bad/flat_func_slow.log \
	    && ! grep -q "^FAIL: parasitics: \(top\|u_part[013]\) has" $(FLAT_DIR)/bad/flat_func_slow.log \
	    && ! grep "^FAIL: parasitics: .* loads in" $(FLAT_DIR)/bad/flat_func_slow.log | grep -qv u_part2 \
	    && echo "flat-timing-bad: flat timing failed on the copy without parasitics"

clock-report:
	@mkdir -p $(FLAT_DIR)
	@$(MAKE) --no-print-directory -k -j2 $(addprefix clock-session-,$(CLOCK_CORNERS)); \
	    status=$$?; \
	    for corner in $(CLOCK_CORNERS); do tail -1 $(FLAT_DIR)/clock_$$corner.log; done; \
	    exit $$status

clock-session-%:
	@FLAT_CORNER=$* $(FLAT_STA) tests/timing/clock_report.tcl > $(FLAT_DIR)/clock_$*.log 2>&1

# the report on a copy of the top's netlist whose second partition has lost its core clock must
# fail on that copy's registers
clock-report-bad:
	@mkdir -p $(FLAT_DIR)/bad
	sed '/^ *mer_part u_part1 /,/;/ s/\.clk_core([^)]*)/.clk_core()/' build/mer_top/final.v > $(FLAT_DIR)/bad/mer_top_cut_clock.v
	@! cmp -s build/mer_top/final.v $(FLAT_DIR)/bad/mer_top_cut_clock.v || { echo "clock-report-bad: no clk_core pin of u_part1 found"; exit 1; }
	@touch -r build/mer_top/final.v $(FLAT_DIR)/bad/mer_top_cut_clock.v
	@FLAT_CORNER=slow FLAT_TOP_NETLIST=$(FLAT_DIR)/bad/mer_top_cut_clock.v CLOCK_REPORT=$(FLAT_DIR)/bad/clock_report_slow.txt \
	    $(FLAT_STA) tests/timing/clock_report.tcl > $(FLAT_DIR)/bad/clock_slow.log 2>&1; \
	    status=$$?; grep "^FAIL" $(FLAT_DIR)/bad/clock_slow.log; \
	    test $$status -ne 0 \
	    && grep -q "^FAIL: core_clk reaches no register of u_part1$$" $(FLAT_DIR)/bad/clock_slow.log \
	    && ! grep -q "^FAIL: core_clk reaches no register of \(top\|u_part[023]\)" $(FLAT_DIR)/bad/clock_slow.log \
	    && echo "clock-report-bad: the clock report failed on the copy without a core clock"

# the report at the slow corner with a skew budget that the report buffers cannot meet must fail
# on the designed skew alone
clock-report-skew-bad:
	@mkdir -p $(FLAT_DIR)/bad
	@FLAT_CORNER=slow CLOCK_SKEW_BUDGET="0.0 0.1" CLOCK_REPORT=$(FLAT_DIR)/bad/clock_report_skew.txt \
	    $(FLAT_STA) tests/timing/clock_report.tcl > $(FLAT_DIR)/bad/clock_skew.log 2>&1; \
	    status=$$?; grep "^FAIL" $(FLAT_DIR)/bad/clock_skew.log; \
	    test $$status -ne 0 \
	    && test $$(grep -c "^FAIL" $(FLAT_DIR)/bad/clock_skew.log) -eq 1 \
	    && grep -q "^FAIL: top memories .* outside the budget" $(FLAT_DIR)/bad/clock_skew.log \
	    && echo "clock-report-skew-bad: the clock report failed on the designed skew alone"

# the report at the slow corner with a write margin floor of 5 ns must fail on that margin alone
clock-report-margin-bad:
	@mkdir -p $(FLAT_DIR)/bad
	@FLAT_CORNER=slow CLOCK_WRITE_MARGIN=5.0 CLOCK_REPORT=$(FLAT_DIR)/bad/clock_report_margin.txt \
	    $(FLAT_STA) tests/timing/clock_report.tcl > $(FLAT_DIR)/bad/clock_margin.log 2>&1; \
	    status=$$?; grep "^FAIL" $(FLAT_DIR)/bad/clock_margin.log; \
	    test $$status -ne 0 \
	    && test $$(grep -c "^FAIL" $(FLAT_DIR)/bad/clock_margin.log) -eq 1 \
	    && grep -q "^FAIL: write setup margin .* below the floor of 5.0 ns" $(FLAT_DIR)/bad/clock_margin.log \
	    && echo "clock-report-margin-bad: the clock report failed on the write margin alone"

# the report on copies of both netlists in which one spare cluster's clock buffer has lost its
# input must fail on those clusters' registers, and on no other cluster
clock-report-spares-bad:
	@mkdir -p $(FLAT_DIR)/bad
	sed '/^ *sg13g2_buf_2 spare_c05_clockbuf /,/;/ s/\.A([^)]*)/.A()/' build/mer_top/final.v > $(FLAT_DIR)/bad/mer_top_cut_spare_clock.v
	sed '/^ *sg13g2_buf_2 spare_c11_clockbuf /,/;/ s/\.A([^)]*)/.A()/' build/mer_part/final.v > $(FLAT_DIR)/bad/mer_part_cut_spare_clock.v
	@! cmp -s build/mer_top/final.v $(FLAT_DIR)/bad/mer_top_cut_spare_clock.v || { echo "clock-report-spares-bad: no spare_c05_clockbuf in the top"; exit 1; }
	@! cmp -s build/mer_part/final.v $(FLAT_DIR)/bad/mer_part_cut_spare_clock.v || { echo "clock-report-spares-bad: no spare_c11_clockbuf in the partition"; exit 1; }
	@FLAT_CORNER=slow FLAT_TOP_NETLIST=$(FLAT_DIR)/bad/mer_top_cut_spare_clock.v FLAT_PART_NETLIST=$(FLAT_DIR)/bad/mer_part_cut_spare_clock.v \
	    CLOCK_REPORT=$(FLAT_DIR)/bad/clock_report_spares.txt \
	    $(FLAT_STA) tests/timing/clock_report.tcl > $(FLAT_DIR)/bad/clock_spares.log 2>&1; \
	    status=$$?; grep "^FAIL: spare cluster" $(FLAT_DIR)/bad/clock_spares.log; \
	    test $$status -ne 0 \
	    && grep -q "^FAIL: spare cluster c05 of mer_top: 2 of its 2 spare registers have no clock arrival" $(FLAT_DIR)/bad/clock_spares.log \
	    && grep -q "^FAIL: spare cluster c11 of mer_part in u_part0: 2 of its 2 spare registers have no clock arrival" $(FLAT_DIR)/bad/clock_spares.log \
	    && test $$(grep -c "^FAIL: spare cluster" $(FLAT_DIR)/bad/clock_spares.log) -eq 2 \
	    && echo "clock-report-spares-bad: the clock report failed on the spare clusters without a clock"

# setup and hold of every saved stage of a level, timed as the flow times it (scan_en free) and
# in the functional mode, from the databases in SLACK_SOURCE; nothing there is written or rebuilt.
# A routed stage is timed on the extraction of its own database: the flow's where its list of
# inputs names the stage's checksum, else one made here into SLACK_DIR/extract
SLACK_SOURCE ?= $(BUILD_DIR)
SLACK_DIR ?= build/stage_slack/$(BLOCK)
SLACK_JOBS ?= 4
SLACK_OPENROAD := openroad -no_init -no_splash -exit -threads 1
SLACK_ROUTED := 10_detail_route 11_extracted_repair 12_fill $(if $(ROUTED_ECO),13_routed_eco) final
SLACK_ROWS := 3_floorplan 4_macros_pins 5_power_grid 6_global_place 7_detail_place 8_clock_tree 9_global_route \
    10_detail_route+estimate $(SLACK_ROUTED)
SLACK_REPORT ?= $(SLACK_DIR)/stage_slack.txt
slack_row = $(word 1,$(subst -, ,$(1)))
slack_mode = $(word 2,$(subst -, ,$(1)))

.PHONY: stage-slack stage-slack-bad

stage-slack:
	@mkdir -p $(SLACK_DIR)/extract
	@rm -f $(SLACK_DIR)/*-flow.txt $(SLACK_DIR)/*-func.txt $(SLACK_REPORT)
	@$(MAKE) --no-print-directory -k -j$(SLACK_JOBS) $(addprefix stage-slack-extract-,$(SLACK_ROUTED)); \
	    $(MAKE) --no-print-directory -k -j$(SLACK_JOBS) $(foreach row,$(SLACK_ROWS),stage-slack-session-$(row)-flow stage-slack-session-$(row)-func); \
	    BLOCK=$(BLOCK) SLACK_DIR=$(SLACK_DIR) SLACK_SOURCE=$(SLACK_SOURCE) SLACK_ROWS="$(SLACK_ROWS)" SLACK_REPORT=$(SLACK_REPORT) \
	        tclsh tests/timing/stage_slack_table.tcl

# a routed stage without an extraction of its own is extracted here as make extract does, from a
# link to its database, with the corrected fast factor unless SLACK_EXTRACT_FAST=released
SLACK_EXTRACT_FAST ?= corrected
stage-slack-extract-%:
	@test -f $(SLACK_SOURCE)/$*.odb || { echo "stage-slack: no database $(SLACK_SOURCE)/$*.odb"; exit 1; }
	@sum=$$(md5sum $(SLACK_SOURCE)/$*.odb | cut -d' ' -f1); \
	    if grep -qs "^$$sum  .*\.odb$$" $(SLACK_SOURCE)/extract_*.inputs $(SLACK_DIR)/extract/extract_*.inputs; then exit 0; fi; \
	    rm -f $(SLACK_DIR)/extract/extract_$*.inputs; \
	    ln -sfn $(abspath $(SLACK_SOURCE)/$*.odb) $(SLACK_DIR)/extract/$*.odb; \
	    echo "stage-slack: extracting $(SLACK_SOURCE)/$*.odb"; \
	    EXTRACT_STAGE=$* EXTRACT_FAST=$(SLACK_EXTRACT_FAST) BUILD_DIR=$(SLACK_DIR)/extract $(SLACK_OPENROAD) flow/lib/extract.tcl \
	        > $(SLACK_DIR)/extract/extract_$*.log 2>&1 \
	        || { tail -5 $(SLACK_DIR)/extract/extract_$*.log; exit 1; }; \
	    echo "$$sum  $(SLACK_SOURCE)/$*.odb" > $(SLACK_DIR)/extract/extract_$*.inputs

stage-slack-session-%:
	@BUILD_DIR=$(SLACK_SOURCE) SLACK_STAGE=$(call slack_row,$*) SLACK_MODE=$(call slack_mode,$*) SLACK_DIR=$(SLACK_DIR) \
	    SLACK_EXTRACT_DIR=$(SLACK_DIR)/extract $(SLACK_OPENROAD) tests/timing/stage_slack.tcl > $(SLACK_DIR)/$*.log 2>&1 \
	    || { tail -3 $(SLACK_DIR)/$*.log; exit 1; }

# the table on a copy of the results with one result missing, one figure unparsable and the
# detailed route's report gone must fail on each, and a session on a folder without databases too
SLACK_BAD := $(SLACK_DIR)/bad
stage-slack-bad:
	@test -f $(SLACK_DIR)/9_global_route-func.txt || { echo "stage-slack-bad: run make stage-slack first"; exit 1; }
	@rm -rf $(SLACK_BAD) && mkdir -p $(SLACK_BAD)/source/reports
	@cp $(SLACK_DIR)/*-flow.txt $(SLACK_DIR)/*-func.txt $(SLACK_BAD)/
	@cp $(addprefix $(SLACK_SOURCE)/reports/,detail_place_timing.txt clock_tree_timing.txt global_route_timing.txt) $(SLACK_BAD)/source/reports/
	@rm $(SLACK_BAD)/8_clock_tree-flow.txt
	@sed -i 's/ setup [-0-9.]* / setup n\/a /' $(SLACK_BAD)/9_global_route-func.txt
	@BLOCK=$(BLOCK) SLACK_DIR=$(SLACK_BAD) SLACK_SOURCE=$(SLACK_BAD)/source SLACK_ROWS="$(SLACK_ROWS)" \
	    SLACK_REPORT=$(SLACK_BAD)/stage_slack.txt tclsh tests/timing/stage_slack_table.tcl > $(SLACK_BAD)/table.log 2>&1; \
	    status=$$?; sed -n '/^Failures/,$$p' $(SLACK_BAD)/table.log; \
	    test $$status -ne 0 \
	    && grep -q "^  no result $(SLACK_BAD)/8_clock_tree-flow.txt$$" $(SLACK_BAD)/table.log \
	    && grep -q "^  unparsed line in $(SLACK_BAD)/9_global_route-func.txt: setup is n/a$$" $(SLACK_BAD)/table.log \
	    && grep -q "^  no stage report $(SLACK_BAD)/source/reports/detail_route_timing.txt$$" $(SLACK_BAD)/table.log \
	    && test $$(sed -n '/^Failures/,/^$$/p' $(SLACK_BAD)/table.log | grep -c "^  ") -eq 3 \
	    && echo "stage-slack-bad: the table failed on the missing result, the unparsed figure and the missing report"
	@$(MAKE) --no-print-directory stage-slack-session-7_detail_place-flow SLACK_SOURCE=$(SLACK_BAD)/source SLACK_DIR=$(SLACK_BAD); \
	    status=$$?; test $$status -ne 0 \
	    && grep -q "no database $(SLACK_BAD)/source/7_detail_place.odb" $(SLACK_BAD)/7_detail_place-flow.log \
	    && echo "stage-slack-bad: the session failed on the missing database"
