# make signoff: both levels from the sources to GDS, the sign-off command on
# each, and the project's own checks, with a summary of what passed and
# what is open. make handoff gathers the views for chip integration.

SIGNOFF_SUMMARY = $(BUILD)/signoff_summary.txt

# The top is built on the routed tile's views, and the scan shift runs on
# the final netlists.
SIGNOFF_VARIABLES = TILE_VIEW_SOURCE=$(TILE_BUILD)/6_final.def TILE_VIEW_CLOCK_TREE=1 \
  TILE_VIEW_PARASITICS=extracted SCAN_TILE_NETLIST=$(TILE_BUILD)/6_final.v \
  SCAN_TOP_NETLIST=$(TOP_BUILD)/6_final.v

SIGNOFF_STEPS = gds-tile signoff-tile tile-views gds-top top-views signoff-top flat-timing \
  scan-tile scan-top xreset check-floorplan

.PHONY: signoff handoff

# Every step runs even if one before it failed; the summary lists each.
signoff:
	mkdir -p $(BUILD)
	rm -f $(SIGNOFF_SUMMARY)
	status=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step $(SIGNOFF_VARIABLES) > $(BUILD)/signoff_$$step.log 2>&1; then \
	    echo "pass  $$step" >> $(SIGNOFF_SUMMARY); \
	  else \
	    echo "FAIL  $$step (see $(BUILD)/signoff_$$step.log)" >> $(SIGNOFF_SUMMARY); \
	    status=1; \
	  fi; \
	done; \
	grep -h '^SIGNOFF' $(BUILD)/signoff_signoff-tile.log $(BUILD)/signoff_signoff-top.log >> $(SIGNOFF_SUMMARY) || true; \
	cat $(SIGNOFF_SUMMARY); \
	exit $$status

# Views for chip integration: GDS, LEF, Liberty by corner, netlist, SPEF
# and SDC of each level, from the builds that make signoff leaves.
HANDOFF = $(BUILD)/handoff

# Each file is copied under a name of its own level: SOURCE:NAME
HANDOFF_FILES = $(TILE_BUILD)/6_final.gds:bpi_tile.gds $(TILE_BUILD)/6_final.v:bpi_tile.v \
  $(TILE_BUILD)/6_final.spef:bpi_tile.spef $(TILE_LEF):bpi_tile.lef \
  $(foreach corner,ss tt ff,$(TILE_VIEWS)/bpi_tile_$(corner).lib:bpi_tile_$(corner).lib) \
  $(TILE_SDC):bpi_tile.sdc constraints/bpi_tile_shift.sdc:bpi_tile_shift.sdc \
  $(TOP_BUILD)/6_final.gds:garfish_bpi.gds $(TOP_BUILD)/6_final.v:garfish_bpi.v \
  $(TOP_BUILD)/6_final.spef:garfish_bpi.spef $(TOP_VIEWS)/garfish_bpi.lef:garfish_bpi.lef \
  $(foreach corner,ss tt ff,$(TOP_VIEWS)/garfish_bpi_$(corner).lib:garfish_bpi_$(corner).lib) \
  $(TOP_SDC):garfish_bpi.sdc constraints/garfish_bpi_shift.sdc:garfish_bpi_shift.sdc

handoff:
	$(MAKE) --no-print-directory gds-tile tile-views gds-top top-views $(SIGNOFF_VARIABLES)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	for pair in $(HANDOFF_FILES); do \
	  file=$${pair%%:*}; \
	  test -f $$file || { echo "handoff: $$file is not built"; exit 1; }; \
	  cp $$file $(HANDOFF)/$${pair##*:}; \
	done
	ls -l $(HANDOFF)
