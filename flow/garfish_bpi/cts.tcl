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

# Core clock trunk
# The core clock runs from the north-centre pin along a row of the north
# margin, east and west, to a tap in every gap between the tiles, in the
# centre region and in the APB strip. The taps of each half are paired
# outward into a binary tree whose nodes sit midway between their
# children, with repeaters at most TRUNK_PITCH apart and the same number of
# stages on every branch of a level, so every tap sees nearly the same edge.
# Each sink of core_clk, tile clock pins included, goes to the tap of its
# gap, and the tree builder works only below the taps.
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set clock_net [[$block findBTerm core_clk] getNet]
set trunk_master [$db findMaster $env(TRUNK_BUFFER)]
set pitch [expr {round($env(TRUNK_PITCH) * $micron)}]

# gaps between the tiles and the die's ends
set spans {}
set trunk_y 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bpi_tile"} {
    set box [$inst getBBox]
    lappend spans [list [$box xMin] [$box xMax]]
    set trunk_y [expr {max($trunk_y, [$box yMax])}]
  }
}
set trunk_y [expr {($trunk_y + [$die yMax]) / 2}]
set left [$die xMin]
set gaps {}
foreach span [lsort -integer -index 0 $spans] {
  lassign $span tile_left tile_right
  if {$tile_left > $left} {
    lappend gaps [list $left $tile_left]
  }
  set left $tile_right
}
if {$left < [$die xMax]} {
  lappend gaps [list $left [$die xMax]]
}

# sinks by gap
set sinks [dict create]
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} {
    error "core_clk has a driver inside the block: [[$iterm getInst] getName]"
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set best -1
  foreach gap $gaps index [lsearch -all $gaps *] {
    lassign $gap gap_left gap_right
    set distance [expr {$x < $gap_left ? $gap_left - $x : ($x > $gap_right ? $x - $gap_right : 0)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  dict lappend sinks $best [list $iterm $x $y]
}

# A tap sits at its sinks' centroid, kept inside the gap, and at the
# height of the tile pin where the gap holds one.
set port_x [lindex [[[$block findBTerm core_clk] getBBox] xCenter] 0]
set taps {}
dict for {index members} $sinks {
  lassign [lindex $gaps $index] gap_left gap_right
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 1]
    incr sum_y [lindex $member 2]
  }
  set x [expr {min(max($sum_x / [llength $members], $gap_left), $gap_right)}]
  set y [expr {$sum_y / [llength $members]}]
  foreach member $members {
    if {[[[[lindex $member 0] getInst] getMaster] isBlock]} {
      set y [lindex $member 2]
    }
  }
  lappend taps [list $index $x $y [expr {$port_x >= $gap_left && $port_x <= $gap_right}]]
}
set taps [lsort -integer -index 1 $taps]

# Nodes are {x y children}. Taps of a half are paired from the centre
# outward, and an odd one out gets a node of its own above it.
proc pair_up {nodes} {
  while {[llength $nodes] > 1} {
    set parents {}
    for {set index 0} {$index < [llength $nodes]} {incr index 2} {
      set first [lindex $nodes $index]
      if {$index + 1 < [llength $nodes]} {
        set second [lindex $nodes [expr {$index + 1}]]
        set x [expr {([lindex $first 0] + [lindex $second 0]) / 2}]
        lappend parents [list $x $::trunk_y [list $first $second]]
      } else {
        lappend parents [list [lindex $first 0] $::trunk_y [list $first]]
      }
    }
    set nodes $parents
  }
  return [lindex $nodes 0]
}
set west {}
set east {}
set centre ""
foreach tap $taps {
  lassign $tap index x y in_centre
  set leaf [list $x $y {} $index]
  if {$in_centre} {
    set centre $leaf
  } elseif {$x < $port_x} {
    set west [linsert $west 0 $leaf]
  } else {
    lappend east $leaf
  }
}
if {$centre eq "" || ![llength $west] || ![llength $east]} {
  error "the trunk needs taps in the centre region and in both halves"
}
set halves [list [pair_up $west] [pair_up $east]]

# Repeaters per level: the longest edge of the level sets the count for
# every edge of that level.
proc edge_length {parent child} {
  return [expr {abs([lindex $parent 0] - [lindex $child 0]) + abs([lindex $parent 1] - [lindex $child 1])}]
}
proc level_lengths {node depth} {
  set lengths {}
  foreach child [lindex $node 2] {
    lappend lengths [list $depth [edge_length $node $child]]
    lappend lengths {*}[level_lengths $child [expr {$depth + 1}]]
  }
  return $lengths
}
set root [list $port_x $trunk_y $halves]
set repeaters [dict create]
foreach entry [level_lengths $root 0] {
  lassign $entry depth length
  set count [expr {max(0, ($length + $pitch - 1) / $pitch - 1)}]
  if {![dict exists $repeaters $depth] || $count > [dict get $repeaters $depth]} {
    dict set repeaters $depth $count
  }
}

set trunk_cells {}
set trunk_nets {}
proc trunk_cell {name x y input} {
  set cell [odb::dbInst_create $::block $::trunk_master $name]
  set net [odb::dbNet_create $::block ${name}_clk]
  $net setSigType CLOCK
  [$cell findITerm A] connect $input
  [$cell findITerm Y] connect $net
  set width [$::trunk_master getWidth]
  $cell setLocation [expr {$x - $width / 2}] $y
  $cell setPlacementStatus PLACED
  lappend ::trunk_cells $cell
  lappend ::trunk_nets $net
  return $net
}

# An edge of n repeaters runs along the trunk row first, then down the gap.
proc trunk_edge {name parent child count input} {
  set length [edge_length $parent $child]
  set along [expr {abs([lindex $parent 0] - [lindex $child 0])}]
  set direction [expr {[lindex $child 0] >= [lindex $parent 0] ? 1 : -1}]
  for {set step 1} {$step <= $count} {incr step} {
    set way [expr {$length * $step / ($count + 1)}]
    if {$way <= $along} {
      set x [expr {[lindex $parent 0] + $direction * $way}]
      set y [lindex $parent 1]
    } else {
      set x [lindex $child 0]
      set y [expr {[lindex $parent 1] + ([lindex $child 1] < [lindex $parent 1] ? -1 : 1) * ($way - $along)}]
    }
    set input [trunk_cell ${name}_repeater$step $x $y $input]
  }
  return $input
}

set tap_nets [dict create]
proc build_node {name node depth input} {
  if {[llength [lindex $node 2]] == 0} {
    set net [trunk_cell clktap_[lindex $node 3] [lindex $node 0] [lindex $node 1] $input]
    dict set ::tap_nets [lindex $node 3] $net
    return
  }
  set output [trunk_cell $name [lindex $node 0] [lindex $node 1] $input]
  foreach child [lindex $node 2] side {0 1} {
    if {$child eq ""} {
      continue
    }
    set count [dict get $::repeaters $depth]
    set child_input [trunk_edge ${name}_$side $node $child $count $output]
    build_node ${name}_$side $child [expr {$depth + 1}] $child_input
  }
}
set root_net [trunk_cell clktrunk [lindex $root 0] $trunk_y $clock_net]
foreach half $halves side {west east} {
  set count [dict get $repeaters 0]
  build_node clktrunk_$side $half 1 [trunk_edge clktrunk_$side $root $half $count $root_net]
}

# The centre tap has no long wires, so it gets two stages fewer than a
# branch of the halves, and the delay matching below brings it to the same
# edge.
set stages [expr {[llength [dict keys $repeaters]]}]
dict for {depth count} $repeaters {
  incr stages $count
}
set input $root_net
set spacing [expr {round(2.0 * $micron)}]
for {set step 1} {$step < $stages - 2} {incr step} {
  set input [trunk_cell clktrunk_centre_stage$step [expr {$port_x + $step * $spacing}] $trunk_y $input]
}
build_node clktrunk_centre $centre 0 $input

# Channel taps: off the centre region and with a tile pin
set channel_taps {}
dict for {index members} $sinks {
  if {$index == [lindex $centre 3]} {
    continue
  }
  foreach member $members {
    if {[[[[lindex $member 0] getInst] getMaster] isBlock]} {
      lappend channel_taps $index
      break
    }
  }
}

# sinks onto their taps
dict for {index members} $sinks {
  set net [dict get $tap_nets $index]
  foreach member $members {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $net
  }
}
puts [format "trunk: %d cells, %d taps, %d stages from the pin to a tap, row at %.2f um" \
  [llength $trunk_cells] [dict size $tap_nets] $stages [expr {double($trunk_y) / $micron}]]

detailed_placement
foreach cell $trunk_cells {
  $cell setPlacementStatus FIRM
}

# The trunk's nets keep to their layers; the place-and-route tool's own
# command for that comes from the tool folder.
if {[info exists env(TRUNK_HOOK)] && $env(TRUNK_HOOK) ne ""} {
  source $env(TRUNK_HOOK)
}

# Clock gates at one size
# Synthesis and repair size the top's clock gates by their enables' timing,
# from ICGx1 to ICGx8DC. The tree builder then hangs one or two levels of
# buffers below a gate depending on its strength, which moved the job
# queue's 960 registers from 50 to 180 ps behind their gates between two
# builds of the same plan. Every gate gets the strongest cell and keeps it.
set gate_master [$db findMaster $env(CLOCK_GATE_CELL)]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst findITerm GCLK] ne "NULL"} {
    $inst swapMaster $gate_master
    $inst setDoNotTouch 1
    incr gates
  }
}
puts "clock gates: $gates set to $env(CLOCK_GATE_CELL)"
detailed_placement

# tree below the taps
# The trunk's own nets are held, so the tree builder works below the taps.
# It reads each tile's insertion delay from its timing model and the time
# behind the clock gates, and balances the registers of every tap against
# them and against the trunk.
foreach cell $trunk_cells {
  $cell setDoNotTouch 1
}
foreach net [concat $clock_net $trunk_nets] {
  if {$net ni [dict values $tap_nets]} {
    $net setDoNotTouch 1
  }
}
clock_tree_synthesis -buf_list $env(CLOCK_BUFFERS) -root_buf $env(CLOCK_ROOT_BUFFER) \
  -max_skew $env(TOP_CLOCK_SKEW)

# Delay matching
# The channel taps hold a tile pin each, and the tree builder puts their
# registers the tile's insertion delay behind the tap, so the earliest of
# them sets the edge. A tap whose registers see it earlier, such as the
# centre's, which is close to the pin, or the APB strip's, which has no
# tile, gets buffers in front of it. Each round adds what the shortfall
# asks for, rounded down, so the taps approach the target from below.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
proc tap_of {net} {
  while {![dict exists $::tap_of_net [$net getName]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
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
  return [dict get $::tap_of_net [$net getName]]
}
set tap_of_net [dict create]
dict for {index net} $tap_nets {
  dict set tap_of_net [$net getName] $index
}
proc tap_arrivals {} {
  estimate_parasitics -placement
  set times [dict create]
  dict for {pin time} [dict get [::clock_arrival::sinks core_clk] ss] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL"} {
      error "register [get_full_name $pin] is not in the database"
    }
    set tap [tap_of [[$inst findITerm [get_property $pin lib_pin_name]] getNet]]
    if {$tap ne ""} {
      dict lappend times $tap $time
    }
  }
  return [dict map {tap values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}
proc tap_cell {tap} {
  foreach iterm [[dict get $::tap_nets $tap] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
}
set pad_master [$db findMaster $env(TRUNK_PAD_BUFFER)]
set pads 0
set trunk_report [open $reports/4_trunk.txt w]
puts $trunk_report "round tap registers_ps pads"
for {set round 1} {$round <= $env(TRUNK_PAD_ROUNDS)} {incr round} {
  set means [tap_arrivals]
  set target [tcl::mathfunc::min {*}[lmap tap $channel_taps {
    expr {[dict exists $means $tap] ? [dict get $means $tap] : [continue]}
  }]]
  set added 0
  foreach tap [lsort -integer [dict keys $means]] {
    set count [expr {int(([dict get $means $tap] < $target ? $target - [dict get $means $tap] : 0) / $env(TRUNK_PAD_DELAY))}]
    puts $trunk_report [format "%d %d %.1f %d" $round $tap [dict get $means $tap] $count]
    set cell [tap_cell $tap]
    for {set step 0} {$step < $count} {incr step} {
      set input [[$cell findITerm A] getNet]
      $cell setDoNotTouch 0
      $input setDoNotTouch 0
      set pad [odb::dbInst_create $block $pad_master clktrunk_pad[incr pads]]
      set net [odb::dbNet_create $block clktrunk_pad${pads}_clk]
      $net setSigType CLOCK
      [$cell findITerm A] disconnect
      [$pad findITerm A] connect $input
      [$pad findITerm Y] connect $net
      [$cell findITerm A] connect $net
      $pad setLocation {*}[$cell getLocation]
      $pad setPlacementStatus PLACED
      lappend trunk_cells $pad
      lappend trunk_nets $net
      incr added
    }
  }
  if {!$added} {
    break
  }
  detailed_placement
  foreach cell $trunk_cells {
    $cell setPlacementStatus FIRM
  }
}
set means [tap_arrivals]
foreach tap [lsort -integer [dict keys $means]] {
  puts $trunk_report [format "final %d %.1f 0" $tap [dict get $means $tap]]
}
close $trunk_report
foreach object [concat $trunk_cells $trunk_nets] {
  $object setDoNotTouch 1
}
puts "delay matching: $pads buffers"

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

# Tile leads
# A tile's pin should lead the top's registers by the clock tree path of
# the tile's model, so that the tile's own registers and the top's see
# the same edge at SS. Where the tree builder put a pin further ahead, as
# at the centre's large tree, buffers go in front of the pin.
source flow/garfish_bpi/tile_leads.tcl
set tile_libs [dict create ss $env(TILE_LIB) ff $env(TILE_FAST_LIB)]
write_tile_leads $reports/4_tile_leads_before.txt $tile_libs
set tile_pads 0
set registers [mean_clock_arrival core_clk ss]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bpi_tile"} {
    continue
  }
  set iterm [$inst findITerm core_clk]
  set pin [get_pins [$inst getName]/core_clk]
  set lead [expr {$registers - [clock_arrival $pin ss]}]
  set excess [expr {$lead - [model_clock_path $env(TILE_LIB) [rising_slew $pin ss]]}]
  set count [expr {int($excess / $env(TILE_PAD_DELAY))}]
  lassign [$iterm getAvgXY] found x y
  for {set step 0} {$step < $count} {incr step} {
    set input [$iterm getNet]
    set held [$input isDoNotTouch]
    $input setDoNotTouch 0
    set pad [odb::dbInst_create $block $pad_master clktile_pad[incr tile_pads]]
    set net [odb::dbNet_create $block clktile_pad${tile_pads}_clk]
    $net setSigType CLOCK
    $iterm disconnect
    [$pad findITerm A] connect $input
    [$pad findITerm Y] connect $net
    $iterm connect $net
    $input setDoNotTouch $held
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    $pad setDoNotTouch 1
    $net setDoNotTouch 1
  }
}
if {$tile_pads} {
  detailed_placement
}
puts "tile leads: $tile_pads buffers"
write_tile_leads $reports/4_tile_leads.txt $tile_libs

# Clock routing rules
# The trunk runs up to 160 um between repeaters on M6 and M7 beside the
# spine and result wires, so its nets, from the pin to the taps, get a rule
# of their own (TRUNK_NDR_WIDTH, TRUNK_NDR_SPACING). Every other clock net
# keeps its neighbours at twice the spacing.
create_ndr -name clock_trunk -width $env(TRUNK_NDR_WIDTH) -spacing $env(TRUNK_NDR_SPACING)
create_ndr -name clock_spacing -spacing $env(CLOCK_NDR_SPACING)
assign_ndr -ndr clock_spacing -all_clocks
set trunk_rule [$block findNonDefaultRule clock_trunk]
set ruled [list [[$block findBTerm core_clk] getNet]]
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match clktrunk* [[$iterm getInst] getName]]} {
      lappend ruled $net
    }
  }
}
foreach net $ruled {
  $net setNonDefaultRule $trunk_rule
}
puts "clock routing rules: [llength $ruled] trunk nets on clock_trunk"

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
