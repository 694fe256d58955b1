# Top fill, final checks, netlist and parasitics

source flow/common/checks.tcl

# slow and fast corners, timed behind the tree
define_corners ss ff
foreach lib $env(LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $env(FAST_LIB_FILES) {
  read_liberty -corner ff $lib
}
foreach corner {ss ff} {
  read_liberty -corner $corner $env(RAM_LIB)
}
read_liberty -corner ss $env(TILE_LIB)
read_liberty -corner ff $env(TILE_FAST_LIB)
read_db $env(DB)
set ::clock_tree_built 1
read_constraints $env(SDC_FILE)
set_propagated_clock [all_clocks]
source $env(PLATFORM_DIR)/setRC.tcl

# fill
# The blockages south of the tiles go first. Fill then runs through the
# rows under the tiles again, so every piece of n-well between the
# channels reaches the taps there.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $env(FILL_CELLS)
global_connect
check_supply_pins
check_placement

# The router checks the final wires and cells again, fill included.
set reports $env(RESULTS_DIR)/reports
detailed_route -check_only -output_drc $reports/6_drc.rpt
check_antennas -report_file $reports/6_antennas.txt

# The views are written before extraction.
write_db $env(RESULTS_DIR)/6_final.odb
write_def $env(RESULTS_DIR)/6_final.def
write_verilog $env(RESULTS_DIR)/6_final.v

# extraction
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $env(RESULTS_DIR)/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $env(RESULTS_DIR)/6_final.spef
}

# reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/6_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/6_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_limits.txt
report_clock_latency > $reports/6_clock.txt
set summary [open $reports/6_summary.txt w]
foreach corner {ss ff} {
  puts $summary [format "%s setup %.2f tns %.2f hold %.2f insertion %.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [mean_clock_arrival core_clk $corner]]
  report_clock_skew -corner $corner >> $reports/6_clock.txt
}
close $summary
report_design_area >> $reports/6_summary.txt

source flow/garfish_bpi/tile_leads.tcl
write_tile_leads $reports/6_tile_leads.txt [dict create ss $env(TILE_LIB) ff $env(TILE_FAST_LIB)]
