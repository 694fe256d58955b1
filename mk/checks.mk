# Own checks: a scan shift through every chain of a level's netlist, and a
# four-state reset of the RTL

CHECKS_BUILD ?= $(BUILD)/checks
VERILATOR ?= verilator
VERILATOR_THREADS ?= 2
SCAN_SEED ?= 1

SCAN_TILE_NETLIST ?= $(BUILD)/bpi_tile/3_place.v
SCAN_TILE_CHAINS ?= $(BUILD)/bpi_tile/scan_chains.txt
SCAN_TOP_NETLIST ?= $(BUILD)/garfish_bpi/3_place.v
SCAN_TOP_CHAINS ?= $(TOP_BUILD)/scan_chains.txt
SCAN_RAM_MODEL = tb/models/fakeram_256x64.sv
SCAN_TOP_BLOCK = --block bpi_tile --block-chains $(SCAN_TILE_CHAINS)

RESET_RTL ?= $(wildcard rtl/common/*.sv) $(wildcard rtl/tile/*.sv) $(wildcard rtl/top/*.sv) \
  tb/models/fakeram_256x64.sv tb/cells/ICGx2_ASAP7_75t_L.sv

.PHONY: scan-tile scan-top xreset

# $(call scan_shift,LEVEL,TOP,NETLISTS,CHAIN_LIST,BLOCK_OPTIONS,MODELS)
# Cell models are written from the Liberty files into the run's folder.
# Missing pins are allowed, because the layout's netlists leave unused
# outputs off their instances.
define scan_shift
	rm -rf $(CHECKS_BUILD)/scan_$(1)
	mkdir -p $(CHECKS_BUILD)/scan_$(1)
	for file in $(3) $(4); do \
	  test -f $$file || { echo "SCAN FAIL $$file is not built"; exit 1; }; \
	done
	python3 tests/scan/chains.py --netlist $(3) --top $(2) --chains $(4) $(5) \
	  --package $(CHECKS_BUILD)/scan_$(1)/scan_chains.sv --harness $(CHECKS_BUILD)/scan_$(1)/scan_harness.sv
	python3 tests/scan/cell_models.py --liberty $(LIB_FILES) --netlist $(3) $(6) \
	  --output $(CHECKS_BUILD)/scan_$(1)/cells.v
	printf '%s\n' $(CHECKS_BUILD)/scan_$(1)/cells.v $(6) $(3) \
	  $(CHECKS_BUILD)/scan_$(1)/scan_chains.sv $(CHECKS_BUILD)/scan_$(1)/scan_harness.sv \
	  tests/scan/scan_tb.sv > $(CHECKS_BUILD)/scan_$(1)/files.f

	$(call simulate_four_state,scan_tb,$(CHECKS_BUILD)/scan_$(1)/files.f,+seed=$(SCAN_SEED),$(CHECKS_BUILD)/scan_$(1)/four_state.log)
	grep '^SCAN PASS' $(CHECKS_BUILD)/scan_$(1)/four_state.log

	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-PINMISSING -j $(VERILATOR_THREADS) --top-module scan_tb \
	  -Mdir $(CHECKS_BUILD)/scan_$(1)/verilator -f $(CHECKS_BUILD)/scan_$(1)/files.f \
	  > $(CHECKS_BUILD)/scan_$(1)/verilator_build.log 2>&1 \
	  || { tail -20 $(CHECKS_BUILD)/scan_$(1)/verilator_build.log; exit 1; }
	$(CHECKS_BUILD)/scan_$(1)/verilator/Vscan_tb +seed=$(SCAN_SEED) > $(CHECKS_BUILD)/scan_$(1)/verilator.log 2>&1 \
	  || { tail -20 $(CHECKS_BUILD)/scan_$(1)/verilator.log; exit 1; }
	grep '^SCAN PASS' $(CHECKS_BUILD)/scan_$(1)/verilator.log
endef

scan-tile:
	$(call scan_shift,tile,bpi_tile,$(SCAN_TILE_NETLIST),$(SCAN_TILE_CHAINS))

# The tiles' chains come from the tile's own list and netlist.
scan-top:
	$(call scan_shift,top,garfish_bpi,$(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST),$(SCAN_TOP_CHAINS),$(SCAN_TOP_BLOCK),$(SCAN_RAM_MODEL))

# Once with idle inputs, once with every input X during the reset
xreset:
	rm -rf $(CHECKS_BUILD)/reset
	mkdir -p $(CHECKS_BUILD)/reset
	printf '%s\n' $(RESET_RTL) tests/reset/reset_tb.sv > $(CHECKS_BUILD)/reset/files.f
	$(call simulate_four_state,reset_tb,$(CHECKS_BUILD)/reset/files.f,,$(CHECKS_BUILD)/reset/idle.log)
	grep '^RESET PASS' $(CHECKS_BUILD)/reset/idle.log
	$(call simulate_four_state,reset_tb,$(CHECKS_BUILD)/reset/files.f,+inputs=x,$(CHECKS_BUILD)/reset/unknown.log)
	grep '^RESET PASS' $(CHECKS_BUILD)/reset/unknown.log
