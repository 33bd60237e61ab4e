# the clock nets whose routed wiring each ECO stage changed against the stage's input database, and
# the change of clock arrival at their loads, each database timed on its own extraction. One OpenROAD
# session measures each database, four at a time, and a stage fails only when it cannot be compared.
ECO_CLOCK_DIR := build/eco_clock
ECO_CLOCK_JOBS ?= 4
ECO_CLOCK_OPENROAD := openroad -no_init -no_splash -exit -threads 1
# each ECO stage's database and its input database
ECO_CLOCK_PAIRS := $(RELEASE11_PART_DIR)/13_functional_eco=$(RELEASE_PART_DIR)/final \
    build/mer_part/14_scan_eco=$(RELEASE11_PART_DIR)/final \
    build/mer_part/15_spares=build/mer_part/14_scan_eco \
    build/mer_top/13_routed_eco=build/mer_top/12_fill \
    build/mer_top/14_spares=build/mer_top/13_routed_eco
ECO_CLOCK_MEASUREMENTS := $(patsubst build/%,$(ECO_CLOCK_DIR)/%.clock,$(sort $(subst =, ,$(ECO_CLOCK_PAIRS))))
eco_clock_block = $(if $(filter mer_top/%,$(1)),mer_top,mer_part)

.PHONY: eco-clock-wires eco-clock-wires-bad

eco-clock-wires:
	@mkdir -p $(ECO_CLOCK_DIR)
	@$(MAKE) --no-print-directory -k -j$(ECO_CLOCK_JOBS) $(ECO_CLOCK_MEASUREMENTS); \
	    status=$$?; \
	    for pair in $(ECO_CLOCK_PAIRS); do \
	        output=$${pair%=*}; input=$${pair#*=}; \
	        ECO_CLOCK_NAME=$${output#build/} ECO_CLOCK_INPUT=$(ECO_CLOCK_DIR)/$${input#build/}.clock \
	            ECO_CLOCK_OUTPUT=$(ECO_CLOCK_DIR)/$${output#build/}.clock \
	            ECO_CLOCK_REPORT=$$(dirname $$output)/reports/eco_clock_$$(basename $$output).txt \
	            tclsh tests/eco/clock_compare.tcl > $(ECO_CLOCK_DIR)/compare_$$(basename $$output).log 2>&1 \
	            || status=1; \
	        grep "^FAIL" $(ECO_CLOCK_DIR)/compare_$$(basename $$output).log; \
	        tail -1 $(ECO_CLOCK_DIR)/compare_$$(basename $$output).log; \
	    done; \
	    exit $$status

# a database is measured again at each run, since its figures depend on the libraries, the views and
# the constraints as well. The top reads release 1.0's partition views, as the Makefile has it.
$(ECO_CLOCK_DIR)/%.clock: FORCE
	@mkdir -p $(@D) && rm -f $@
	@echo "eco-clock-wires: measuring build/$*.odb"
	@BLOCK=$(call eco_clock_block,$*) BUILD_DIR=build/$(patsubst %/,%,$(dir $*)) \
	    $(if $(filter mer_top,$(call eco_clock_block,$*)),HARDENED_DIR=$(RELEASE_PART_DIR)) \
	    ECO_CLOCK_STAGE=$(notdir $*) ECO_CLOCK_OUT=$@ $(ECO_CLOCK_OPENROAD) tests/eco/clock_wires.tcl \
	    > $(ECO_CLOCK_DIR)/$*.log 2>&1 || { tail -5 $(ECO_CLOCK_DIR)/$*.log; exit 1; }

# a copy of 15_spares' input, 14_scan_eco, with the wire of one clock net destroyed, a stub added
# to another and a third renamed, compared as the output of a stage that may change no clock wire
# with the database itself as its input, must fail on those nets alone; a database that does not
# exist must fail to measure
ECO_CLOCK_BAD := $(ECO_CLOCK_DIR)/bad
eco-clock-wires-bad:
	@rm -rf $(ECO_CLOCK_BAD) && mkdir -p $(ECO_CLOCK_BAD)
	@BLOCK=mer_part BUILD_DIR=build/mer_part ECO_CLOCK_STAGE=14_scan_eco ECO_CLOCK_COPY=$(ECO_CLOCK_BAD)/14_scan_eco.odb \
	    ECO_CLOCK_PLANTED=$(ECO_CLOCK_BAD)/planted.txt $(ECO_CLOCK_OPENROAD) tests/eco/break_clock_wires.tcl \
	    > $(ECO_CLOCK_BAD)/break.log 2>&1 || { tail -5 $(ECO_CLOCK_BAD)/break.log; exit 1; }
	@tail -1 $(ECO_CLOCK_BAD)/break.log
	@$(MAKE) --no-print-directory -k -j2 $(ECO_CLOCK_DIR)/mer_part/14_scan_eco.clock $(ECO_CLOCK_BAD)/broken.clock
	@read kind destroyed < <(grep "^destroyed" $(ECO_CLOCK_BAD)/planted.txt); \
	    read kind patched rest < <(grep "^patched" $(ECO_CLOCK_BAD)/planted.txt); \
	    read kind renamed planted < <(grep "^renamed" $(ECO_CLOCK_BAD)/planted.txt); \
	    ECO_CLOCK_NAME=bad/14_scan_eco ECO_CLOCK_FROZEN=1 ECO_CLOCK_INPUT=$(ECO_CLOCK_DIR)/mer_part/14_scan_eco.clock \
	        ECO_CLOCK_OUTPUT=$(ECO_CLOCK_BAD)/broken.clock ECO_CLOCK_REPORT=$(ECO_CLOCK_BAD)/eco_clock_broken.txt \
	        tclsh tests/eco/clock_compare.tcl > $(ECO_CLOCK_BAD)/compare.log 2>&1; \
	    status=$$?; grep "^FAIL" $(ECO_CLOCK_BAD)/compare.log; tail -1 $(ECO_CLOCK_BAD)/compare.log; \
	    test $$status -ne 0 && test -n "$$destroyed" && test -n "$$patched" && test -n "$$renamed" \
	    && grep -q "^clock nets: [0-9]* in all, 4 with changed wiring (1 added, 1 removed)$$" $(ECO_CLOCK_BAD)/compare.log \
	    && grep -q "^changed  $$destroyed (.*): [1-9][0-9]* to 0 shapes" $(ECO_CLOCK_BAD)/compare.log \
	    && grep -q "^changed  $$patched (.*): [0-9]* to [0-9]* shapes, 0 removed and 1 added" $(ECO_CLOCK_BAD)/compare.log \
	    && grep -q "^removed  $$renamed " $(ECO_CLOCK_BAD)/compare.log \
	    && grep -q "^added    $$planted " $(ECO_CLOCK_BAD)/compare.log \
	    && grep -q "^FAIL: 4 clock nets changed wiring where none may" $(ECO_CLOCK_BAD)/compare.log \
	    && echo "eco-clock-wires-bad: the check failed on the destroyed, the patched and the renamed clock net alone"
	@$(MAKE) --no-print-directory $(ECO_CLOCK_BAD)/no_such_stage.clock > $(ECO_CLOCK_BAD)/missing.log 2>&1; \
	    status=$$?; test $$status -ne 0 && test ! -f $(ECO_CLOCK_BAD)/no_such_stage.clock \
	    && grep -q "no database build/mer_part/no_such_stage.odb" $(ECO_CLOCK_BAD)/no_such_stage.log \
	    && echo "eco-clock-wires-bad: the measurement failed on the missing database"

$(ECO_CLOCK_BAD)/broken.clock $(ECO_CLOCK_BAD)/no_such_stage.clock: $(ECO_CLOCK_BAD)/%.clock: FORCE
	@rm -f $@
	@BLOCK=mer_part BUILD_DIR=$(if $(filter broken,$*),$(ECO_CLOCK_BAD),build/mer_part) \
	    ECO_CLOCK_STAGE=$(if $(filter broken,$*),14_scan_eco,$*) ECO_CLOCK_OUT=$@ \
	    $(ECO_CLOCK_OPENROAD) tests/eco/clock_wires.tcl > $(ECO_CLOCK_BAD)/$*.log 2>&1 \
	    || { tail -5 $(ECO_CLOCK_BAD)/$*.log; exit 1; }
