# Repair on the extracted routes, timed with switching neighbours. The
# tool routes and extracts again after each round and undoes a round that
# loses.
source $::env(CROSSTALK_HOOK)

proc repair_on_routes {setup_margin hold_margin} {
  coupling_repair
  repair_routed_timing -rounds $::env(ROUTED_REPAIR_ROUNDS) -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -route_args [list -droute_end_iter $::env(ROUTE_ITERATIONS)]
  coupling_plain
}
