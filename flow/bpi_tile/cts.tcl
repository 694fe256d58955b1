# Tile clock tree and repair

source flow/common/checks.tcl

# slow and fast corners
define_corners ss ff
foreach lib $env(LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $env(FAST_LIB_FILES) {
  read_liberty -corner ff $lib
}
read_db $env(DB)
read_constraints $env(SDC_FILE)
source $env(PLATFORM_DIR)/setRC.tcl
set_dont_use $env(DONT_USE_CELLS)
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) \
  -clock $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)

# The platform prices clock wire at 51 ohm/um, but the trunks route on M5,
# which has 19.
set_wire_rc -clock -layer $env(CLOCK_WIRE_LAYER)

# tree
clock_tree_synthesis -buf_list $env(CLOCK_BUFFERS) -root_buf $env(CLOCK_ROOT_BUFFER) \
  -sink_clustering_enable -balance_levels
set reports $env(RESULTS_DIR)/reports
file mkdir $reports
report_cts -out_file $reports/4_cts.txt

# Clock routing rules
# The tree builder rules only the upper half of the tree. Every clock net
# keeps its neighbours at twice the spacing. The leaf nets, which reach
# every register on M2 and M3, where the register file and the FMA pipes
# leave no room for it, keep the wider spacing on M4 and M5.
create_ndr -name clock_spacing -spacing $env(CLOCK_NDR_SPACING)
create_ndr -name clock_leaf -spacing $env(CLOCK_LEAF_NDR_SPACING)
assign_ndr -ndr clock_spacing -all_clocks
set block [ord::get_db_block]
set leaf_rule [$block findNonDefaultRule clock_leaf]
set leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      $net setNonDefaultRule $leaf_rule
      incr leaves
      break
    }
  }
}
puts "clock routing rules: $leaves leaf nets on clock_leaf"

# The port budgets count from the registers' mean clock arrival, which
# exists only now, so the constraints are read again. Sign-off times each
# corner alone, from that corner's own mean arrival, while both corners
# together give a reference that lies up to 25 ps later at SS. Input hold
# is therefore repaired against an earlier arrival than the constraints'.
set ::clock_tree_built 1
read_constraints $env(SDC_FILE)
set_propagated_clock [all_clocks]
set_input_delay {*}[at_mean_arrival core_clk] -min $env(INPUT_HOLD_DELAY) [all_inputs -no_clocks]

# repair
estimate_parasitics -placement
foreach corner {ss ff} {
  puts [format "tree %s: setup %.2f hold %.2f" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
repair_design
repair_timing -setup -setup_margin [expr {$env(SETUP_MARGIN) + $env(COUPLING_SETUP_ALLOWANCE)}]
repair_timing -hold -hold_margin $env(HOLD_MARGIN)
detailed_placement
check_placement
global_connect
check_supply_pins

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/4_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/4_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_limits.txt
set summary [open $reports/4_summary.txt w]
foreach corner {ss ff} {
  puts $summary [format "%s setup %.2f tns %.2f hold %.2f insertion %.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [mean_clock_arrival core_clk $corner]]
  report_clock_latency -corner $corner > $reports/4_clock_$corner.txt
  report_clock_skew -corner $corner >> $reports/4_clock_$corner.txt
}
close $summary
report_design_area >> $reports/4_summary.txt

write_db $env(RESULTS_DIR)/4_cts.odb
write_def $env(RESULTS_DIR)/4_cts.def
