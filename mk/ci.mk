# Continuous integration: the model, the bench on the RTL of 1.1 and on the
# patched RTL of 1.2, both levels through placement, the tile's
# equivalence, sign-off's early checks and the floorplan targets, and the
# own reset and scan checks

SIGNOFF ?= signoff
SIGNOFF_THREADS ?= 6

.PHONY: ci ci-bench ci-early early-tile early-top check-floorplan

ci: model ci-bench-eco eco-doc-registers ci-bench eco-bench-sim bench-sim gating-check test-top-unit test-unit-mutants equiv-tile ci-early \
  check-floorplan xreset scan-tile

# The patched design of the TILE_BUSY ECO first, then the frozen 1.1 design
ci-bench-eco: eco-sources
	$(SIGNOFF) run signoff/$(ECO_SIGNOFF).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS)

ci-bench:
	$(SIGNOFF) run signoff/garfish_bpi.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS)

ci-early: early-tile early-top

early-tile: place-tile
	$(SIGNOFF) run signoff/bpi_tile.toml --early $(TILE_BUILD)/3_place.def

early-top: place-top tile-views
	$(SIGNOFF) run signoff/garfish_bpi.toml --early $(TOP_BUILD)/3_place.def

check-floorplan: place-tile place-top
	python3 scripts/check_floorplan.py --build $(BUILD)
	python3 scripts/pin_freeze.py --check flow/garfish_bpi/pins.csv --def $(TOP_BUILD)/3_place.def
