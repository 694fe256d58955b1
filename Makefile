# Garfish-BPI build

BUILD ?= build
SIGNOFF_HOME ?= /opt/signoff
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

include tools/tools.mk
include tools/checks.mk

# kit: slow corner, LVT first, SLVT for the late paths
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VT_LIBS = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz
export LIB_FILES = $(call VT_LIBS,LVT) $(call VT_LIBS,SLVT)
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Cells kept out of synthesis and repair: flops without a scan twin
# (DFFHQx4, falling edge, set/reset), latches, the scan flops themselves,
# and the narrowest cells, which crowd the pins.
export DONT_USE_CELLS = DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*

# tile
TILE = bpi_tile
TILE_BUILD = $(BUILD)/$(TILE)
TILE_RTL ?= rtl/common/clock_gate.sv $(wildcard rtl/tile/*.sv)
TILE_SDC = constraints/bpi_tile.sdc
TILE_SHIFT_SDC = constraints/bpi_tile_shift.sdc
TILE_FLOW = $(wildcard flow/bpi_tile/*.tcl flow/bpi_tile/*.sh flow/common/*.tcl flow/common/*.sh)

# top
TOP = garfish_bpi
TOP_BUILD = $(BUILD)/$(TOP)

# Each level's layout settings reach only its own stages.
TILE_SETTINGS = flow/common/settings.sh flow/bpi_tile/settings.sh
LAYOUT_THREADS = 8

.DELETE_ON_ERROR:
.PHONY: help synth-tile floorplan-tile place-tile equiv-tile clean-tile

help:
	@echo "make synth-tile       synthesize bpi_tile ($(TILE_BUILD)/synth.v)"
	@echo "make floorplan-tile   floorplan, grid and scan flops ($(TILE_BUILD)/2_floorplan.def)"
	@echo "make place-tile       placement with the scan chains stitched ($(TILE_BUILD)/3_place.def)"
	@echo "make equiv-tile       placed netlist against the RTL"
	@echo "make clean-tile       remove $(TILE_BUILD)"
	@echo "make model            schedule report, vector and sequencer checks"
	@echo "make tile-views       the tile's LEF and Liberty for the top"
	@echo "make synth-top | floorplan-top | place-top"
	@echo "make scan-tile | scan-top | xreset   own scan shift and four-state reset checks"
	@echo "make test-tile-unit | test-top-unit | test-sequencer | test-unit-mutants   unit testbenches"
	@echo "make bench-sim        the top-level bench in the four-state simulator"
	@echo "make gating-check | gating-mutants   clock gates against the schedule, and its mutants"
	@echo "make signoff          both levels to GDS, sign-off and the own checks"
	@echo "make crosstalk        crosstalk estimate of both routed levels, both modes, SS, TT and FF"
	@echo "make eco              release 1.2: the TILE_BUSY ECO on the routed top of 1.1, with its views"
	@echo "make signoff-eco      the sign-off command on the ECO's top; eco-flat-timing, eco-crosstalk and"
	@echo "                      the other eco-* targets run the own checks on it"
	@echo "make eco-doc-check    the interface's register table and the integration notes' chain table"
	@echo "                      against the patched RTL and the ECO's chain lists"
	@echo "make handoff          GDS, LEF, Liberty, netlist, SPEF and SDC for integration (the ECO's top)"
	@echo "make pin-map | clock-arrivals   pin map and clock arrivals of the routed levels"
	@echo "make ci               what CI runs"
	@echo "Variables: BUILD (build folder), TILE_RTL (source list)"

# Content stamps
# A stage reruns when the content of its inputs changes, not their dates:
# each input set has a stamp holding its checksums, which is rewritten only
# when they change, and the stage depends on the stamp.
STAMPS = $(BUILD)/stamps
.PHONY: FORCE
FORCE:

# $(call stamp,NAME,FILES) writes the rule of $(STAMPS)/NAME.sha
define stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# model
.PHONY: model
model:
	mkdir -p $(BUILD)/model
	python3 model/schedule.py --report --table $(BUILD)/model/schedule.txt
	python3 model/check_sequencer.py rtl/tile/tile_sequencer.sv
	python3 model/vectors.py --out $(BUILD)/model/cases
	diff -r -x fma_vectors.hex -x divsqrt_vectors.hex tests/cases $(BUILD)/model/cases
	python3 model/selfcheck.py --cases tests/cases

synth-tile: $(TILE_BUILD)/synth.v

$(eval $(call stamp,tile_synth,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl tools/tools.mk))
$(eval $(call stamp,tile_netlist,$(TILE_BUILD)/synth.v))
$(eval $(call stamp,tile_floorplan,$(TILE_BUILD)/2_floorplan.def))
$(eval $(call stamp,tile_flow,$(TILE_SDC) $(TILE_FLOW)))

$(TILE_BUILD)/synth.v: $(STAMPS)/tile_synth.sha
	$(call synthesize,$(TILE),$(TILE_RTL),$(TILE_SDC),$@,$(TILE_BUILD)/synth,0)

floorplan-tile: $(TILE_BUILD)/2_floorplan.def

$(TILE_BUILD)/2_floorplan.def: $(STAMPS)/tile_netlist.sha $(STAMPS)/tile_flow.sha | $(TILE_BUILD)/synth.v
	$(call place_and_route,flow/bpi_tile/floorplan.tcl,$(TILE_BUILD)/logs/2_floorplan.log,\
	  NETLIST=$(TILE_BUILD)/synth.v SDC_FILE=$(TILE_SDC) RESULTS_DIR=$(TILE_BUILD),$(TILE_SETTINGS))

place-tile: $(TILE_BUILD)/3_place.def

$(TILE_BUILD)/3_place.def: $(STAMPS)/tile_floorplan.sha $(STAMPS)/tile_flow.sha | $(TILE_BUILD)/2_floorplan.def
	$(call place_and_route,flow/bpi_tile/place.tcl,$(TILE_BUILD)/logs/3_place.log,\
	  DB=$(TILE_BUILD)/2_floorplan.odb SDC_FILE=$(TILE_SDC) RESULTS_DIR=$(TILE_BUILD),$(TILE_SETTINGS))

# Scan is held off and its outputs are left out on both sides.
equiv-tile: $(TILE_BUILD)/3_place.def
	$(call equivalence,$(TILE),$(TILE_RTL),$(TILE_BUILD)/3_place.v,$(TILE_BUILD)/synth/stages,$(TILE_BUILD)/equiv,scan_en=0,scan_out,core_clk)

clean-tile:
	rm -rf $(TILE_BUILD)

include $(wildcard mk/*.mk)
include $(wildcard tests/unit/*.mk)
