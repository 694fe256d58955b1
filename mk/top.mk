# garfish_bpi: the tile's views, synthesis, floorplan and placement

TOP_RTL ?= $(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv)
TOP_SDC = constraints/garfish_bpi.sdc
TOP_SHIFT_SDC = constraints/garfish_bpi_shift.sdc
TOP_FLOW = $(wildcard flow/garfish_bpi/*.tcl flow/garfish_bpi/*.sh flow/garfish_bpi/*.csv flow/common/*.tcl flow/common/*.sh)
TOP_SETTINGS = flow/common/settings.sh flow/garfish_bpi/settings.sh

export RAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export RAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Standard cells of one corner (SS, TT or FF), in the flavours that synthesis uses
CORNER_LIBS = $(foreach vt,LVT SLVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
UPPER = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

# tile views, from the placed tile until the routed one exists, and from
# the routed tile, with its clock tree and extracted wires, once it does
TILE_VIEWS = $(TILE_BUILD)/views
TILE_ROUTED = $(wildcard $(TILE_BUILD)/6_final.def)
TILE_VIEW_SOURCE ?= $(if $(TILE_ROUTED),$(TILE_BUILD)/6_final.def,$(TILE_BUILD)/3_place.def)
TILE_VIEW_CLOCK_TREE ?= $(if $(TILE_ROUTED),1,0)
TILE_VIEW_PARASITICS ?= $(if $(TILE_ROUTED),extracted,placement)
export TILE_LEF = $(TILE_VIEWS)/bpi_tile.lef
export TILE_LIB = $(TILE_VIEWS)/bpi_tile_ss.lib

.PHONY: tile-views synth-top floorplan-top place-top clean-top

tile-views: $(TILE_LEF) $(TILE_VIEWS)/bpi_tile_ss.lib $(TILE_VIEWS)/bpi_tile_tt.lib $(TILE_VIEWS)/bpi_tile_ff.lib

# The clock port's driving cell would count into every arc of the model.
$(TILE_VIEWS)/bpi_tile.sdc: $(TILE_SDC)
	mkdir -p $(dir $@)
	grep -v '^ *set_driving_cell' $< > $@

# Each corner in a session of its own, since a session with several
# corners gives every view the slow clock-to-output.
$(eval $(call stamp,tile_views,$(TILE_VIEW_SOURCE) $(TILE_SDC) flow/views.tcl))

$(TILE_VIEWS)/bpi_tile_%.lib: $(STAMPS)/tile_views.sha | $(TILE_VIEWS)/bpi_tile.sdc
	$(call place_and_route,flow/views.tcl,$(TILE_VIEWS)/logs/$*.log,\
	  VIEW_DESIGN=$(TILE) VIEW_DEF=$(TILE_VIEW_SOURCE) VIEW_SDC=$(TILE_VIEWS)/bpi_tile.sdc VIEWS_DIR=$(TILE_VIEWS) \
	  VIEW_CORNER=$* VIEW_LEFS= VIEW_LIBS="$(call CORNER_LIBS,$(call UPPER,$*))" \
	  VIEW_CLOCK_TREE=$(TILE_VIEW_CLOCK_TREE) VIEW_PARASITICS=$(TILE_VIEW_PARASITICS))

$(TILE_LEF): $(TILE_VIEWS)/bpi_tile_ss.lib

# A given top layout (TOP_LAYOUT=given, for an ECO's result under
# TOP_BUILD) has no stage rules, so its checks and views never rebuild it.
TOP_LAYOUT ?= flow

ifneq ($(TOP_LAYOUT),given)
# top synthesis, with the tile and the SRAMs as cells of their Liberty views
synth-top: $(TOP_BUILD)/synth.v

$(TOP_BUILD)/synth.v: private LIB_FILES += $(RAM_LIB) $(TILE_LIB)
$(eval $(call stamp,top_synth,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk $(TILE_LIB)))
$(eval $(call stamp,top_netlist,$(TOP_BUILD)/synth.v))
$(eval $(call stamp,top_floorplan,$(TOP_BUILD)/2_floorplan.def))
$(eval $(call stamp,top_flow,$(TOP_SDC) $(TOP_FLOW) $(TILE_LEF) $(TILE_LIB)))

$(TOP_BUILD)/synth.v: $(STAMPS)/top_synth.sha
	$(call synthesize,$(TOP),$(TOP_RTL),$(TOP_SDC),$@,$(TOP_BUILD)/synth,0)

floorplan-top: $(TOP_BUILD)/2_floorplan.def

$(TOP_BUILD)/2_floorplan.def: $(STAMPS)/top_netlist.sha $(STAMPS)/top_flow.sha | $(TOP_BUILD)/synth.v
	$(call place_and_route,flow/garfish_bpi/floorplan.tcl,$(TOP_BUILD)/logs/2_floorplan.log,\
	  NETLIST=$(TOP_BUILD)/synth.v SDC_FILE=$(TOP_SDC) RESULTS_DIR=$(TOP_BUILD),$(TOP_SETTINGS))

place-top: $(TOP_BUILD)/3_place.def

$(TOP_BUILD)/3_place.def: $(STAMPS)/top_floorplan.sha $(STAMPS)/top_flow.sha | $(TOP_BUILD)/2_floorplan.def
	$(call place_and_route,flow/garfish_bpi/place.tcl,$(TOP_BUILD)/logs/3_place.log,\
	  DB=$(TOP_BUILD)/2_floorplan.odb SDC_FILE=$(TOP_SDC) RESULTS_DIR=$(TOP_BUILD),$(TOP_SETTINGS))
endif

clean-top:
	rm -rf $(TOP_BUILD) $(TILE_VIEWS)
