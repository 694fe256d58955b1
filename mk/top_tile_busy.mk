# Release 1.2: the TILE_BUSY ECO on the routed top of release 1.1. The RTL
# and bench changes are patches applied to copies in the build folder, so
# that rtl/ and tb/ still build release 1.1, whose routed top the ECO
# script starts from.

ECO_NAME = tile_busy
ECO_DIR = eco/$(ECO_NAME)
ECO_BUILD = $(BUILD)/$(TOP)_$(ECO_NAME)
ECO_SOURCES = $(ECO_BUILD)/sources
ECO_PATCHES = $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_SIGNOFF = $(TOP)_$(ECO_NAME)
ECO_SIGNOFF_OUT = $(BUILD)/signoff/$(ECO_SIGNOFF)
ECO_RUN ?= $(shell awk -F, '$$2 == "$(ECO_SIGNOFF)" && $$3 == "final" {run = $$1} END {print run}' runs/runs.csv)
BASE_TOP_BUILD = $(BUILD)/$(TOP)

.PHONY: eco eco-sources eco-bench-sim synth-eco eco-route eco-finish eco-gds eco-views signoff-eco \
  eco-flat-timing eco-crosstalk eco-scan-top eco-xreset eco-check-floorplan eco-gating-check eco-handoff-checks \
  eco-doc-registers eco-doc-check

# patched copies of rtl/ and tb/
eco-sources: $(ECO_SOURCES)/applied

$(eval $(call stamp,eco_sources,$(ECO_PATCHES) $(shell find rtl tb -type f | sort)))

$(ECO_SOURCES)/applied: $(STAMPS)/eco_sources.sha
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCES) -p1 --fuzz=0 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

# The patched bench in the project's own simulator, run by run
ECO_BENCH_BUILD = $(ECO_BUILD)/bench
ECO_BENCH_FILES = $(addprefix $(ECO_SOURCES)/,$(filter-out tb/garfish_bpi_tb.sv,$(BENCH_FILES)) tb/garfish_bpi_tb.sv)

eco-bench-sim: $(ECO_SOURCES)/applied
	rm -rf $(ECO_BENCH_BUILD)
	mkdir -p $(ECO_BENCH_BUILD)
	printf '%s\n' $(ECO_BENCH_FILES) > $(ECO_BENCH_BUILD)/files.f
	for run in $(BENCH_RUNS); do \
	  $(call simulate_bench,garfish_bpi_tb,$(ECO_BENCH_BUILD)/files.f,+test=$$run +period_ns=1.111,$(ECO_BENCH_BUILD)/$$run.log); \
	  tail -1 $(ECO_BENCH_BUILD)/$$run.log | grep -q '^BENCH PASS' || { echo "$$run failed"; exit 1; }; \
	  echo "$$run passed"; \
	done

ifneq ($(TOP_LAYOUT),given)
# Synthesis of the patched top, the reference of the ECO's equivalence
ECO_TOP_RTL = $(addprefix $(ECO_SOURCES)/,$(TOP_RTL))

synth-eco: $(ECO_BUILD)/synth.v

$(ECO_BUILD)/synth.v: private LIB_FILES += $(RAM_LIB) $(TILE_LIB)
$(ECO_BUILD)/synth.v: $(ECO_SOURCES)/applied $(TOP_SDC) tools/synth.tcl tools/tools.mk $(TILE_LIB)
	$(call synthesize,$(TOP),$(ECO_TOP_RTL),$(TOP_SDC),$@,$(ECO_BUILD)/synth,0)

# The ECO script on the routed top of 1.1 (its ECO stage's output), then
# the top's own finish step on the result
ECO_SETTINGS = $(TOP_SETTINGS) $(ECO_DIR)/settings.sh
ECO_SCRIPT = $(ECO_DIR)/eco.tcl

# Placement writes the chain lists beside its database.
$(BASE_TOP_BUILD)/scan_chains.txt: $(BASE_TOP_BUILD)/3_place.def
$(TILE_BUILD)/scan_chains.txt: $(TILE_BUILD)/3_place.def

$(eval $(call stamp,eco_start,$(BASE_TOP_BUILD)/5_eco.odb $(BASE_TOP_BUILD)/scan_chains.txt))
$(eval $(call stamp,eco_flow,$(ECO_SCRIPT) $(ECO_DIR)/settings.sh $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_FLOW) \
  $(TILE_VIEWS)/bpi_tile_ss.lib $(TILE_VIEWS)/bpi_tile_tt.lib $(TILE_VIEWS)/bpi_tile_ff.lib $(CROSSTALK_HOOK)))
$(eval $(call stamp,eco_routed,$(ECO_BUILD)/5_eco.odb))

$(ECO_BUILD)/5_eco.def $(ECO_BUILD)/6_final.def: private PNR_THREADS = $(LAYOUT_THREADS)

eco-route: $(ECO_BUILD)/5_eco.def

$(ECO_BUILD)/5_eco.def: $(STAMPS)/eco_start.sha $(STAMPS)/eco_flow.sha | $(BASE_TOP_BUILD)/5_eco.def
	$(call place_and_route,$(ECO_SCRIPT),$(ECO_BUILD)/logs/5_busy.log,\
	  DB=$(BASE_TOP_BUILD)/5_eco.odb SHIFT_SDC_FILE=$(TOP_SHIFT_SDC) TYPICAL_LIB_FILES="$(call CORNER_LIBS,TT)" \
	  TILE_TYPICAL_LIB=$(TILE_VIEWS)/bpi_tile_tt.lib CROSSTALK_HOOK=$(CROSSTALK_HOOK) \
	  BASE_CHAINS=$(BASE_TOP_BUILD)/scan_chains.txt $(TOP_STAGE_VARIABLES) RESULTS_DIR=$(ECO_BUILD),$(ECO_SETTINGS))

$(ECO_BUILD)/5_eco.odb $(ECO_BUILD)/scan_chains.txt: $(ECO_BUILD)/5_eco.def

eco-finish: $(ECO_BUILD)/6_final.def

$(ECO_BUILD)/6_final.def: $(STAMPS)/eco_routed.sha $(STAMPS)/eco_flow.sha | $(ECO_BUILD)/5_eco.def
	$(call place_and_route,flow/garfish_bpi/finish.tcl,$(ECO_BUILD)/logs/6_finish.log,\
	  DB=$(ECO_BUILD)/5_eco.odb $(TOP_STAGE_VARIABLES) RESULTS_DIR=$(ECO_BUILD),$(TOP_SETTINGS))

$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.spef: $(ECO_BUILD)/6_final.def

eco-gds: $(ECO_BUILD)/6_final.gds

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.def $(BASE_TOP_BUILD)/klayout.lyt $(TILE_BUILD)/6_final.gds
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$< -rd in_files="$(TOP_CELL_GDS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(BASE_TOP_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_BUILD)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/6_gds.log; exit 1; }
endif

# The ECO's top as a given layout: the top's views and own checks, run on
# it by the same rules as on the 1.1 top
ECO_RESET_RTL = $(addprefix $(ECO_SOURCES)/,$(filter rtl/%,$(RESET_RTL)) $(filter-out rtl/%,$(RESET_RTL)))
ECO_AS_TOP = TOP_LAYOUT=given TOP_BUILD=$(ECO_BUILD) TOP_STAMP=$(ECO_NAME) TOP_RUN=$(ECO_RUN) \
  SIGNOFF_NAME_$(TOP)=$(ECO_SIGNOFF) TOP_SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
  FLAT_TOP_NETLIST=$(ECO_BUILD)/6_final.v FLAT_TOP_SPEF=$(ECO_BUILD)/6_final.spef \
  SCAN_TOP_NETLIST=$(ECO_BUILD)/6_final.v SCAN_TOP_CHAINS=$(ECO_BUILD)/scan_chains.txt \
  RESET_RTL="$(ECO_RESET_RTL)" CHECKS_BUILD=$(ECO_BUILD)/checks
ECO_MAKE = $(MAKE) --no-print-directory $(ECO_AS_TOP)

eco-views: $(ECO_BUILD)/6_final.def
	$(ECO_MAKE) top-views

# make eco: the patched sources, their synthesis, the ECO and its views
eco: eco-sources synth-eco eco-gds eco-views

signoff-eco: eco-sources $(ECO_BUILD)/synth.v $(ECO_BUILD)/6_final.gds
	$(SIGNOFF) run signoff/$(ECO_SIGNOFF).toml -j $(TOP_SIGNOFF_THREADS) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

eco-flat-timing:
	$(ECO_MAKE) flat-timing

eco-crosstalk:
	$(ECO_MAKE) crosstalk-top

eco-scan-top:
	$(ECO_MAKE) scan-top

eco-xreset: eco-sources
	$(ECO_MAKE) xreset

# The floorplan targets on the ECO's final layout, which keeps the 1.1
# placement, and its pins against the frozen list
eco-check-floorplan:
	python3 scripts/check_floorplan.py --build $(BUILD) --level top --top-def $(ECO_BUILD)/6_final.def
	python3 scripts/pin_freeze.py --check $(TOP_PINS) --def $(ECO_BUILD)/6_final.def

eco-gating-check: eco-sources
	python3 tests/gating/gating.py --build $(ECO_BUILD)/gating --threads $(GATING_THREADS) \
	  --rtl $(ECO_SOURCES)/rtl --bench $(ECO_SOURCES)

eco-handoff-checks:
	$(ECO_MAKE) handoff-checks

# The hand-off documents against the patched design: the interface's
# register table against the APB block's address constants, and the
# integration notes' chain table against the chain lists of the ECO's top
# and of the tile
eco-doc-registers: eco-sources
	python3 scripts/doc_check.py --interface doc/interface.rst --rtl $(ECO_SOURCES)/rtl/top/apb_regs.sv

eco-doc-check: eco-sources $(ECO_BUILD)/scan_chains.txt $(TILE_BUILD)/scan_chains.txt
	python3 scripts/doc_check.py --interface doc/interface.rst --rtl $(ECO_SOURCES)/rtl/top/apb_regs.sv \
	  --integration doc/integration.rst --top-chains $(ECO_BUILD)/scan_chains.txt \
	  --tile-chains $(TILE_BUILD)/scan_chains.txt
