# make signoff: both levels from the sources to GDS, the TILE_BUSY ECO on
# the routed top, the sign-off command on the tile, the 1.1 top and the
# ECO's top, and the project's own checks on both tops, with a summary of
# what passed and what is open.

SIGNOFF_SUMMARY = $(BUILD)/signoff_summary.txt

# More flags of the sign-off command at both levels, --release for a release
SIGNOFF_FLAGS ?=

# The top is built on the routed tile's views, and the scan shift runs on
# the final netlists.
SIGNOFF_VARIABLES = TILE_VIEW_SOURCE=$(TILE_BUILD)/6_final.def TILE_VIEW_CLOCK_TREE=1 \
  TILE_VIEW_PARASITICS=extracted SCAN_TILE_NETLIST=$(TILE_BUILD)/6_final.v \
  SCAN_TOP_NETLIST=$(TOP_BUILD)/6_final.v

SIGNOFF_STEPS = gds-tile signoff-tile tile-views gds-top top-views signoff-top flat-timing crosstalk \
  scan-tile scan-top xreset check-floorplan proofs gating-check test-top-unit test-unit-mutants handoff-checks \
  eco signoff-eco eco-flat-timing eco-crosstalk eco-scan-top eco-xreset eco-check-floorplan eco-gating-check \
  eco-handoff-checks eco-doc-check

.PHONY: signoff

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
	grep -h '^SIGNOFF' $(BUILD)/signoff_signoff-tile.log $(BUILD)/signoff_signoff-top.log \
	  $(BUILD)/signoff_signoff-eco.log >> $(SIGNOFF_SUMMARY) || true; \
	cat $(SIGNOFF_SUMMARY); \
	exit $$status
