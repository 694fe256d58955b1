# The top-level bench in the project's own simulator, run by run, in four
# states (sign-off runs the same bench in Verilator)

BENCH_BUILD = $(BUILD)/bench
BENCH_FILES = $(wildcard rtl/common/*.sv) $(wildcard rtl/tile/*.sv) $(wildcard rtl/top/*.sv) \
  tb/models/fakeram_256x64.sv tb/cells/ICGx2_ASAP7_75t_L.sv tb/garfish_bpi_tb.sv
BENCH_RUNS = $(shell python3 -c "import json; print(' '.join(a.split('=')[1].split()[0] for a in json.load(open('designs/garfish_bpi.json'))['bench']['plusargs']))")

.PHONY: bench-sim

bench-sim:
	rm -rf $(BENCH_BUILD)
	mkdir -p $(BENCH_BUILD)
	printf '%s\n' $(BENCH_FILES) > $(BENCH_BUILD)/files.f
	for run in $(BENCH_RUNS); do \
	  $(call simulate_bench,garfish_bpi_tb,$(BENCH_BUILD)/files.f,+test=$$run +period_ns=1.111,$(BENCH_BUILD)/$$run.log); \
	  tail -1 $(BENCH_BUILD)/$$run.log | grep -q '^BENCH PASS' || { echo "$$run failed"; exit 1; }; \
	  echo "$$run passed"; \
	done
