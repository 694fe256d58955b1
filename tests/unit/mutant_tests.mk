# Unit tests that answer mutant survivors, each run on a patched copy of the
# RTL, where it must fail

UNIT_MUTANT_BUILD = $(BUILD)/unit_mutants

# $(call unit_mutant_copy,NAME,FILE)
define unit_mutant_copy
	rm -rf $(UNIT_MUTANT_BUILD)/$(1)
	mkdir -p $(UNIT_MUTANT_BUILD)/$(1)
	patch -s -o - $(2) tests/unit/mutants/$(1).patch > $(UNIT_MUTANT_BUILD)/$(1)/$(notdir $(2))
endef

# $(call unit_mutant_killed,NAME,TEST)
define unit_mutant_killed
	$(UNIT_MUTANT_BUILD)/$(1)/sim > $(UNIT_MUTANT_BUILD)/$(1)/run.log 2>&1; \
	  if grep -q '^FAIL $(2)$$' $(UNIT_MUTANT_BUILD)/$(1)/run.log; then echo "$(1): $(2) fails, as it must"; \
	  else echo "$(1): $(2) does not fail"; exit 1; fi
endef

.PHONY: test-unit-mutants

test-unit-mutants:
	$(call unit_mutant_copy,collector_holder_tile_0,rtl/top/result_collector.sv)
	$(VERILATOR) $(TOP_UNIT_FLAGS) --top-module top_collector_tb -Mdir $(UNIT_MUTANT_BUILD)/collector_holder_tile_0 -o sim \
	  $(TOP_UNIT_CELLS) $(UNIT_MUTANT_BUILD)/collector_holder_tile_0/result_collector.sv rtl/top/result_arbiter.sv \
	  tests/unit/top_collector_tb.sv > $(UNIT_MUTANT_BUILD)/collector_holder_tile_0/build.log 2>&1 \
	  || { tail -20 $(UNIT_MUTANT_BUILD)/collector_holder_tile_0/build.log; exit 1; }
	$(call unit_mutant_killed,collector_holder_tile_0,holder_after_tile_0)
