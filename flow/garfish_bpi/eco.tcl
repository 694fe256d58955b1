# Top ECO on the routed database

source flow/common/checks.tcl
source flow/common/eco.tcl
source flow/garfish_bpi/tile_leads.tcl

# Slow, typical and fast corners in both modes, the SRAM and the tile by
# their views. Sign-off judges hold at the typical corner too.
define_corners ss tt ff
foreach lib $env(LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $env(TYPICAL_LIB_FILES) {
  read_liberty -corner tt $lib
}
foreach lib $env(FAST_LIB_FILES) {
  read_liberty -corner ff $lib
}
foreach corner {ss tt ff} {
  read_liberty -corner $corner $env(RAM_LIB)
}
read_liberty -corner ss $env(TILE_LIB)
read_liberty -corner tt $env(TILE_TYPICAL_LIB)
read_liberty -corner ff $env(TILE_FAST_LIB)
read_db $env(DB)
set ::clock_tree_built 1

# The first set_mode renames the default mode, which holds the three
# corners' scenes, to func. Shift needs scenes of its own on the same
# libraries.
set_mode func
set_mode shift
define_scene shift_ss -mode shift -liberty [concat $env(LIB_FILES) $env(RAM_LIB) $env(TILE_LIB)]
define_scene shift_tt -mode shift -liberty [concat $env(TYPICAL_LIB_FILES) $env(RAM_LIB) $env(TILE_TYPICAL_LIB)]
define_scene shift_ff -mode shift -liberty [concat $env(FAST_LIB_FILES) $env(RAM_LIB) $env(TILE_FAST_LIB)]
source $env(PLATFORM_DIR)/setRC.tcl
set_dont_use $env(DONT_USE_CELLS)
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) \
  -clock $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)

# Wires are extracted before the constraints are read, as in sign-off,
# because the port budgets count from the registers' arrival on them.
set reports $env(RESULTS_DIR)/reports
eco_read_parasitics $env(RESULTS_DIR)/5_eco.spef

# Functional mode leaves scan enable and test mode free, as the routing
# step does, which times every path that holding them at 0 would time and
# the scan paths besides. Shift mode holds them at 1, as sign-off does.
set_mode func
read_constraints $env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks pclk]

# Output hold of the core ports against an earlier edge
# Sign-off and the crosstalk estimate time one corner a session, and count
# the port budgets from that corner's own mean arrival. This session's
# three corners pick another reference register, which read the hold of
# res_t at FF 10.5 ps better than a session of FF alone. The core outputs
# are therefore held OUTPUT_HOLD_DELAY against the reference here.
set core_outputs [get_ports {job_ready res_valid res_tag[*] res_hit res_t[*] res_u[*] res_v[*] fill_ready
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_output_delay {*}[at_mean_arrival core_clk] -min $env(OUTPUT_HOLD_DELAY) $core_outputs

set_mode shift
read_constraints $env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]

# Held at 0 for the windowed reading of functional mode
set eco_held_in_func {scan_en test_mode}

# Tap trim, once more on the ECO's own extraction
source flow/garfish_bpi/tap_trim.tcl
set_mode func
set trimmed [trim_taps $reports/5_eco_taps.txt]
if {[llength $trimmed]} {
  set_global_routing_layer_adjustment $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) $env(ROUTE_ADJUSTMENT)
  global_route -start_incremental
  eco_clear_wires $trimmed
  global_route -end_incremental
  detailed_route -output_drc $reports/5_eco_drc.rpt \
    -bottom_routing_layer $env(MIN_ROUTING_LAYER) -top_routing_layer $env(MAX_ROUTING_LAYER) \
    -droute_end_iter $env(ROUTE_ITERATIONS) -verbose 1
  set violations [eco_router_violations $reports/5_eco_drc.rpt]
  if {$violations} {
    error "eco: the router left $violations violations after the tap trim, see $reports/5_eco_drc.rpt"
  }
  eco_read_parasitics $env(RESULTS_DIR)/5_eco.spef
}

# check, plain and with switching neighbours
set failed [concat [eco_check $reports routed] [eco_check_coupled $reports routed]]
set routed [file rootname $env(DB)]
set results $env(RESULTS_DIR)/5_eco

# keep or repair
if {![llength $failed] && [llength $trimmed]} {
  puts "eco: no violation after the tap trim"
  write_db $results.odb
  write_def $results.def
} elseif {![llength $failed]} {
  puts "eco: no violation, the routed database is kept: 0 cells resized, 0 buffers added, 0 nets routed again"
  # A copy keeps the routed file's time, which make would take as out of
  # date, so it gets the present time.
  foreach suffix {odb def} {
    file copy -force $routed.$suffix $results.$suffix
    file mtime $results.$suffix [clock seconds]
  }
} else {
  set_global_routing_layer_adjustment $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) $env(ROUTE_ADJUSTMENT)
  for {set round 1} {[llength $failed]} {incr round} {
    if {$round > $env(ECO_ROUNDS)} {
      error "eco: still failing after $env(ECO_ROUNDS) rounds: [join $failed {, }]"
    }
    puts "eco round $round: failed [join $failed {, }]"
    set before [eco_snapshot]
    global_route -start_incremental

    eco_repair $failed

    # legalize and route the touched nets
    eco_legalize $before
    check_placement
    global_connect
    check_supply_pins

    set changes [eco_changes $before]
    puts [format "eco round %d: %d cells swapped to a threshold twin, %d resized, %d buffers added, %d cells moved, %d nets routed again" $round \
      [llength [dict get $changes swapped]] [llength [dict get $changes resized]] [llength [dict get $changes added]] \
      [llength [dict get $changes moved]] [llength [dict get $changes nets]]]
    eco_clear_wires [dict get $changes nets]
    global_route -end_incremental

    detailed_route -output_drc $reports/5_eco_drc.rpt \
      -bottom_routing_layer $env(MIN_ROUTING_LAYER) -top_routing_layer $env(MAX_ROUTING_LAYER) \
      -droute_end_iter $env(ROUTE_ITERATIONS) -verbose 1
    check_antennas -report_file $reports/5_eco_antennas.txt
    set violations [eco_router_violations $reports/5_eco_drc.rpt]
    if {$violations} {
      error "eco: the router left $violations violations, see $reports/5_eco_drc.rpt"
    }

    # check again on the new wires
    eco_read_parasitics $env(RESULTS_DIR)/5_eco.spef
    set failed [concat [eco_check $reports round$round] [eco_check_coupled $reports round$round]]
  }
  write_db $results.odb
  write_def $results.def
}
