# Tile sequencer against the derived schedule

VERILATOR ?= verilator
SEQUENCER_BUILD = $(BUILD)/unit_sequencer
SEQUENCER_SOURCES = rtl/tile/tile_sequencer.sv tests/unit/sequencer_tb.sv

.PHONY: test-sequencer

test-sequencer:
	mkdir -p $(SEQUENCER_BUILD)
	$(VERILATOR) --binary --timing -j 2 -Wall -Wno-DECLFILENAME -Wno-PROCASSINIT --top-module sequencer_tb \
	  -Mdir $(SEQUENCER_BUILD) -o sim $(SEQUENCER_SOURCES) > $(SEQUENCER_BUILD)/build.log 2>&1 \
	  || { tail -20 $(SEQUENCER_BUILD)/build.log; exit 1; }
	$(SEQUENCER_BUILD)/sim > $(SEQUENCER_BUILD)/trace.txt
	python3 model/check_sequencer.py rtl/tile/tile_sequencer.sv --trace $(SEQUENCER_BUILD)/trace.txt
