# Top clock tree and repair

source flow/common/checks.tcl

# slow and fast corners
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

# Scan enable and test mode stay free, as in placement, and arrive with
# the registers' mean clock once the tree is built. Against the bare clock
# edge they would take a hold buffer for every scan flop. Their paths into
# the pclk flops would count the core tree's latency against the crossing
# bound, so they are left out, since sign-off holds both pins constant.
proc read_top_constraints {} {
  read_constraints $::env(SDC_FILE)
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports {scan_en test_mode}]
  set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks pclk]
}
read_top_constraints
source $env(PLATFORM_DIR)/setRC.tcl
set_dont_use $env(DONT_USE_CELLS)
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) \
  -clock $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $env(CLOCK_WIRE_LAYER)

set block [ord::get_db_block]
set reports $env(RESULTS_DIR)/reports
file mkdir $reports

# Bare brackets in instance names
# The scan chains' output buffers are named after their ports, brackets
# and all, unescaped. Sign-off's extraction maps such names to bus bits,
# so the buffers' nets came out without parasitics. They are renamed.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {(^|[^\\])\[} $name]} {
    $inst rename [string map {[ _ ] {}} $name]
  }
}

# Strips south of the tiles
# Between a tile and the south edge lie six rows under the tile's own
# M1 to M5, so wires from cells there can leave only sideways or on M6.
# The router left nearly all its violations in these strips, so their
# cells go to the channels before the tree is built. The blockages leave
# out the taps, which stay for the cells in the channels' part of the same
# rows.
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $env(TAP_CELL)} {
    lappend taps [$inst getBBox]
  }
}
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "bpi_tile"} {
    continue
  }
  set strip [$tile getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [$strip yMin]} {
      continue
    }
    set edges {}
    foreach tap $taps {
      if {[$tap yMin] == [$box yMin] && [$tap xMax] > [$strip xMin] && [$tap xMin] < [$strip xMax]} {
        lappend edges [list [$tap xMin] [$tap xMax]]
      }
    }
    set left [$strip xMin]
    foreach edge [lsort -integer -index 0 $edges] {
      lassign $edge tap_left tap_right
      if {$tap_left > $left} {
        odb::dbBlockage_create $block $left [$box yMin] $tap_left [$box yMax]
      }
      set left $tap_right
    }
    if {$left < [$strip xMax]} {
      odb::dbBlockage_create $block $left [$box yMin] [$strip xMax] [$box yMax]
    }
  }
}
detailed_placement
check_placement

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on the tiles' macro tree, clocked
# well before the flops that drive their inputs, so they are taken off
# the clock net here and hung on the register tree afterwards.
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $env(RAM_MASTER)} {
    [$inst findITerm clk] disconnect
    lappend rams $inst
  }
}

# tree
# The tiles stay on core_clk. The tree builder reads each tile's insertion
# delay from its timing model and taps the tile's pin that much earlier
# than the top's registers.
clock_tree_synthesis -buf_list $env(CLOCK_BUFFERS) -root_buf $env(CLOCK_ROOT_BUFFER) \
  -max_skew $env(TOP_CLOCK_SKEW)

# Clock port that a register's clock net leads back to, through the tree's
# buffers and inverters, or "" where a clock gate or another cell lies on
# the way.
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# SRAM clock pins onto the register tree
# Each SRAM gets a buffer of its own beside its clock pin, a copy of the
# leaf buffer of the nearest ungated core_clk register, fed from that leaf
# buffer's input. Hung on the leaf net itself, an SRAM's pin and wire
# slowed the leaf's edge to 118 ps at the typical corner, over the 60 ps
# that sign-off allows at register clock pins.
set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set net [$clock getNet]
  if {[dict exists $leaves [$net getName]]} {
    continue
  }
  if {[clock_port $net] eq "core_clk"} {
    dict set leaves [$net getName] [list $net {*}[$inst getLocation]]
  }
}
foreach ram $rams {
  set pin [$ram findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach {name leaf} $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set name [string map {. _} [$ram getName]]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_$name]
  set clock_net [odb::dbNet_create $block clknet_$name]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $clock_net
  $pin connect $clock_net
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth]}] $y
  $buffer setPlacementStatus PLACED
  puts [format "%s clock beside it, fed as %s, %.1f um away" [$ram getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
detailed_placement
global_connect
report_cts -out_file $reports/4_cts.txt

# Port budgets count from the registers' mean clock arrival, which exists
# only once the tree is built.
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tile offsets
# A tile's pin should lead the top's registers by the tile's own insertion
# delay, which its model gives as the clock tree path.
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no core_clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}
set offsets [open $reports/4_tile_offsets.txt w]
puts $offsets "corner tile pin_ps registers_ps lead_ps"
foreach corner {ss ff} {
  set registers [mean_clock_arrival core_clk $corner]
  foreach pin [get_pins */core_clk] {
    set arrival [clock_arrival $pin $corner]
    puts $offsets [format "%s %s %.1f %.1f %.1f" $corner [get_full_name $pin] $arrival $registers [expr {$registers - $arrival}]]
  }
}
close $offsets

# repair
foreach corner {ss ff} {
  puts [format "tree %s: setup %.2f hold %.2f" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
repair_design
repair_timing -setup -setup_margin $env(SETUP_MARGIN)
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
report_clock_latency > $reports/4_clock.txt
set summary [open $reports/4_summary.txt w]
foreach corner {ss ff} {
  puts $summary [format "%s setup %.2f tns %.2f hold %.2f insertion %.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [mean_clock_arrival core_clk $corner]]
  report_clock_skew -corner $corner >> $reports/4_clock.txt
}
close $summary
report_design_area >> $reports/4_summary.txt

write_db $env(RESULTS_DIR)/4_cts.odb
write_def $env(RESULTS_DIR)/4_cts.def
