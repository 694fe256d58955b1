# Tile placement

source flow/bpi_tile/setup.tcl
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) \
  -clock $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)

# A first placement puts the pins next to their cells and orders the chains.
global_placement -density $env(PLACE_DENSITY) -skip_io
set_io_pin_constraint -region left:* -pin_names [get_ports -filter "name != core_clk" *]
place_pins -hor_layers $env(PIN_LAYER) -ver_layers $env(SUPPLY_PIN_LAYER) -min_distance 3 -min_distance_in_tracks
source flow/bpi_tile/scan_stitch.tcl

buffer_ports -inputs -outputs -buffer_cell $env(PORT_BUFFER)

global_placement -timing_driven -routability_driven -density $env(PLACE_DENSITY)
estimate_parasitics -placement
repair_design
detailed_placement

# The netlist's own slack, for the units' authors
estimate_parasitics -placement
set reports $env(RESULTS_DIR)/reports
file mkdir $reports
report_worst_slack -max > $reports/3_before_repair_timing.txt
report_tns >> $reports/3_before_repair_timing.txt
report_checks -path_delay max -group_path_count 20 >> $reports/3_before_repair_timing.txt

# Setup repair only where placement left a miss, since repair also trades
# the slack of met paths for area, which the tree and routing will need.
if {[worst_slack -max] < 0} {
  repair_timing -setup
  detailed_placement
}
check_placement
global_connect
check_supply_pins

# reports
estimate_parasitics -placement
check_constrained $reports/3_unconstrained.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/3_setup_paths.txt
report_checks -path_delay min -group_path_count 5 > $reports/3_hold_paths.txt
report_worst_slack -max > $reports/3_summary.txt
report_tns >> $reports/3_summary.txt
report_worst_slack -min >> $reports/3_summary.txt
report_design_area >> $reports/3_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_limits.txt
check_threshold_share $env(SLVT_SUFFIX) $env(SLVT_MAX_PERCENT) $reports/3_summary.txt

write_db $env(RESULTS_DIR)/3_place.odb
write_def $env(RESULTS_DIR)/3_place.def
write_verilog $env(RESULTS_DIR)/3_place.v
