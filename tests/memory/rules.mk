# the walk memories' pins in a level's synthesized netlist: every register behind an address, data,
# enable, write or byte-mask pin must change on a reset only at a clock edge. A core reset keeps the
# walk memories' contents, and an asynchronous clear that reaches a store's pin registers at
# different times can write an entry that the host did not address.
MEMORY_PINS_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MEMORY_PINS_CHECK = $(PYTHON_EXE) tests/memory/memory_pins.py --liberty $(MEMORY_PINS_LIBERTY)

.PHONY: memory-pins memory-pins-bad

memory-pins: $(BUILD_DIR)/synth.v
	@mkdir -p $(BUILD_DIR)/reports
	@$(MEMORY_PINS_CHECK) --block $(BLOCK) --netlist $(BUILD_DIR)/synth.v --work $(BUILD_DIR)/memory_pins \
	    --report $(BUILD_DIR)/reports/memory_pins.txt

# mer_part synthesized from a copy of the RTL whose walk memory pin registers take the core reset
# asynchronously again must fail on each of their pins and on nothing else
MEMORY_BAD_DIR ?= build/memory/bad
MEMORY_BAD_PATCH := tests/memory/asynchronous_pins.patch
MEMORY_BAD_REPORT := $(MEMORY_BAD_DIR)/memory_pins.txt
MEMORY_BAD_PINS := $(foreach bit,0 1 2 3 4 5 6 7,A_ADDR[$(bit)]) \
    $(foreach bit,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,A_DIN[$(bit)]) A_MEN A_WEN A_REN

memory-pins-bad:
	@rm -rf $(MEMORY_BAD_DIR)/rtl.new && mkdir -p $(MEMORY_BAD_DIR)/rtl.new $(MEMORY_BAD_DIR)/rtl
	@cp rtl/*.v $(MEMORY_BAD_DIR)/rtl.new/
	@patch -s -N -p2 -d $(MEMORY_BAD_DIR)/rtl.new < $(MEMORY_BAD_PATCH) \
	    && ! cmp -s rtl/mer_edge.v $(MEMORY_BAD_DIR)/rtl.new/mer_edge.v \
	    || { echo "memory-pins-bad: FAIL, $(MEMORY_BAD_PATCH) does not apply to rtl/mer_edge.v"; exit 1; }
	@for file in $(MEMORY_BAD_DIR)/rtl.new/*.v; do \
	    cmp -s $$file $(MEMORY_BAD_DIR)/rtl/$$(basename $$file) || cp $$file $(MEMORY_BAD_DIR)/rtl/; \
	done
	@for file in $(MEMORY_BAD_DIR)/rtl/*.v; do test -f rtl/$$(basename $$file) || rm $$file; done
	@rm -rf $(MEMORY_BAD_DIR)/rtl.new
	@$(MAKE) --no-print-directory synth BLOCK=mer_part BUILD_DIR=$(MEMORY_BAD_DIR)/mer_part \
	    RTL_DIR=$(MEMORY_BAD_DIR)/rtl THREADS=$(THREADS)
	@$(MEMORY_PINS_CHECK) --block mer_part --netlist $(MEMORY_BAD_DIR)/mer_part/synth.v \
	    --work $(MEMORY_BAD_DIR)/work --report $(MEMORY_BAD_REPORT); \
	    status=$$?; \
	    expected=$$(echo '$(MEMORY_BAD_PINS)' | tr -s ' ' '\n' | sort); \
	    found=$$(sed -n 's/^  \(A_[A-Z]*\(\[[0-9]*\]\)\{0,1\}\): .* has RESET_B on .*/\1/p' $(MEMORY_BAD_REPORT) | sort -u); \
	    test $$status -ne 0 \
	    && test "$$found" = "$$expected" \
	    && ! grep "^  " $(MEMORY_BAD_REPORT) | grep -qv " has RESET_B on " \
	    && ! grep -q "^FAIL" $(MEMORY_BAD_REPORT) \
	    && grep -q "(walk memory): .*: FAIL on $(words $(MEMORY_BAD_PINS)) pins$$" $(MEMORY_BAD_REPORT) \
	    && echo "memory-pins-bad: the check failed on the $(words $(MEMORY_BAD_PINS)) pins whose registers" \
	        "take the core reset asynchronously, and on nothing else" \
	    || { echo "memory-pins-bad: FAIL, the copy was not caught on its asynchronous pin registers alone"; exit 1; }

# continuous integration: both partitions as the flow synthesizes them, then the broken copy
.PHONY: memory-pins-levels
memory-pins-levels:
	$(MAKE) --no-print-directory memory-pins BLOCK=mer_part BUILD_DIR=build/memory/mer_part THREADS=$(THREADS)
	$(MAKE) --no-print-directory memory-pins BLOCK=mer8_part BUILD_DIR=build/mer8_part THREADS=$(THREADS)
	$(MAKE) --no-print-directory memory-pins-bad THREADS=$(THREADS)
