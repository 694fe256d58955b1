# Unit tests of the tile: scripted schedules, then the model's job vectors

VERILATOR ?= verilator
TILE_UNIT_BUILD = $(BUILD)/unit_tile
TILE_UNIT_FLAGS = --binary --timing -j 2 -Wno-fatal -Wno-TIMESCALEMOD -Wno-DECLFILENAME -Wno-COMBDLY
TILE_UNIT_SOURCES = rtl/common/clock_gate.sv tb/cells/ICGx2_ASAP7_75t_L.sv $(wildcard rtl/tile/*.sv)

# $(call tile_unit_build,TOP)
define tile_unit_build
	mkdir -p $(TILE_UNIT_BUILD)/$(1)
	$(VERILATOR) $(TILE_UNIT_FLAGS) --top-module $(1) -Mdir $(TILE_UNIT_BUILD)/$(1) -o sim \
	  $(TILE_UNIT_SOURCES) tests/unit/$(1).sv > $(TILE_UNIT_BUILD)/$(1)/build.log 2>&1 \
	  || { tail -20 $(TILE_UNIT_BUILD)/$(1)/build.log; exit 1; }
endef

# $(call tile_unit_run,NAME,TOP,PLUSARGS)
define tile_unit_run
	$(TILE_UNIT_BUILD)/$(2)/sim $(3) > $(TILE_UNIT_BUILD)/$(1).log 2>&1; \
	  grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(TILE_UNIT_BUILD)/$(1).log | sed 's/^/$(1): /'; \
	  grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(TILE_UNIT_BUILD)/$(1).log \
	  || { grep -m5 -i error $(TILE_UNIT_BUILD)/$(1).log; exit 1; }
endef

.PHONY: test-tile-unit

test-tile-unit:
	$(call tile_unit_build,tile_tb)
	$(call tile_unit_run,tile_tb,tile_tb,)
	$(call tile_unit_build,tile_job_tb)
	$(call tile_unit_run,jobs_directed,tile_job_tb,+jobs=tests/cases/jobs_directed.hex +patches=tests/cases/patches_a.hex)
	$(call tile_unit_run,jobs_realistic,tile_job_tb,+jobs=tests/cases/jobs_realistic.hex +patches=tests/cases/patches_a.hex)
	$(call tile_unit_run,jobs_random,tile_job_tb,+jobs=tests/cases/jobs_random.hex +patches=tests/cases/patches_a.hex)
	$(call tile_unit_run,jobs_refill,tile_job_tb,+jobs=tests/cases/jobs_refill.hex +patches=tests/cases/patches_b.hex)
