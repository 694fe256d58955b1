# Tile routing

source flow/common/checks.tcl

# slow and fast corners, timed behind the tree, with input hold as in the
# clock tree step
define_corners ss ff
foreach lib $env(LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $env(FAST_LIB_FILES) {
  read_liberty -corner ff $lib
}
read_db $env(DB)
set ::clock_tree_built 1
read_constraints $env(SDC_FILE)
set_propagated_clock [all_clocks]
set_input_delay {*}[at_mean_arrival core_clk] -min $env(INPUT_HOLD_DELAY) [all_inputs -no_clocks]
source $env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $env(CLOCK_WIRE_LAYER)
set_dont_use $env(DONT_USE_CELLS)
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) \
  -clock $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)

# global route
set reports $env(RESULTS_DIR)/reports
set_global_routing_layer_adjustment $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) $env(ROUTE_ADJUSTMENT)
global_route -congestion_report_file $reports/5_congestion.rpt -verbose
estimate_parasitics -global_routing
foreach corner {ss ff} {
  puts [format "global route %s: setup %.2f hold %.2f" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin [expr {$env(SETUP_MARGIN) + $env(COUPLING_SETUP_ALLOWANCE)}]
repair_timing -hold -hold_margin $env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental
check_placement
global_connect
check_supply_pins

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/5_global_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/5_global_hold_paths.txt
set summary [open $reports/5_global_summary.txt w]
foreach corner {ss ff} {
  puts $summary [format "%s setup %.2f tns %.2f hold %.2f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $summary
report_design_area >> $reports/5_global_summary.txt

# ASAP7's technology LEF has no antenna rules, so the report stays empty.
check_antennas -report_file $reports/5_antennas.txt

# detailed route
detailed_route -output_drc $reports/5_route_drc.rpt \
  -bottom_routing_layer $env(MIN_ROUTING_LAYER) -top_routing_layer $env(MAX_ROUTING_LAYER) \
  -droute_end_iter $env(ROUTE_ITERATIONS) -verbose 1
check_antennas -report_file $reports/5_antennas.txt

# Repair on the extracted routes
# Global routes give no useful reading of switching neighbours, so setup
# and hold are repaired once more on the extracted wires, timed with them.
# The place-and-route tool's own command for that comes from the tool
# folder.
if {![info exists env(ROUTED_REPAIR_HOOK)] || ![file readable $env(ROUTED_REPAIR_HOOK)]} {
  error "no repair on extracted routes (ROUTED_REPAIR_HOOK)"
}
source $env(ROUTED_REPAIR_HOOK)
repair_on_routes $env(SETUP_MARGIN) $env(CROSSTALK_HOLD_MARGIN)
foreach corner {ss ff} {
  puts [format "routed %s: setup %.2f hold %.2f" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

write_db $env(RESULTS_DIR)/5_route.odb
write_def $env(RESULTS_DIR)/5_route.def
