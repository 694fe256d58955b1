# Pin map and clock arrivals of the routed levels, read as make signoff left them

INTEGRATION = $(BUILD)/integration
ARRIVAL_CORNERS = ss ff

.PHONY: pin-map clock-arrivals

# The LEF is the reference, and each level's final DEF must agree with it.
pin-map:
	mkdir -p $(INTEGRATION)
	python3 scripts/pin_map.py --lef $(TOP_VIEWS)/garfish_bpi.lef --def $(TOP_BUILD)/6_final.def \
	  --output $(INTEGRATION)/garfish_bpi_pins.txt
	python3 scripts/pin_map.py --lef $(TILE_LEF) --def $(TILE_BUILD)/6_final.def \
	  --output $(INTEGRATION)/bpi_tile_pins.txt
	cat $(INTEGRATION)/garfish_bpi_pins.txt $(INTEGRATION)/bpi_tile_pins.txt

# The port budgets count from the mean arrival that sign-off measures, so
# those figures come from the sign-off reports.
clock-arrivals: $(addprefix $(INTEGRATION)/clock_arrivals_,$(addsuffix .txt,$(ARRIVAL_CORNERS)))
	python3 scripts/signoff_clocks.py --top $(TOP_SIGNOFF_OUT)/report.json --tile $(BUILD)/signoff/$(TILE)/report.json
	cat $^

$(INTEGRATION)/clock_arrivals_%.txt: FORCE
	for file in $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef $(TILE_BUILD)/6_final.v $(TILE_BUILD)/6_final.spef; do \
	  test -f $$file || { echo "$$file is not built"; exit 1; }; \
	done
	$(call place_and_route,scripts/clock_arrivals.tcl,$(INTEGRATION)/logs/clock_arrivals_$*.log,\
	  ARRIVAL_CORNER=$* ARRIVAL_SDC=$(TOP_SDC) ARRIVAL_LIBS="$(call CORNER_LIBS,$(call UPPER,$*))" \
	  TOP_NETLIST=$(TOP_BUILD)/6_final.v TOP_SPEF=$(TOP_BUILD)/6_final.spef \
	  TILE_NETLIST=$(TILE_BUILD)/6_final.v TILE_SPEF=$(TILE_BUILD)/6_final.spef ARRIVAL_REPORT=$@)
