# Unit tests of the top's own blocks, with stand-in tiles

VERILATOR ?= verilator
TOP_UNIT_BUILD = $(BUILD)/unit_top
TOP_UNIT_FLAGS = --binary --timing -j 2 -Wno-fatal -Wno-TIMESCALEMOD -Wno-DECLFILENAME \
                 -Wno-INITIALDLY -Wno-BLKSEQ -Wno-COMBDLY
TOP_UNIT_CELLS = rtl/common/clock_gate.sv rtl/common/sync_2ff.sv tb/cells/ICGx2_ASAP7_75t_L.sv
TOP_UNIT_RTL = $(wildcard rtl/top/*.sv) tb/models/fakeram_256x64.sv

# $(call top_unit_test,NAME,TOP,SOURCES,OPTIONS)
define top_unit_test
	mkdir -p $(TOP_UNIT_BUILD)/$(1)
	$(VERILATOR) $(TOP_UNIT_FLAGS) $(4) --top-module $(2) -Mdir $(TOP_UNIT_BUILD)/$(1) -o sim \
	  $(TOP_UNIT_CELLS) $(3) > $(TOP_UNIT_BUILD)/$(1)/build.log 2>&1 \
	  || { tail -20 $(TOP_UNIT_BUILD)/$(1)/build.log; exit 1; }
	$(TOP_UNIT_BUILD)/$(1)/sim > $(TOP_UNIT_BUILD)/$(1)/run.log 2>&1; \
	  grep -E '^(PASS|FAIL) ' $(TOP_UNIT_BUILD)/$(1)/run.log | sed 's/^/$(1): /'; \
	  grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(TOP_UNIT_BUILD)/$(1)/run.log
endef

.PHONY: test-top-unit

test-top-unit:
	$(call top_unit_test,job_queue,top_job_queue_tb,rtl/top/job_queue.sv tests/unit/top_job_queue_tb.sv,)
	$(call top_unit_test,collector,top_collector_tb,rtl/top/result_collector.sv rtl/top/result_arbiter.sv tests/unit/top_collector_tb.sv,)
	$(call top_unit_test,top_16,top_garfish_tb,$(TOP_UNIT_RTL) tests/unit/top_tile_model.sv tests/unit/top_garfish_tb.sv,-GNUM_TILES=16)
	$(call top_unit_test,top_12,top_garfish_tb,$(TOP_UNIT_RTL) tests/unit/top_tile_model.sv tests/unit/top_garfish_tb.sv,-GNUM_TILES=12)
