# Crosstalk estimate of both routed levels, one session for each mode and
# corner. Nothing is repaired and the databases are not written back. A
# session fails where the windowed reading misses setup at SS or hold at
# TT or FF.

CROSSTALK_RUNS = func_ss func_tt func_ff shift_ss shift_tt shift_ff
CROSSTALK_JOBS ?= 6
CROSSTALK_THREADS ?= 2
CROSSTALK_SDC_bpi_tile_func = $(TILE_SDC)
CROSSTALK_SDC_bpi_tile_shift = $(TILE_SHIFT_SDC)
CROSSTALK_SDC_garfish_bpi_func = $(TOP_SDC)
CROSSTALK_SDC_garfish_bpi_shift = $(TOP_SHIFT_SDC)
TILE_CROSSTALK = $(foreach run,$(CROSSTALK_RUNS),$(TILE_BUILD)/crosstalk/$(run).pass)
TOP_CROSSTALK = $(foreach run,$(CROSSTALK_RUNS),$(TOP_BUILD)/crosstalk/$(run).pass)

.PHONY: crosstalk crosstalk-tile crosstalk-top

# both levels, every session even where one fails
crosstalk:
	status=0; $(MAKE) --no-print-directory -k -j $(CROSSTALK_JOBS) PNR_THREADS=$(CROSSTALK_THREADS) \
	  $(TILE_CROSSTALK) $(TOP_CROSSTALK) || status=1; \
	grep -h '^bound' $(TILE_CROSSTALK:.pass=.summary.txt) $(TOP_CROSSTALK:.pass=.summary.txt); \
	exit $$status

crosstalk-tile: $(TILE_CROSSTALK)
	grep -h '^bound\|full reading\|^clock' $(^:.pass=.summary.txt)

crosstalk-top: $(TOP_CROSSTALK)
	grep -h '^bound\|full reading\|^clock' $(^:.pass=.summary.txt)

# $(call crosstalk,LEVEL,MACRO_LIBS), for the mode and corner in $*
# The timing libraries are the copies whose clock gates pass a clock with
# the enable held, as in shift mode.
define crosstalk
	rm -f $@
	$(MAKE) --no-print-directory $(call TIMING_LIBS,$(call UPPER,$(word 2,$(subst _, ,$*))))
	$(call place_and_route,scripts/crosstalk.tcl,$(dir $@)$*.log,\
	  CROSSTALK_MODE=$(word 1,$(subst _, ,$*)) CROSSTALK_CORNER=$(word 2,$(subst _, ,$*)) \
	  CROSSTALK_LIBS="$(call TIMING_LIBS,$(call UPPER,$(word 2,$(subst _, ,$*))))" CROSSTALK_MACRO_LIBS="$(2)" \
	  CROSSTALK_DB=$(LEVEL_BUILD_$(1))/6_final.odb CROSSTALK_SPEF=$(LEVEL_BUILD_$(1))/6_final.spef \
	  CROSSTALK_SDC=$(CROSSTALK_SDC_$(1)_$(word 1,$(subst _, ,$*))) CROSSTALK_HOOK=$(CROSSTALK_HOOK) \
	  CROSSTALK_REPORTS=$(dir $@))
	touch $@
endef

$(TILE_BUILD)/crosstalk/%.pass: FORCE
	$(call crosstalk,$(TILE),)

$(TOP_BUILD)/crosstalk/%.pass: FORCE
	$(call crosstalk,$(TOP),$(RAM_LIB) $(TILE_VIEWS)/bpi_tile_$(word 2,$(subst _, ,$*)).lib)
