# Clock-gating check: the top-level bench with a probe on every clock gate,
# built in Verilator apart from the sign-off bench

GATING_BUILD = $(BUILD)/gating
GATING_THREADS ?= 4

.PHONY: gating-check gating-mutants

gating-check:
	python3 tests/gating/gating.py --build $(GATING_BUILD)/rtl --threads $(GATING_THREADS)

# Each patch must fail the check, which must pass first on the unchanged RTL.
gating-mutants: gating-check
	python3 tests/gating/gating.py --build $(GATING_BUILD)/mutants --threads $(GATING_THREADS) \
	  --mutants tests/gating/mutants
