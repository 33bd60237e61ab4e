# static IR drop of each level and their sum, on the final databases and their extraction
# (make extract EXTRACT_STAGE=final for each level first); the partition's feeds are the top's vias.
# The judged drop takes the activity of the workload from each level's sign-off run on the same
# database, and the drop with OpenSTA's default activity is reported beside it. Each activity is
# analyzed in an OpenROAD session of its own (tests/power/ir_pass.tcl), since a default pass that
# followed the workload's in one session kept the input activity found with no clocks defined.
IR_DIR := build/power
IR_FEEDS_DIR := $(IR_DIR)/feeds
IR_PART := mer_part
IR_TOP := mer_top

.PHONY: ir-shares ir-shares-bad ir-shares-activity-bad
ir-shares:
	@mkdir -p $(IR_DIR)/logs
	@rm -f build/$(IR_PART)/reports/ir_shares.txt build/$(IR_TOP)/reports/ir_shares.txt $(IR_FEEDS_DIR)/*.txt
	@status=0; \
	BLOCK=$(IR_TOP) BUILD_DIR=build/$(IR_TOP) IR_FEEDS_DIR=$(IR_FEEDS_DIR) \
	    $(OPENROAD) tests/power/ir_feeds.tcl > $(IR_DIR)/logs/feeds.log 2>&1 \
	    || { tail -5 $(IR_DIR)/logs/feeds.log; exit 1; }; \
	grep "^ir-feeds" $(IR_DIR)/logs/feeds.log; \
	for level in $(IR_PART) $(IR_TOP); do \
	    BLOCK=$$level BUILD_DIR=build/$$level IR_DIR=$(IR_DIR)/$$level IR_FEEDS_DIR=$(IR_FEEDS_DIR) \
	        $(OPENROAD) tests/power/ir_shares.tcl > $(IR_DIR)/logs/$$level.log 2>&1 || status=1; \
	    if test -f build/$$level/reports/ir_shares.txt && grep -q "^ir-shares $$level" $(IR_DIR)/logs/$$level.log; then \
	        cat build/$$level/reports/ir_shares.txt; \
	    else \
	        tail -5 $(IR_DIR)/logs/$$level.log; echo "ir-shares $$level: FAIL, no report"; status=1; \
	    fi; \
	done; \
	exit $$status

# the partition's check on a copy of its feeds that keeps one via a rail must fail on both rails
IR_BAD_DIR := $(IR_DIR)/bad
ir-shares-bad:
	@mkdir -p $(IR_BAD_DIR)/feeds $(IR_BAD_DIR)/logs
	@test -n "$$(ls $(IR_FEEDS_DIR)/*.txt 2>/dev/null)" || { echo "ir-shares-bad: no feeds in $(IR_FEEDS_DIR), run make ir-shares first"; exit 1; }
	@rm -f build/$(IR_PART)/reports/ir_shares_broken.txt $(IR_BAD_DIR)/feeds/*.txt
	@for feeds in $(IR_FEEDS_DIR)/*.txt; do head -1 $$feeds > $(IR_BAD_DIR)/feeds/$$(basename $$feeds); done
	@BLOCK=$(IR_PART) BUILD_DIR=build/$(IR_PART) IR_DIR=$(IR_BAD_DIR)/$(IR_PART) IR_FEEDS_DIR=$(IR_BAD_DIR)/feeds \
	    IR_REPORT=ir_shares_broken.txt $(OPENROAD) tests/power/ir_shares.tcl > $(IR_BAD_DIR)/logs/$(IR_PART).log 2>&1; \
	    status=$$?; grep -E "^(level|ir-shares)" build/$(IR_PART)/reports/ir_shares_broken.txt; \
	    test $$status -ne 0 \
	    && grep -q "^level $(IR_PART) VDD worst .* over the level's" build/$(IR_PART)/reports/ir_shares_broken.txt \
	    && grep -q "^level $(IR_PART) VSS worst .* over the level's" build/$(IR_PART)/reports/ir_shares_broken.txt \
	    && echo "ir-shares-bad: the check failed on the thinned feeds"

# the partition's check on a copy of its activity file cut to its first 100 lines must fail on the pin count
IR_ACTIVITY_BAD_DIR := $(IR_DIR)/bad_activity
ir-shares-activity-bad:
	@mkdir -p $(IR_ACTIVITY_BAD_DIR)/logs
	@test -n "$$(ls $(IR_FEEDS_DIR)/*.txt 2>/dev/null)" || { echo "ir-shares-activity-bad: no feeds in $(IR_FEEDS_DIR), run make ir-shares first"; exit 1; }
	@test -f build/signoff/$(IR_PART)/activity/activity.tcl || { echo "ir-shares-activity-bad: no activity file in build/signoff/$(IR_PART)"; exit 1; }
	@rm -f build/$(IR_PART)/reports/ir_shares_activity_broken.txt
	@head -100 build/signoff/$(IR_PART)/activity/activity.tcl > $(IR_ACTIVITY_BAD_DIR)/activity.tcl
	@BLOCK=$(IR_PART) BUILD_DIR=build/$(IR_PART) IR_DIR=$(IR_ACTIVITY_BAD_DIR)/$(IR_PART) IR_FEEDS_DIR=$(IR_FEEDS_DIR) \
	    IR_ACTIVITY=$(IR_ACTIVITY_BAD_DIR)/activity.tcl IR_REPORT=ir_shares_activity_broken.txt \
	    $(OPENROAD) tests/power/ir_shares.tcl > $(IR_ACTIVITY_BAD_DIR)/logs/$(IR_PART).log 2>&1; \
	    status=$$?; grep "^activity: " $(IR_ACTIVITY_BAD_DIR)/logs/$(IR_PART).log; \
	    test $$status -ne 0 \
	    && grep -q "pins annotated (.*), fewer than 95%" $(IR_ACTIVITY_BAD_DIR)/logs/$(IR_PART).log \
	    && test ! -f build/$(IR_PART)/reports/ir_shares_activity_broken.txt \
	    && echo "ir-shares-activity-bad: the check failed on the pin count of the cut activity file"
