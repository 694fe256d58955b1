# Simulator options of the project's own checks

CHECK_SIM_THREADS ?= 2

# Four states from an all-X start: the simulator's default, so no option
# asks for it, and no random start state is set.
# $(call simulate_four_state,TOP,FILE_LIST,PLUSARGS,LOG)
define simulate_four_state
	$(SIM) --timescale 1ns/1ps --threads $(CHECK_SIM_THREADS) --top $(1) -f $(2) $(3) > $(4) 2>&1 \
	  || { tail -20 $(4); exit 1; }
endef

# The top-level bench, one run; the run's own verdict is read from its log.
# $(call simulate_bench,TOP,FILE_LIST,PLUSARGS,LOG)
define simulate_bench
	$(SIM) --timescale 1ns/1ps --threads $(CHECK_SIM_THREADS) --top $(1) -f $(2) $(3) > $(4) 2>&1
endef
