# bpi_tile: clock tree, routing, ECO, finish and sign-off

TILE_FAST_LIBS = $(call CORNER_LIBS,FF)
TILE_SIGNOFF_THREADS ?= 8

.PHONY: cts-tile route-tile eco-tile gds-tile signoff-tile

# Each step writes its database with the DEF, so the DEF stands for both.
$(eval $(call stamp,tile_placed,$(TILE_BUILD)/3_place.def))
$(eval $(call stamp,tile_cts,$(TILE_BUILD)/4_cts.def))
$(eval $(call stamp,tile_routed,$(TILE_BUILD)/5_route.def))
$(eval $(call stamp,tile_eco,$(TILE_BUILD)/5_eco.def))
$(eval $(call stamp,tile_modes,$(TILE_SDC) $(TILE_SHIFT_SDC)))
$(eval $(call stamp,tile_route_make,mk/tile_route.mk $(CROSSTALK_HOOK) $(ROUTED_REPAIR_HOOK)))

cts-tile: $(TILE_BUILD)/4_cts.def

$(TILE_BUILD)/4_cts.def: $(STAMPS)/tile_placed.sha $(STAMPS)/tile_flow.sha $(STAMPS)/tile_route_make.sha | $(TILE_BUILD)/3_place.def
	$(call place_and_route,flow/bpi_tile/cts.tcl,$(TILE_BUILD)/logs/4_cts.log,\
	  DB=$(TILE_BUILD)/3_place.odb SDC_FILE=$(TILE_SDC) RESULTS_DIR=$(TILE_BUILD) FAST_LIB_FILES="$(TILE_FAST_LIBS)",$(TILE_SETTINGS))

route-tile: $(TILE_BUILD)/5_route.def

$(TILE_BUILD)/5_route.def: $(STAMPS)/tile_cts.sha $(STAMPS)/tile_flow.sha $(STAMPS)/tile_route_make.sha | $(TILE_BUILD)/4_cts.def
	$(call place_and_route,flow/bpi_tile/route.tcl,$(TILE_BUILD)/logs/5_route.log,\
	  DB=$(TILE_BUILD)/4_cts.odb SDC_FILE=$(TILE_SDC) RESULTS_DIR=$(TILE_BUILD) FAST_LIB_FILES="$(TILE_FAST_LIBS)" \
	  CROSSTALK_HOOK=$(CROSSTALK_HOOK) ROUTED_REPAIR_HOOK=$(ROUTED_REPAIR_HOOK),$(TILE_SETTINGS))

# The ECO checks both modes on the routed tile and repairs what fails. It
# fails where a miss remains, and copies the routed files where none was.
eco-tile: $(TILE_BUILD)/5_eco.def

$(TILE_BUILD)/5_eco.def: $(STAMPS)/tile_routed.sha $(STAMPS)/tile_modes.sha $(STAMPS)/tile_flow.sha $(STAMPS)/tile_route_make.sha | $(TILE_BUILD)/5_route.def
	$(call place_and_route,flow/bpi_tile/eco.tcl,$(TILE_BUILD)/logs/5_eco.log,\
	  DB=$(TILE_BUILD)/5_route.odb SDC_FILE=$(TILE_SDC) SHIFT_SDC_FILE=$(TILE_SHIFT_SDC) RESULTS_DIR=$(TILE_BUILD) \
	  FAST_LIB_FILES="$(TILE_FAST_LIBS)" TYPICAL_LIB_FILES="$(call CORNER_LIBS,TT)" CROSSTALK_HOOK=$(CROSSTALK_HOOK),$(TILE_SETTINGS))

$(TILE_BUILD)/5_eco.odb: $(TILE_BUILD)/5_eco.def

gds-tile: $(TILE_BUILD)/6_final.gds

$(TILE_BUILD)/6_final.def: $(STAMPS)/tile_eco.sha $(STAMPS)/tile_flow.sha $(STAMPS)/tile_route_make.sha | $(TILE_BUILD)/5_eco.def
	$(call place_and_route,flow/bpi_tile/finish.tcl,$(TILE_BUILD)/logs/6_finish.log,\
	  DB=$(TILE_BUILD)/5_eco.odb SDC_FILE=$(TILE_SDC) RESULTS_DIR=$(TILE_BUILD) FAST_LIB_FILES="$(TILE_FAST_LIBS)",$(TILE_SETTINGS))

$(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.v: $(TILE_BUILD)/6_final.def

TILE_ROUTE_STAGES = $(TILE_BUILD)/4_cts.def $(TILE_BUILD)/5_route.def $(TILE_BUILD)/5_eco.def $(TILE_BUILD)/6_final.def
$(TILE_ROUTE_STAGES): private PNR_THREADS = $(LAYOUT_THREADS)

# GDS: the DEF streamed by KLayout with the platform's technology and
# merged with the cells' own layout. The technology's LEF paths count from
# the DEF's folder.
TILE_CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(TILE_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(SC_LEF) --reference-dir $(TILE_BUILD)

$(TILE_BUILD)/6_final.gds: $(TILE_BUILD)/6_final.def $(TILE_BUILD)/klayout.lyt
	klayout -zz -rd design_name=$(TILE) -rd in_def=$< -rd in_files="$(TILE_CELL_GDS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(TILE_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TILE_BUILD)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/logs/6_gds.log; exit 1; }

# The configuration reads the tile's files from build/, the default BUILD.
signoff-tile: $(TILE_BUILD)/6_final.gds
	$(SIGNOFF) run signoff/$(TILE).toml -j $(TILE_SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
