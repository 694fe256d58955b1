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

set_mode shift
read_constraints $env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]

# Tap trim
# The clock step matches the trunk's taps on estimated wires, which put
# the long trunk wires to the channel taps about 80 ps slower than their
# extraction. A tap that got pads for it, such as the centre's, then
# clocks its registers late once routed. On the extracted wires, a tap
# whose registers trail those of the taps without pads by more than half a
# pad's delay loses that many pads, nearest the tap first.
set_mode func
set block [ord::get_db_block]
proc tap_cell_of {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match clktap_* [$driver getName]]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}
proc tap_pads {tap} {
  set pads {}
  set net [[$tap findITerm A] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clktrunk_pad* [$driver getName]]} {
      return $pads
    }
    lappend pads $driver
    set net [[$driver findITerm A] getNet]
  }
}
set tap_times [dict create]
dict for {pin time} [dict get [::clock_arrival::sinks core_clk] ss] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set tap [tap_cell_of [[$inst findITerm [get_property $pin lib_pin_name]] getNet]]
  if {$tap ne ""} {
    dict lappend tap_times [$tap getName] $time
  }
}
set free {}
dict for {name times} $tap_times {
  if {![llength [tap_pads [$block findInst $name]]]} {
    lappend free {*}$times
  }
}
set target [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
set trimmed {}
set trim_report [open $reports/5_eco_taps.txt w]
puts $trim_report "tap registers_ps target_ps pads removed"
foreach name [lsort -dictionary [dict keys $tap_times]] {
  set tap [$block findInst $name]
  set times [dict get $tap_times $name]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set pads [tap_pads $tap]
  set count 0
  if {[llength $pads]} {
    set step [expr {[clock_arrival [get_pins [[lindex $pads 0] getName]/Y] ss] \
      - [clock_arrival [get_pins [[lindex $pads 0] getName]/A] ss]}]
    set count [expr {min([llength $pads], max(0, round(($mean - $target) / $step)))}]
  }
  puts $trim_report [format "%s %.1f %.1f %d %d" $name $mean $target [llength $pads] $count]
  foreach pad [lrange $pads 0 [expr {$count - 1}]] {
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm Y] getNet]
    $input setDoNotTouch 0
    $output setDoNotTouch 0
    $tap setDoNotTouch 0
    $pad setDoNotTouch 0
    [$tap findITerm A] disconnect
    [$pad findITerm A] disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
    [$tap findITerm A] connect $input
    $input setDoNotTouch 1
    $tap setDoNotTouch 1
    lappend trimmed [$input getName]
  }
}
close $trim_report
puts "tap trim: [llength $trimmed] pads removed"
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

# check
set failed [eco_check $reports routed]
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

    # slew, capacitance and fanout
    foreach mode [eco_modes $failed limits] {
      set_mode $mode
      repair_design
    }

    # setup, by sizing and then with buffers where sizing leaves a miss
    foreach mode [eco_modes $failed setup] {
      set_mode $mode
      repair_timing -setup -sequence {size vt_swap} -setup_margin $env(SETUP_MARGIN)
      if {[eco_worst_setup $mode] < $env(ECO_SETUP_GUARD)} {
        repair_timing -setup -sequence {size vt_swap buffer} -setup_margin $env(SETUP_MARGIN)
      }
    }

    # Hold repair can only add delay cells, so it has no sizing pass.
    foreach mode [eco_modes $failed hold] {
      set_mode $mode
      repair_timing -hold -hold_margin $env(HOLD_MARGIN) -skip_cell_moves
    }

    # legalize and route the touched nets
    eco_legalize $before
    check_placement
    global_connect
    check_supply_pins

    set changes [eco_changes $before]
    puts [format "eco round %d: %d cells resized, %d buffers added, %d cells moved, %d nets routed again" $round \
      [llength [dict get $changes resized]] [llength [dict get $changes added]] \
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
    set failed [eco_check $reports round$round]
  }
  write_db $results.odb
  write_def $results.def
}
