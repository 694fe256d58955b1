# Tool commands and options

SYNTH = gatesyn
PNR = laypnr
SIM = poppy sim
SIM_VERILATE = poppy verilate
EQUIV = eqcheck

SYNTH_THREADS ?= 4
PNR_THREADS ?= 4
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 3600

SYNTH_EFFORT ?= medium
SYNTH_SLVT_PRICE ?= 0.04
SYNTH_WIRE_PRICE ?= 0.5
SYNTH_CLOCK_GATE ?= ICGx1_ASAP7_75t_L

# $(call synthesize,TOP,RTL,SDC,NETLIST,FOLDER,CLOCK_GATING)
define synthesize
	mkdir -p $(5)
	SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_SDC_DIR=$(SIGNOFF_HOME) \
	SYNTH_NETLIST=$(4) SYNTH_REPORTS=$(5) SYNTH_STAGES=$(5)/stages \
	SYNTH_LIBS="$(LIB_FILES)" SYNTH_LEFS="$(TECH_LEF) $(SC_LEF)" SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	SYNTH_CLOCK_GATING=$(6) SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
	SYNTH_SLVT_PRICE=$(SYNTH_SLVT_PRICE) SYNTH_WIRE_PRICE=$(SYNTH_WIRE_PRICE) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTH) --run-record $(5)/run.json tools/synth.tcl > $(5)/synth.log 2>&1 \
	  || { tail -30 $(5)/synth.log; exit 1; }
endef

# $(call place_and_route,SCRIPT,LOG,VARIABLES,SETTINGS)
# SETTINGS are shell files of variable assignments, exported to the tool.
define place_and_route
	mkdir -p $(dir $(2))
	set -a; for settings in $(4); do . ./$$settings; done; set +a; \
	$(3) $(PNR) -exit -no_splash -threads $(PNR_THREADS) $(1) > $(2) 2>&1 \
	  || { tail -30 $(2); exit 1; }
endef

# $(call equivalence,TOP,RTL,NETLIST,STAGES,FOLDER,HELD,REMOVED,CLOCKS)
define equivalence
	python3 tools/equiv.py --top $(1) --rtl "$(2)" --netlist $(3) --stages $(4) --folder $(5) \
	  --libs "$(LIB_FILES)" --hold "$(6)" --remove "$(7)" --clocks "$(8)" \
	  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL)
endef

# Tool settings sourced by the top's routing stage
TOP_ROUTE_HOOK = tools/hooks/top_route.tcl

# Tool command that holds the top's clock trunk to its layers
TOP_TRUNK_HOOK = tools/hooks/clock_trunk.tcl
# Coupling settings of the crosstalk estimate and of the repairs that time
# with switching neighbours
CROSSTALK_HOOK = tools/hooks/crosstalk.tcl

# Repair on extracted routes, sourced by both levels' routing stages
ROUTED_REPAIR_HOOK = tools/hooks/routed_repair.tcl

# Tool settings sourced by the views script before the model is written
VIEWS_HOOK = tools/hooks/views.tcl
