# garfish_bpi: clock tree, routing, ECO, finish, sign-off and flat timing

TOP_FAST_LIBS = $(call CORNER_LIBS,FF)
TOP_SIGNOFF_THREADS ?= 8
TOP_SIGNOFF_OUT ?= $(BUILD)/signoff/$(TOP)
# The tool folder may name a script of the tool's own settings for routing
# and one that holds the clock trunk's nets to their layers, and must name
# one for the crosstalk estimate.
TOP_ROUTE_HOOK ?=
TOP_TRUNK_HOOK ?=
CROSSTALK_HOOK ?=
ROUTED_REPAIR_HOOK ?=
TOP_STAGE_VARIABLES = SDC_FILE=$(TOP_SDC) RESULTS_DIR=$(TOP_BUILD) FAST_LIB_FILES="$(TOP_FAST_LIBS)" \
  TILE_FAST_LIB=$(TILE_VIEWS)/bpi_tile_ff.lib TRUNK_HOOK=$(TOP_TRUNK_HOOK)

.PHONY: cts-top route-top eco-top gds-top top-views signoff-top flat-timing

gds-top: $(TOP_BUILD)/6_final.gds

ifneq ($(TOP_LAYOUT),given)
$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/3_place.def
$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/4_cts.def
$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/5_route.def
$(TOP_BUILD)/5_eco.odb: $(TOP_BUILD)/5_eco.def

$(eval $(call stamp,top_placed,$(TOP_BUILD)/3_place.odb))
$(eval $(call stamp,top_cts,$(TOP_BUILD)/4_cts.odb))
$(eval $(call stamp,top_routed,$(TOP_BUILD)/5_route.odb))
$(eval $(call stamp,top_eco,$(TOP_BUILD)/5_eco.odb))
$(eval $(call stamp,top_modes,$(TOP_SDC) $(TOP_SHIFT_SDC)))
$(eval $(call stamp,top_route_make,mk/top_route.mk $(TILE_VIEWS)/bpi_tile_ff.lib $(TILE_VIEWS)/bpi_tile_tt.lib $(TOP_ROUTE_HOOK) $(TOP_TRUNK_HOOK) $(CROSSTALK_HOOK) $(ROUTED_REPAIR_HOOK)))

TOP_ROUTE_STAGES = $(TOP_BUILD)/4_cts.def $(TOP_BUILD)/5_route.def $(TOP_BUILD)/5_eco.def $(TOP_BUILD)/6_final.def
$(TOP_ROUTE_STAGES): private PNR_THREADS = $(LAYOUT_THREADS)

cts-top: $(TOP_BUILD)/4_cts.def

$(TOP_BUILD)/4_cts.def: $(STAMPS)/top_placed.sha $(STAMPS)/top_flow.sha $(STAMPS)/top_route_make.sha | $(TOP_BUILD)/3_place.def
	$(call place_and_route,flow/garfish_bpi/cts.tcl,$(TOP_BUILD)/logs/4_cts.log,\
	  DB=$(TOP_BUILD)/3_place.odb $(TOP_STAGE_VARIABLES),$(TOP_SETTINGS))

route-top: $(TOP_BUILD)/5_route.def

$(TOP_BUILD)/5_route.def: $(STAMPS)/top_cts.sha $(STAMPS)/top_flow.sha $(STAMPS)/top_route_make.sha | $(TOP_BUILD)/4_cts.def
	$(call place_and_route,flow/garfish_bpi/route.tcl,$(TOP_BUILD)/logs/5_route.log,\
	  DB=$(TOP_BUILD)/4_cts.odb ROUTE_HOOK=$(TOP_ROUTE_HOOK) CROSSTALK_HOOK=$(CROSSTALK_HOOK) \
	  ROUTED_REPAIR_HOOK=$(ROUTED_REPAIR_HOOK) $(TOP_STAGE_VARIABLES),$(TOP_SETTINGS))

# The ECO checks both modes on the routed top and repairs what fails. It
# fails where a miss remains, and copies the routed files where none was.
eco-top: $(TOP_BUILD)/5_eco.def

$(TOP_BUILD)/5_eco.def: $(STAMPS)/top_routed.sha $(STAMPS)/top_modes.sha $(STAMPS)/top_flow.sha $(STAMPS)/top_route_make.sha | $(TOP_BUILD)/5_route.def
	$(call place_and_route,flow/garfish_bpi/eco.tcl,$(TOP_BUILD)/logs/5_eco.log,\
	  DB=$(TOP_BUILD)/5_route.odb SHIFT_SDC_FILE=$(TOP_SHIFT_SDC) TYPICAL_LIB_FILES="$(call CORNER_LIBS,TT)" \
	  TILE_TYPICAL_LIB=$(TILE_VIEWS)/bpi_tile_tt.lib CROSSTALK_HOOK=$(CROSSTALK_HOOK) $(TOP_STAGE_VARIABLES),$(TOP_SETTINGS))

$(TOP_BUILD)/6_final.def: $(STAMPS)/top_eco.sha $(STAMPS)/top_flow.sha $(STAMPS)/top_route_make.sha | $(TOP_BUILD)/5_eco.def
	$(call place_and_route,flow/garfish_bpi/finish.tcl,$(TOP_BUILD)/logs/6_finish.log,\
	  DB=$(TOP_BUILD)/5_eco.odb $(TOP_STAGE_VARIABLES),$(TOP_SETTINGS))

$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef: $(TOP_BUILD)/6_final.def

# GDS: the DEF streamed by KLayout and merged with the cells' and the
# tile's layout. The SRAMs have none in the platform and stay empty cells.
TOP_CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
  $(TILE_BUILD)/6_final.gds

$(TOP_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(SC_LEF) $(RAM_LEF) $(TILE_LEF) --reference-dir $(TOP_BUILD)

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.def $(TOP_BUILD)/klayout.lyt $(TILE_BUILD)/6_final.gds
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$< -rd in_files="$(TOP_CELL_GDS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/6_gds.log; exit 1; }
endif

# The top's own abstract and timing views for integration, each corner in a
# session of its own, from the routed top on the tile's views of the same
# corner. The SRAM has a typical view only, which serves every corner.
TOP_VIEWS = $(TOP_BUILD)/views
TOP_STAMP ?= top
TOP_VIEW_FILES = $(TOP_VIEWS)/garfish_bpi.lef $(TOP_VIEWS)/garfish_bpi_ss.lib \
  $(TOP_VIEWS)/garfish_bpi_tt.lib $(TOP_VIEWS)/garfish_bpi_ff.lib

top-views: $(TOP_VIEW_FILES)

# The resets are bounded only by a set_max_delay that ignores the clock's
# insertion. The model writer turns that into a setup arc that holds the
# insertion, which such a bound at the block's pin cannot take out again,
# so the model leaves both resets untimed.
TOP_VIEW_RESETS = core_rst_n presetn

$(TOP_VIEWS)/garfish_bpi.sdc: $(TOP_SDC) mk/top_route.mk
	mkdir -p $(dir $@)
	grep -v '^ *set_driving_cell' $< > $@
	echo 'set_false_path -from [get_ports {$(TOP_VIEW_RESETS)}]' >> $@

$(eval $(call stamp,$(TOP_STAMP)_views,$(TOP_BUILD)/6_final.def $(TOP_VIEWS)/garfish_bpi.sdc flow/views.tcl $(TILE_LEF) \
  $(TILE_VIEWS)/bpi_tile_ss.lib $(TILE_VIEWS)/bpi_tile_tt.lib $(TILE_VIEWS)/bpi_tile_ff.lib))

$(TOP_VIEWS)/garfish_bpi_%.lib: $(STAMPS)/$(TOP_STAMP)_views.sha
	$(call place_and_route,flow/views.tcl,$(TOP_VIEWS)/logs/$*.log,\
	  VIEW_DESIGN=$(TOP) VIEW_DEF=$(TOP_BUILD)/6_final.def VIEW_SDC=$(TOP_VIEWS)/garfish_bpi.sdc VIEWS_DIR=$(TOP_VIEWS) \
	  VIEW_CORNER=$* VIEW_LEFS="$(RAM_LEF) $(TILE_LEF)" \
	  VIEW_LIBS="$(call CORNER_LIBS,$(call UPPER,$*)) $(RAM_LIB) $(TILE_VIEWS)/bpi_tile_$*.lib" \
	  VIEW_CLOCK_TREE=1 VIEW_PARASITICS=extracted)

$(TOP_VIEWS)/garfish_bpi.lef: $(TOP_VIEWS)/garfish_bpi_ss.lib

signoff-top: $(TOP_BUILD)/6_final.gds
	$(SIGNOFF) run signoff/$(TOP).toml -j $(TOP_SIGNOFF_THREADS) --out $(TOP_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# Flat timing: the top's and every tile's routed netlist and parasitics,
# one session for each mode and corner
FLAT_REPORTS = $(TOP_BUILD)/flat_timing
FLAT_RUNS = func_ss func_ff shift_ss shift_ff
FLAT_SDC_func = $(TOP_SDC)
FLAT_SDC_shift = $(TOP_SHIFT_SDC)
FLAT_TOP_NETLIST ?= $(TOP_BUILD)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_BUILD)/6_final.spef
FLAT_TILE_NETLIST ?= $(TILE_BUILD)/6_final.v
FLAT_TILE_SPEF ?= $(TILE_BUILD)/6_final.spef

flat-timing: $(addprefix $(FLAT_REPORTS)/,$(addsuffix .summary.txt,$(FLAT_RUNS)))
	cat $^

$(FLAT_REPORTS)/%.summary.txt: FORCE
	$(call place_and_route,scripts/flat_timing.tcl,$(FLAT_REPORTS)/$*.log,\
	  FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  FLAT_SDC=$(FLAT_SDC_$(word 1,$(subst _, ,$*))) \
	  FLAT_LIBS="$(call CORNER_LIBS,$(call UPPER,$(word 2,$(subst _, ,$*))))" \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	  TILE_NETLIST=$(FLAT_TILE_NETLIST) TILE_SPEF=$(FLAT_TILE_SPEF) FLAT_REPORTS=$(FLAT_REPORTS))

# Tile clock leads of a routed top against the tile's model, at SS and FF
# (the finish step writes the same report for its own layout)
LEADS_DB ?= $(TOP_BUILD)/6_final.odb
LEADS_SPEF ?= $(TOP_BUILD)/6_final.spef
LEADS_REPORT ?= $(TOP_BUILD)/reports/tile_leads.txt

.PHONY: tile-leads
tile-leads:
	$(call place_and_route,scripts/tile_leads.tcl,$(TOP_BUILD)/logs/tile_leads.log,\
	  LEADS_DB=$(LEADS_DB) LEADS_SPEF=$(LEADS_SPEF) LEADS_REPORT=$(LEADS_REPORT) $(TOP_STAGE_VARIABLES))
	cat $(LEADS_REPORT)
