# Hand-off of both levels: sign-off parasitics, standalone SDC, scan chain
# lists, the views checked against the layout, and the hand-off folder

OPENROAD ?= openroad
STA ?= sta
TIMING_THREADS ?= 2
SIGNOFF_REPORTS ?= $(BUILD)/signoff
HANDOFF_COMMIT := $(shell git describe --always --dirty --abbrev=12 2>/dev/null || echo unknown)
TILE_RUN ?= $(shell awk -F, '$$2 == "$(TILE)" && $$3 == "final" {run = $$1} END {print run}' runs/runs.csv)
TOP_RUN ?= $(shell awk -F, '$$2 == "$(TOP)" && $$3 == "final" {run = $$1} END {print run}' runs/runs.csv)

# Each level's build folder and sign-off report, which an ECO's checks
# point at its own
LEVEL_BUILD_$(TILE) = $(TILE_BUILD)
LEVEL_BUILD_$(TOP) = $(TOP_BUILD)
SIGNOFF_NAME_$(TILE) = $(TILE)
SIGNOFF_NAME_$(TOP) ?= $(TOP)

.PHONY: extract-tile extract-top standalone-sdc sdc-check model-check edge-check scan-lists handoff handoff-folder \
  handoff-checks pin-check

# The hand-off views against sign-off and the layout, for make signoff
handoff-checks:
	$(MAKE) --no-print-directory -j 3 sdc-check model-check edge-check pin-check

# The top's pins where the released abstract has them (flow/garfish_bpi/pins.csv)
TOP_PINS = flow/garfish_bpi/pins.csv
pin-check:
	python3 scripts/pin_freeze.py --check $(TOP_PINS) --def $(TOP_BUILD)/6_final.def

# Sign-off timing libraries
# The kit's clock gates carry a condition on their falling arc that keeps
# OpenSTA from passing a clock through a gate whose enable or test enable is
# held at 1 (shift mode), so its registers go untimed. Sign-off drops the
# condition, and so do the timing sessions here, on a copy under build/.
TIMING_LIB_DIR = $(BUILD)/liberty
TIMING_LIBS = $(foreach vt,LVT SLVT,$(TIMING_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)

$(TIMING_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib
	mkdir -p $(@D)
	awk '/timing_type : combinational_fall;/ {fall = 1; print; next} \
	  fall && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ {fall = 0; next} {fall = 0; print}' $< > $@

# Extraction
# Sign-off times OpenROAD's extraction with the platform's cut resistances.
# The router's own extraction reads about 8% more wire capacitance (9 ps of
# tile setup), so the views and the hand-off use this one.
TILE_SPEF = $(TILE_BUILD)/extracted.spef
TOP_SPEF = $(TOP_BUILD)/extracted.spef

extract-tile: $(TILE_SPEF)
extract-top: $(TOP_SPEF)

$(TILE_SPEF): $(TILE_BUILD)/6_final.def flow/extract.tcl
	mkdir -p $(TILE_BUILD)/logs
	EXTRACT_DEF=$< EXTRACT_LEFS= EXTRACT_SPEF=$@ \
	  $(OPENROAD) -no_splash -no_init -threads $(TIMING_THREADS) -exit flow/extract.tcl > $(TILE_BUILD)/logs/extract.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/logs/extract.log; rm -f $@; exit 1; }

$(TOP_SPEF): $(TOP_BUILD)/6_final.def $(TILE_LEF) flow/extract.tcl
	mkdir -p $(TOP_BUILD)/logs
	EXTRACT_DEF=$< EXTRACT_LEFS="$(RAM_LEF) $(TILE_LEF)" EXTRACT_SPEF=$@ \
	  $(OPENROAD) -no_splash -no_init -threads $(TIMING_THREADS) -exit flow/extract.tcl > $(TOP_BUILD)/logs/extract.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/extract.log; rm -f $@; exit 1; }

# The routed levels' views are written on these parasitics.
ifneq ($(TILE_VIEW_PARASITICS),placement)
$(TILE_VIEWS)/bpi_tile_ss.lib $(TILE_VIEWS)/bpi_tile_tt.lib $(TILE_VIEWS)/bpi_tile_ff.lib: $(TILE_SPEF)
endif
$(TILE_VIEWS)/bpi_tile_ss.lib $(TILE_VIEWS)/bpi_tile_tt.lib $(TILE_VIEWS)/bpi_tile_ff.lib: export VIEW_SPEF = $(TILE_SPEF)
$(TOP_VIEW_FILES): $(TOP_SPEF)
$(TOP_VIEW_FILES): export VIEW_SPEF = $(TOP_SPEF)

# The model writer's own settings, for both levels
TILE_VIEW_LIBS = $(TILE_VIEWS)/bpi_tile_ss.lib $(TILE_VIEWS)/bpi_tile_tt.lib $(TILE_VIEWS)/bpi_tile_ff.lib
$(TILE_VIEW_LIBS) $(TOP_VIEW_FILES): $(VIEWS_HOOK)
$(TILE_VIEW_LIBS) $(TOP_VIEW_FILES): export VIEW_HOOK = $(VIEWS_HOOK)

# Standalone SDC, one for each level, mode and corner
# Port delays become numbers against the clock port at each corner, since
# one reference register cannot stand for the mean arrival at every corner
# (2.2 ps off at SS on the tile). OpenROAD writes them: the router's own
# timer picks another register next to the mean, with a spread of early and
# late arrival 7 ps wider, and so misses sign-off's port slacks by 3.8 ps.
SDC_MODES = func shift
SDC_CORNERS = ss tt ff
SDC_SOURCE_bpi_tile_func = $(TILE_SDC)
SDC_SOURCE_bpi_tile_shift = constraints/bpi_tile_shift.sdc
SDC_SOURCE_garfish_bpi_func = $(TOP_SDC)
SDC_SOURCE_garfish_bpi_shift = constraints/garfish_bpi_shift.sdc
TILE_SDC_FILES = $(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),$(TILE_BUILD)/sdc/bpi_tile_$(mode)_$(corner).sdc))
TOP_SDC_FILES = $(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),$(TOP_BUILD)/sdc/garfish_bpi_$(mode)_$(corner).sdc))

# $(call standalone_sdc,LEVEL,MODE,BUILD,RUN,LEFS,OTHER_LIBS), for the corner $*
define standalone_sdc
	mkdir -p $(dir $@) $(3)/logs
	SDC_DESIGN=$(1) SDC_MODE=$(2) SDC_CORNER=$* SDC_LEFS="$(5)" SDC_DEF=$(3)/6_final.def SDC_SPEF=$(3)/extracted.spef \
	SDC_LIBS="$(call TIMING_LIBS,$(call UPPER,$*)) $(6)" SDC_SOURCE=$(SDC_SOURCE_$(1)_$(2)) SDC_OUT=$@ \
	SDC_ORIGIN="written from $(3)/6_final.def (sha256 $$(sha256sum $(3)/6_final.def | cut -c1-16)) of run $(4), commit $(HANDOFF_COMMIT)" \
	  $(OPENROAD) -no_splash -no_init -threads $(TIMING_THREADS) -exit flow/standalone_sdc.tcl > $(3)/logs/sdc_$(2)_$*.log 2>&1 \
	  || { tail -20 $(3)/logs/sdc_$(2)_$*.log; rm -f $@; exit 1; }
endef

ALL_TIMING_LIBS = $(call TIMING_LIBS,SS) $(call TIMING_LIBS,TT) $(call TIMING_LIBS,FF)
TOP_OTHER_LIBS = $(RAM_LIB) $(TILE_VIEWS)/bpi_tile_$*.lib

standalone-sdc: $(TILE_SDC_FILES) $(TOP_SDC_FILES)

$(TILE_BUILD)/sdc/bpi_tile_func_%.sdc: $(TILE_SPEF) $(TILE_SDC) flow/standalone_sdc.tcl $(ALL_TIMING_LIBS)
	$(call standalone_sdc,bpi_tile,func,$(TILE_BUILD),$(TILE_RUN),,)

$(TILE_BUILD)/sdc/bpi_tile_shift_%.sdc: $(TILE_SPEF) constraints/bpi_tile_shift.sdc flow/standalone_sdc.tcl $(ALL_TIMING_LIBS)
	$(call standalone_sdc,bpi_tile,shift,$(TILE_BUILD),$(TILE_RUN),,)

$(TOP_BUILD)/sdc/garfish_bpi_func_%.sdc: $(TOP_SPEF) $(TOP_SDC) flow/standalone_sdc.tcl $(ALL_TIMING_LIBS) $(TILE_VIEWS)/bpi_tile_%.lib
	$(call standalone_sdc,garfish_bpi,func,$(TOP_BUILD),$(TOP_RUN),$(RAM_LEF) $(TILE_LEF),$(TOP_OTHER_LIBS))

$(TOP_BUILD)/sdc/garfish_bpi_shift_%.sdc: $(TOP_SPEF) constraints/garfish_bpi_shift.sdc flow/standalone_sdc.tcl $(ALL_TIMING_LIBS) $(TILE_VIEWS)/bpi_tile_%.lib
	$(call standalone_sdc,garfish_bpi,shift,$(TOP_BUILD),$(TOP_RUN),$(RAM_LEF) $(TILE_LEF),$(TOP_OTHER_LIBS))

# Each SDC read in a fresh timer session, on the hand-off files alone,
# against the sign-off run's slack at every endpoint that a port starts or
# ends, and against the project's own constraints at every port, whose
# worst path sign-off's table may not show. More than 1 ps apart, or any
# message while the SDC is read, fails.
SDC_CHECK_CORNERS = ss tt ff
SDC_CHECKS = $(foreach level,$(TILE) $(TOP),$(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CHECK_CORNERS),\
  $(LEVEL_BUILD_$(level))/sdc_check/$(mode)_$(corner).pass)))

sdc-check: $(SDC_CHECKS)
	grep -h '^bpi_tile\|^garfish_bpi\|^largest' $(SDC_CHECKS:.pass=.txt)

# $(call sdc_check,LEVEL,MODE,CORNER,OTHER_LIBS,SDC)
define sdc_check
	mkdir -p $(dir $@)
	for sdc in $(5):tsv $(SDC_SOURCE_$(1)_$(2)):reference.tsv; do \
	  PORT_LIBS="$(call TIMING_LIBS,$(call UPPER,$(3))) $(4)" PORT_NETLIST=$(LEVEL_BUILD_$(1))/6_final.v PORT_DESIGN=$(1) \
	  PORT_SPEF=$(LEVEL_BUILD_$(1))/extracted.spef PORT_SDC=$${sdc%%:*} PORT_OUT=$(@:.pass=).$${sdc##*:} \
	    $(STA) -no_init -threads $(TIMING_THREADS) -exit scripts/port_slacks.tcl > $(@:.pass=).$${sdc##*:}.log 2>&1 \
	    || { tail -20 $(@:.pass=).$${sdc##*:}.log; exit 1; }; \
	done
	python3 scripts/compare_port_slacks.py --signoff $(SIGNOFF_REPORTS)/$(SIGNOFF_NAME_$(1))/timing/$(2)/$(call UPPER,$(3))/sta.tsv \
	  --ours $(@:.pass=.tsv) --reference $(@:.pass=.reference.tsv) --log $(@:.pass=.tsv.log) \
	  --label "$(1) $(2) $(call UPPER,$(3))" --report $(@:.pass=.txt) > /dev/null \
	  || { cat $(@:.pass=.txt) | head -40; exit 1; }
	touch $@
endef

$(TILE_BUILD)/sdc_check/%.pass: $(TILE_BUILD)/sdc/bpi_tile_%.sdc $(TILE_BUILD)/6_final.v scripts/port_slacks.tcl scripts/compare_port_slacks.py $(ALL_TIMING_LIBS)
	$(call sdc_check,$(TILE),$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),,$<)

$(TOP_BUILD)/sdc_check/%.pass: $(TOP_BUILD)/sdc/garfish_bpi_%.sdc $(TOP_BUILD)/6_final.v scripts/port_slacks.tcl scripts/compare_port_slacks.py $(ALL_TIMING_LIBS)
	$(call sdc_check,$(TOP),$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(RAM_LIB) $(TILE_VIEWS)/bpi_tile_$(word 2,$(subst _, ,$*)).lib,$<)

# Views against the layout
# Each level's Liberty model and its routed netlist and SPEF, timed under
# the level's functional SDC of the corner with every port delay at zero
# and every input on an ideal ramp.
MODEL_CHECK_CORNERS = ss ff
MODEL_CHECKS = $(foreach level,$(TILE) $(TOP),$(foreach corner,$(MODEL_CHECK_CORNERS),$(LEVEL_BUILD_$(level))/model_check/$(corner)/pass))

model-check: $(MODEL_CHECKS)
	grep -h -A8 '^largest' $(MODEL_CHECKS:pass=report.txt)

$(TILE_BUILD)/model_check/%/pass: $(TILE_VIEWS)/bpi_tile_%.lib $(TILE_BUILD)/sdc/bpi_tile_func_%.sdc $(TILE_SPEF) scripts/model_check.py scripts/model_check.tcl
	python3 scripts/model_check.py --design $(TILE) --netlist $(TILE_BUILD)/6_final.v --spef $(TILE_SPEF) \
	  --sdc $(TILE_BUILD)/sdc/bpi_tile_func_$*.sdc --libs "$(call TIMING_LIBS,$(call UPPER,$*))" \
	  --model $< --model-libs "$(call TIMING_LIBS,$(call UPPER,$*))" --folder $(@D) --label "$(TILE) $(call UPPER,$*)" > /dev/null \
	  || { grep -v '^FAIL' $(@D)/report.txt; grep -m 10 '^FAIL' $(@D)/report.txt; exit 1; }
	touch $@

$(TOP_BUILD)/model_check/%/pass: $(TOP_VIEWS)/garfish_bpi_%.lib $(TOP_BUILD)/sdc/garfish_bpi_func_%.sdc $(TOP_SPEF) scripts/model_check.py scripts/model_check.tcl
	python3 scripts/model_check.py --design $(TOP) --netlist $(TOP_BUILD)/6_final.v --spef $(TOP_SPEF) \
	  --sdc $(TOP_BUILD)/sdc/garfish_bpi_func_$*.sdc \
	  --libs "$(call TIMING_LIBS,$(call UPPER,$*)) $(RAM_LIB) $(TILE_VIEWS)/bpi_tile_$*.lib" \
	  --model $< --model-libs "$(call TIMING_LIBS,$(call UPPER,$*)) $(RAM_LIB)" --folder $(@D) --label "$(TOP) $(call UPPER,$*)" > /dev/null \
	  || { grep -v '^FAIL' $(@D)/report.txt; grep -m 10 '^FAIL' $(@D)/report.txt; exit 1; }
	touch $@

# Paths across a tile's edge
# The top on the tile's timing model against the top with every tile's
# routed netlist and SPEF, under the top's plain SDC of the corner. Each
# data port of each tile is compared on setup and hold slack, each clock
# pin on the clock's arrival, and more than 5 ps apart fails.
EDGE_CORNERS = ss ff
EDGE_CHECKS = $(foreach corner,$(EDGE_CORNERS),$(TOP_BUILD)/edge_check/$(corner)/pass)
EDGE_TABLES = $(foreach corner,$(EDGE_CORNERS),$(foreach side,model flat,$(TOP_BUILD)/edge_check/$(corner)/$(side).tsv))
.SECONDARY: $(EDGE_TABLES)

edge-check: $(EDGE_CHECKS)
	grep -h -A6 '^largest' $(EDGE_CHECKS:pass=report.txt)

# $(call edge_slacks,CORNER,SIDE,LIBS,TILE_NETLIST)
define edge_slacks
	mkdir -p $(@D)
	EDGE_LIBS="$(call TIMING_LIBS,$(call UPPER,$(1))) $(RAM_LIB) $(3)" EDGE_TOP_NETLIST=$(TOP_BUILD)/6_final.v \
	EDGE_TILE_NETLIST=$(4) EDGE_TOP_SPEF=$(TOP_SPEF) EDGE_TILE_SPEF=$(TILE_SPEF) \
	EDGE_SDC=$(TOP_BUILD)/sdc/garfish_bpi_func_$(1).sdc EDGE_OUT=$@ \
	  $(STA) -no_init -threads $(TIMING_THREADS) -exit scripts/edge_slacks.tcl > $(@:.tsv=.log) 2>&1 \
	  || { tail -20 $(@:.tsv=.log); rm -f $@; exit 1; }
endef

EDGE_INPUTS = $(TOP_BUILD)/sdc/garfish_bpi_func_%.sdc $(TOP_BUILD)/6_final.v $(TOP_SPEF) scripts/edge_slacks.tcl $(ALL_TIMING_LIBS)

$(TOP_BUILD)/edge_check/%/model.tsv: $(EDGE_INPUTS) $(TILE_VIEWS)/bpi_tile_%.lib
	$(call edge_slacks,$*,model,$(TILE_VIEWS)/bpi_tile_$*.lib,)

$(TOP_BUILD)/edge_check/%/flat.tsv: $(EDGE_INPUTS) $(TILE_BUILD)/6_final.v $(TILE_SPEF)
	$(call edge_slacks,$*,flat,,$(TILE_BUILD)/6_final.v)

$(TOP_BUILD)/edge_check/%/pass: $(TOP_BUILD)/edge_check/%/model.tsv $(TOP_BUILD)/edge_check/%/flat.tsv scripts/compare_edges.py
	python3 scripts/compare_edges.py --model $(@D)/model.tsv --flat $(@D)/flat.tsv \
	  --label "$(TOP) tile edges $(call UPPER,$*)" --report $(@D)/report.txt > /dev/null \
	  || { grep -v '^FAIL' $(@D)/report.txt; grep -m 10 '^FAIL' $(@D)/report.txt; exit 1; }
	touch $@

# Scan chain lists, traced in each level's final database. The top's
# chains run through the tiles, whose flops come from the tile's list.
TILE_SCAN_LIST = $(TILE_BUILD)/scan_list.txt
TOP_SCAN_LIST = $(TOP_BUILD)/scan_list.txt

scan-lists: $(TILE_SCAN_LIST) $(TOP_SCAN_LIST)

$(TILE_SCAN_LIST): $(TILE_BUILD)/6_final.def flow/scan_list.tcl
	$(call place_and_route,flow/scan_list.tcl,$(TILE_BUILD)/logs/scan_list.log,\
	  SCAN_DB=$(TILE_BUILD)/6_final.odb SCAN_BLOCK_LIST= SCAN_DESIGN=$(TILE) SCAN_OUT=$@ \
	  SCAN_ORIGIN="traced in $(TILE_BUILD)/6_final.odb of run $(TILE_RUN)$(comma) commit $(HANDOFF_COMMIT)",)

$(TOP_SCAN_LIST): $(TOP_BUILD)/6_final.def $(TILE_SCAN_LIST) flow/scan_list.tcl
	$(call place_and_route,flow/scan_list.tcl,$(TOP_BUILD)/logs/scan_list.log,\
	  SCAN_DB=$(TOP_BUILD)/6_final.odb SCAN_BLOCK_LIST=$(TILE_SCAN_LIST) SCAN_DESIGN=$(TOP) SCAN_OUT=$@ \
	  SCAN_ORIGIN="traced in $(TOP_BUILD)/6_final.odb of run $(TOP_RUN)$(comma) commit $(HANDOFF_COMMIT)",)

# Hand-off folder
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
HANDOFF = $(BUILD)/handoff
comma = ,

# $(call handoff_files,LEVEL,BUILD,VIEWS)
handoff_files = $(1):$(2)/6_final.gds:$(1).gds $(1):$(2)/6_final.v:$(1).v $(1):$(2)/extracted.spef:$(1).spef \
  $(1):$(3)/$(1).lef:$(1).lef $(foreach corner,ss tt ff,$(1):$(3)/$(1)_$(corner).lib:$(1)_$(corner).lib) \
  $(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),$(1):$(2)/sdc/$(1)_$(mode)_$(corner).sdc:$(1)_$(mode)_$(corner).sdc)) \
  $(1):$(2)/scan_list.txt:$(1)_scan_chains.txt

HANDOFF_FILES = $(call handoff_files,$(TILE),$(TILE_BUILD),$(TILE_VIEWS)) $(call handoff_files,$(TOP),$(TOP_BUILD),$(TOP_VIEWS))

# Release 1.2 hands over the ECO's top, whose abstract must equal that of
# the 1.1 top it was made from, with the tile's views unchanged.
handoff:
	$(MAKE) --no-print-directory gds-tile tile-views gds-top top-views eco $(SIGNOFF_VARIABLES) $(HANDOFF_MAKE_OPTIONS)
	$(ECO_MAKE) handoff-folder $(SIGNOFF_VARIABLES) $(ECO_AS_TOP) $(HANDOFF_MAKE_OPTIONS)

handoff-folder:
	$(MAKE) --no-print-directory tile-views top-views standalone-sdc scan-lists
	cmp $(TOP_VIEWS)/$(TOP).lef $(BASE_TOP_BUILD)/views/$(TOP).lef \
	  || { echo "the top's abstract differs from that of the 1.1 top"; exit 1; }
	rm -rf $(HANDOFF)
	python3 scripts/handoff_manifest.py --folder $(HANDOFF) --commit $(HANDOFF_COMMIT) \
	  --run $(TILE)=$(TILE_RUN) --run $(TOP)=$(TOP_RUN) $(HANDOFF_FILES)
