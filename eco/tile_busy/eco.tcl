# TILE_BUSY on the routed top of release 1.1. The new logic is added as
# cells and wires in the database: the busy bit of each tile beside the
# dispatcher's claim, a repeated wire to the APB strip, a holding flop on
# the snapshot's gated clock and the APB block's decode and read select.
# No cell of the start database moves, and repair adds buffers, swaps
# thresholds or sizes a cell only where the new size fits in place.

source flow/common/checks.tcl
source flow/common/eco.tcl
source flow/garfish_bpi/tile_leads.tcl

# corners and modes, as in the ECO stage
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

set_mode func
set_mode shift
define_scene shift_ss -mode shift -liberty [concat $env(LIB_FILES) $env(RAM_LIB) $env(TILE_LIB)]
define_scene shift_tt -mode shift -liberty [concat $env(TYPICAL_LIB_FILES) $env(RAM_LIB) $env(TILE_TYPICAL_LIB)]
define_scene shift_ff -mode shift -liberty [concat $env(FAST_LIB_FILES) $env(RAM_LIB) $env(TILE_FAST_LIB)]
source $env(PLATFORM_DIR)/setRC.tcl
set_dont_use $env(DONT_USE_CELLS)
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) \
  -clock $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)

set reports $env(RESULTS_DIR)/reports
file mkdir $reports
set spef $env(RESULTS_DIR)/5_busy.spef
eco_read_parasitics $spef

# Functional mode with the test ports free, shift mode with them held,
# as in the ECO stage
set_mode func
read_constraints $env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks pclk]
set core_outputs [get_ports {job_ready res_valid res_tag[*] res_hit res_t[*] res_u[*] res_v[*] fill_ready
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_output_delay {*}[at_mean_arrival core_clk] -min $env(OUTPUT_HOLD_DELAY) $core_outputs
set_mode shift
read_constraints $env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
set eco_held_in_func {scan_en test_mode}

# timing of the start database
eco_check $reports start
eco_check_coupled $reports start
set before [eco_snapshot]

set block [ord::get_db_block]
set db [ord::get_db]
set added_cells {}

proc master {name} {
  set cell [[ord::get_db] findMaster $name]
  if {$cell eq "NULL"} {
    error "tile busy: no cell $name"
  }
  return $cell
}

# An instance of a library cell, placed at a target that legalization
# moves to the nearest free site
proc add_cell {name cell x y} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} {
    error "tile busy: $name exists already"
  }
  set inst [odb::dbInst_create $block [master $cell] $name]
  $inst setOrient R0
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
  lappend ::added_cells $inst
  return $inst
}

proc add_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "tile busy: net $name exists already"
  }
  odb::dbNet_create $block $name
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "tile busy: [$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "tile busy: no instance $name"
  }
  return $inst
}

# output net of a flop (QN: the ASAP7 flops have no true output)
proc flop_output {name} {
  set net [[[find_inst $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "tile busy: $name drives no net"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

# Moves the loads of a net that lie in the APB block, also those behind
# the net's repeaters, to a new net, which the caller drives. A scan input
# stays, and so does any load outside the block, which the change must not
# reach.
proc block_loads {net} {
  set start_cells [lindex $::before 0]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![dict exists $start_cells $name] || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    if {[string match {u_apb_regs.*} $name]} {
      lappend loads $iterm
    } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend loads {*}[block_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $loads
}

proc move_block_loads {net name} {
  set loads [block_loads $net]
  if {![llength $loads]} {
    error "tile busy: [$net getName] has no load in the APB block"
  }
  set moved [add_net $name]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $moved
  }
  return $moved
}

# Driver instance of a net
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "tile busy: [$net getName] has no driver"
}

# The net at the start of a chain of buffers that ends on a net
proc buffer_root {net} {
  while {[llength [$net getBTerms]] == 0 && [regexp {^BUF} [[[driver $net] getMaster] getName]]} {
    set net [[[driver $net] findITerm A] getNet]
  }
  return $net
}

set flop_cell SDFHx1_ASAP7_75t_L
set gate_threshold L
set tiles 16
set half [expr {$tiles / 2}]

# Busy bit of each tile: busy_n = idle_seen & ~claimed, from the flops'
# inverted outputs. Both flops lie on the dispatcher's decision path, so
# each adds only a short stub to a new cell beside it. The gate stands
# beside the flop nearer to the APB strip, the other flop's stub cell
# drives the wire between the two, and the gate's output gets a repeater of
# its own before the long wire.
# A flop's output and its buffered copies carry the same value, so each
# stub hangs on the copy whose driver has the most setup slack.
proc quiet_copy {net} {
  set best $net
  set best_slack [pin_setup_slack [driver $net] $net]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]
          && [dict exists [lindex $::before 0] [$inst getName]]} {
        set copy [[$inst findITerm Y] getNet]
        lappend nets $copy
        set slack [pin_setup_slack $inst $copy]
        if {$slack > $best_slack} {
          set best $copy
          set best_slack $slack
        }
      }
    }
  }
  return $best
}

proc pin_setup_slack {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] eq $net} {
      return [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
    }
  }
  error "tile busy: [$inst getName] does not drive [$net getName]"
}

set_mode func
set busy_sources {}
set busy_wires {}
for {set tile 0} {$tile < $tiles} {incr tile} {
  set claimed [quiet_copy [flop_output "u_dispatcher.claimed\\\[$tile\\\]\$_DFF_P_"]]
  set side [expr {$tile / $half}]
  set index [expr {$tile % $half}]
  set idle [quiet_copy [flop_output "g_half\\\[$side\\\].u_collector.idle_seen\\\[$index\\\]\$_DFF_P_"]]
  puts "tile busy: tile $tile claim from [$claimed getName], idle from [$idle getName]"
  lassign [centre [driver $claimed]] claimed_x claimed_y
  lassign [centre [driver $idle]] idle_x idle_y

  if {$claimed_x <= $idle_x} {
    lassign [list $claimed_x $claimed_y] x y
    set inverter_cell $env(BUSY_STUB_INVERTER)
    set idle_stub [add_cell "u_dispatcher.busy_idle\\\[$tile\\\]" $env(BUSY_STUB_BUFFER) $idle_x $idle_y]
    set idle_net [add_net "u_dispatcher.idle_copy\\\[$tile\\\]"]
    connect $idle_stub A $idle
    connect $idle_stub Y $idle_net
    lappend busy_wires $idle_net
  } else {
    lassign [list $idle_x $idle_y] x y
    set inverter_cell $env(BUSY_STUB_DRIVER)
    set idle_net $idle
  }

  set inverter [add_cell "u_dispatcher.busy_claim\\\[$tile\\\]" $inverter_cell $claimed_x $claimed_y]
  set claim_net [add_net "u_dispatcher.claimed_copy\\\[$tile\\\]"]
  connect $inverter A $claimed
  connect $inverter Y $claim_net
  lappend busy_wires $claim_net

  set gate [add_cell "u_dispatcher.busy_gate\\\[$tile\\\]" NOR2x1_ASAP7_75t_$gate_threshold $x $y]
  set busy_net [add_net "u_dispatcher.busy_n\\\[$tile\\\]"]
  connect $gate A $claim_net
  connect $gate B $idle_net
  connect $gate Y $busy_net
  lappend busy_sources [list $tile $busy_net $x $y]
}

# Holding flops, beside the counters' copy and on its gated clock. They
# join scan chain 8 after the nearest flop of the copy, and each flop's
# hold gate loads only on a capture, as the counters' bits do.
set reference [find_inst "u_counters.snapshot\\\[63\\\]\$_DFFE_PP_"]
set hold_gate [driver [[$reference findITerm D] getNet]]
foreach pin {A1 B1} {
  set select($pin) [[$hold_gate findITerm $pin] getNet]
}
# The capture net is the one whose buffers also reach the copy's clock
# gate.
proc reaches {net pattern} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
    if {[regexp {^BUF} [[$inst getMaster] getName]] && [reaches [[$inst findITerm Y] getNet] $pattern]} {
      return 1
    }
  }
  return 0
}

set capture_root ""
foreach pin {A1 B1} {
  set root [buffer_root $select($pin)]
  if {[reaches $root {u_counters.u_snapshot_gate.*}]} {
    set capture_root $root
  }
}
if {$capture_root eq ""} {
  error "tile busy: the capture net of the counters' copy is not found"
}
foreach pin {A1 B1} {
  set root [buffer_root $select($pin)]
  if {$root ne $capture_root} {
    set hold_root $root
  }
}
puts "tile busy: capture [$capture_root getName], hold [$hold_root getName]"

lassign [centre $reference] holding_x holding_y
set capture_buffer [add_cell u_counters.busy_capture_buffer BUFx2_ASAP7_75t_$gate_threshold $holding_x $holding_y]
set capture_net [add_net u_counters.busy_capture]
connect $capture_buffer A $capture_root
connect $capture_buffer Y $capture_net
set hold_buffer [add_cell u_counters.busy_hold_buffer BUFx2_ASAP7_75t_$gate_threshold $holding_x $holding_y]
set hold_net [add_net u_counters.busy_hold]
connect $hold_buffer A $hold_root
connect $hold_buffer Y $hold_net

set scan_enable [[$reference findITerm SE] getNet]
set scan_buffer [add_cell u_counters.busy_scan_enable_buffer BUFx2_ASAP7_75t_$gate_threshold $holding_x $holding_y]
set scan_net [add_net u_counters.busy_scan_enable]
# The scan enable tree starts at the port, far from here, so the buffer
# hangs on the net one level above the copy's own leaf.
connect $scan_buffer A [[[driver $scan_enable] findITerm A] getNet]
connect $scan_buffer Y $scan_net

# leaf nets of the copy's clock tree, by their buffers' places
set leaves {}
set clock_root [buffer_root [[$reference findITerm CLK] getNet]]
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {![string match {u_counters.snapshot*} [$inst getName]] || $clock eq "NULL"} {
    continue
  }
  set leaf [$clock getNet]
  if {[buffer_root $leaf] eq $clock_root} {
    dict set leaves [$leaf getName] $leaf
  }
}
puts "tile busy: [dict size $leaves] leaf nets of the copy's clock"

proc nearest_leaf {leaves x y} {
  set best ""
  foreach {name leaf} $leaves {
    lassign [centre [driver $leaf]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  return $best
}

# Repeaters from each busy gate to the APB strip. The tiles leave room for
# cells only in the channels between them, so each repeater stands in the
# channel nearest to one pitch from the last one. The APB strip and the
# centre region count as channels too.
set tile_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bpi_tile"} {
    set box [$inst getBBox]
    lappend tile_edges [list [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}]]
  }
}
set columns {}
set east 0.0
foreach edges [lsort -real -index 0 $tile_edges] {
  lassign $edges west next_east
  lappend columns [expr {($east + $west) / 2}]
  set east $next_east
}
puts "tile busy: channel centres [join [lmap c $columns {format %.1f $c}] { }]"

set holding_flops {}
set repeaters 0
foreach source $busy_sources {
  lassign $source tile net x y
  set bit [expr {64 + $tile}]
  set flop_y [expr {$holding_y + ($tile - $half + 0.5) * 0.27}]
  set repeater [add_cell "tile_busy_repeater_${tile}_0" $env(BUSY_REPEATER) $x $y]
  set wire [add_net "tile_busy_wire_${tile}_0"]
  connect $repeater A $net
  connect $repeater Y $wire
  set net $wire
  lappend busy_wires $wire
  set stage 1
  incr repeaters
  while {$x - $holding_x > 1.5 * $env(BUSY_PITCH)} {
    set goal [expr {$x - $env(BUSY_PITCH)}]
    set next ""
    foreach column $columns {
      if {$column < $x - 0.5 * $env(BUSY_PITCH) && ($next eq "" || abs($column - $goal) < abs($next - $goal))} {
        set next $column
      }
    }
    if {$next eq ""} {
      break
    }
    set y [expr {$y + ($flop_y - $y) / 3.0}]
    set repeater [add_cell "tile_busy_repeater_${tile}_$stage" $env(BUSY_REPEATER) $next $y]
    set wire [add_net "tile_busy_wire_${tile}_$stage"]
    connect $repeater A $net
    connect $repeater Y $wire
    set net $wire
    lappend busy_wires $wire
    set x $next
    incr stage
    incr repeaters
  }

  set flop [add_cell "u_counters.snapshot\\\[$bit\\\]\$_DFFE_PP_" $flop_cell $holding_x $flop_y]
  set gate [add_cell "u_counters.busy_hold_gate\\\[$tile\\\]" OAI22x1_ASAP7_75t_$gate_threshold $holding_x $flop_y]
  set data [add_net "u_counters.busy_data\\\[$tile\\\]"]
  set copy [add_net "u_counters.busy_copy_n\\\[$tile\\\]"]
  connect $gate A1 $hold_net
  connect $gate A2 $copy
  connect $gate B1 $capture_net
  connect $gate B2 $net
  connect $gate Y $data
  connect $flop D $data
  connect $flop QN $copy
  connect $flop SE $scan_net
  connect $flop CLK [nearest_leaf $leaves $holding_x $flop_y]
  lappend holding_flops $flop
}
puts "tile busy: $repeaters repeaters on $tiles wires"

# The busy wires switch in the same cycle as the dispatcher's decision,
# whose wires run beside them along the row, so they keep their
# neighbours at twice the spacing.
create_ndr -name busy_spacing -spacing $env(BUSY_NDR_SPACING)
set busy_rule [$block findNonDefaultRule busy_spacing]
foreach net $busy_wires {
  $net setNonDefaultRule $busy_rule
}
puts "tile busy: [llength $busy_wires] wires on busy_spacing"

# scan: after the copy's reference flop, in the order of the bits
set anchor_net [[$reference findITerm QN] getNet]
set next_scan ""
foreach iterm [$anchor_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set next_scan $iterm
  }
}
if {$next_scan eq ""} {
  error "tile busy: the reference flop's output reaches no scan input directly"
}
set next_name [[$next_scan getInst] getName]
$next_scan disconnect
set previous $anchor_net
foreach flop $holding_flops {
  connect $flop SI $previous
  set previous [[$flop findITerm QN] getNet]
}
$next_scan connect $previous

# chain list: the new flops follow the reference flop in chain 8
set input [open $env(BASE_CHAINS)]
set lines [split [string trimright [read $input] \n] \n]
close $input
set output [open $env(RESULTS_DIR)/scan_chains.txt w]
set inserted 0
foreach line $lines {
  if {[regexp {^chain scan_in\[8\] -> scan_out\[8\]: (\d+) flops$} $line -> count]} {
    set line "chain scan_in\[8\] -> scan_out\[8\]: [expr {$count + $tiles}] flops"
  }
  puts $output $line
  if {[string trim $line] eq [$reference getName]} {
    foreach flop $holding_flops {
      puts $output "  [$flop getName]"
    }
    incr inserted
  }
}
close $output
if {$inserted != 1} {
  error "tile busy: the reference flop is in $inserted chains of $env(BASE_CHAINS)"
}
puts "tile busy: $tiles flops stitched after [$reference getName], before $next_name"

# APB decode of 0x00C from the address flops' inverted outputs
for {set bit 0} {$bit < 12} {incr bit} {
  set address($bit) [flop_output "u_apb_regs.address_q\\\[$bit\\\]\$_DFF_P_"]
}
lassign [centre [driver $address(2)]] decode_x decode_y

proc decode_gate {name cell inputs} {
  global decode_x decode_y
  set gate [add_cell "u_apb_regs.${name}_gate" $cell $decode_x $decode_y]
  set net [add_net "u_apb_regs.$name"]
  foreach {pin input} $inputs {
    connect $gate $pin $input
  }
  connect $gate Y $net
  return $net
}

set upper [decode_gate busy_address_upper AND4x1_ASAP7_75t_$gate_threshold \
  [list A $address(11) B $address(10) C $address(9) D $address(8)]]
set middle [decode_gate busy_address_middle AND4x1_ASAP7_75t_$gate_threshold \
  [list A $address(7) B $address(6) C $address(5) D $address(4)]]
set set_bits [decode_gate busy_address_set NOR2x1_ASAP7_75t_$gate_threshold \
  [list A $address(3) B $address(2)]]
set lower [decode_gate busy_address_lower AND2x2_ASAP7_75t_$gate_threshold \
  [list A $address(1) B $address(0)]]
set selected [decode_gate busy_select AND4x2_ASAP7_75t_$gate_threshold \
  [list A $upper B $middle C $set_bits D $lower]]
set selected_n [decode_gate busy_select_n INVx3_ASAP7_75t_$gate_threshold [list A $selected]]

# The rest of the block sees 0x00C as JOBS_ACCEPTED (0x010), so it takes
# the counters' handshake and its errors, and reads the busy copy in place
# of the low counter.
set mapped [move_block_loads $address(4) "u_apb_regs.address_mapped_n\\\[4\\\]"]
set gate [add_cell "u_apb_regs.address_map\\\[4\\\]" AND2x2_ASAP7_75t_$gate_threshold $decode_x $decode_y]
connect $gate A $address(4)
connect $gate B $selected_n
connect $gate Y $mapped
foreach bit {2 3} {
  set mapped [move_block_loads $address($bit) "u_apb_regs.address_mapped_n\\\[$bit\\\]"]
  set gate [add_cell "u_apb_regs.address_map\\\[$bit\\\]" OR2x2_ASAP7_75t_$gate_threshold $decode_x $decode_y]
  connect $gate A $address($bit)
  connect $gate B $selected
  connect $gate Y $mapped
}

for {set bit 0} {$bit < 32} {incr bit} {
  set copy [flop_output "u_counters.snapshot\\\[$bit\\\]\$_DFFE_PP_"]
  lassign [centre [driver $copy]] x y
  set read [move_block_loads $copy "u_apb_regs.read_copy_n\\\[$bit\\\]"]
  if {$bit < $tiles} {
    set gate [add_cell "u_apb_regs.busy_read\\\[$bit\\\]" AO22x1_ASAP7_75t_$gate_threshold $x $y]
    connect $gate A1 $selected
    connect $gate A2 [[[lindex $holding_flops $bit] findITerm QN] getNet]
    connect $gate B1 $selected_n
    connect $gate B2 $copy
  } else {
    set gate [add_cell "u_apb_regs.busy_read\\\[$bit\\\]" OR2x2_ASAP7_75t_$gate_threshold $x $y]
    connect $gate A $copy
    connect $gate B $selected
  }
  connect $gate Y $read
}

set planned [llength $added_cells]
set planned_nets [llength [dict get [eco_changes $before] nets]]
puts "tile busy: $planned cells and $planned_nets nets planned"
set count [open $reports/5_busy_plan.txt w]
puts $count "cells $planned"
puts $count "nets $planned_nets"
puts $count "repeaters $repeaters"
close $count

# place the new cells in free sites; every cell of the start stays
global_connect
eco_legalize $before
check_placement
set placed [eco_changes $before]
if {[llength [dict get $placed moved]] || [llength [dict get $placed resized]]} {
  error "tile busy: placement moved [llength [dict get $placed moved]] and resized [llength [dict get $placed resized]] cells of the start"
}

# route the new and changed nets
set_global_routing_layer_adjustment $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) $env(ROUTE_ADJUSTMENT)
proc route_changes {changes reports step} {
  global_route -start_incremental
  eco_clear_wires [dict get $changes nets]
  global_route -end_incremental
  detailed_route -output_drc $reports/5_busy_${step}_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  set violations [eco_router_violations $reports/5_busy_${step}_drc.rpt]
  if {$violations} {
    error "tile busy: the router left $violations violations, see $reports/5_busy_${step}_drc.rpt"
  }
}
route_changes $placed $reports placed
eco_read_parasitics $spef
set failed [concat [eco_check $reports busy] [eco_check_coupled $reports busy]]

# Repair: threshold twins and new buffers for setup, delay buffers for
# hold. A cell that repair sizes keeps its new size only where it fits in
# place, and takes its old one back otherwise.
proc busy_repair {failed} {
  source $::env(CROSSTALK_HOOK)
  coupling_repair
  foreach mode [eco_modes $failed limits] {
    set_mode $mode
    repair_design
  }
  set guard [expr {max($::env(ECO_SETUP_GUARD), $::env(CROSSTALK_SETUP_MARGIN))}]
  foreach mode [eco_modes $failed {setup coupled_setup}] {
    set_mode $mode
    eco_hold_test_ports $mode 1
    foreach sequence {{vt_swap} {vt_swap buffer}} {
      repair_timing -setup -sequence $sequence -setup_margin $::env(SETUP_MARGIN)
      if {[eco_worst_setup $mode] >= $guard} {
        break
      }
    }
    eco_hold_test_ports $mode 0
  }
  foreach mode [eco_modes $failed {hold coupled_hold}] {
    set_mode $mode
    repair_timing -hold -hold_margin [expr {max($::env(CROSSTALK_HOLD_MARGIN), $::env(CROSSTALK_HOLD_CHECK) + 2)}] -skip_cell_moves
  }
  coupling_plain
}

proc fit_in_place {before} {
  set cells [lindex $before 0]
  eco_legalize $before
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      continue
    }
    lassign [dict get $cells $name] cell location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      $inst swapMaster [master $cell]
      $inst setLocation {*}$location
      $inst setOrient $orient
      incr restored
    }
  }
  if {$restored} {
    puts "tile busy: $restored resized cells did not fit in place and took their old size back"
    eco_legalize $before
  }
  return $restored
}

for {set round 1} {[llength $failed]} {incr round} {
  if {$round > $env(ECO_ROUNDS)} {
    error "tile busy: still failing after $env(ECO_ROUNDS) rounds: [join $failed {, }]"
  }
  puts "tile busy round $round: failed [join $failed {, }]"
  set start [eco_snapshot]
  busy_repair $failed
  fit_in_place $before
  check_placement
  global_connect
  set changes [eco_changes $start]
  puts [format "tile busy round %d: %d cells swapped to a threshold twin, %d resized, %d added, %d moved, %d nets routed again" $round \
    [llength [dict get $changes swapped]] [llength [dict get $changes resized]] [llength [dict get $changes added]] \
    [llength [dict get $changes moved]] [llength [dict get $changes nets]]]
  route_changes $changes $reports round$round
  eco_read_parasitics $spef
  set failed [concat [eco_check $reports round$round] [eco_check_coupled $reports round$round]]
}

# what the ECO changed against the start
check_supply_pins
check_antennas -report_file $reports/5_busy_antennas.txt
set changes [eco_changes $before]
set summary [open $reports/5_busy_changes.txt w]
foreach kind {added swapped resized moved} {
  puts $summary [format "%-8s %d" $kind [llength [dict get $changes $kind]]]
}
puts $summary [format "%-8s %d" nets [llength [dict get $changes nets]]]
foreach kind {added swapped resized moved nets} {
  foreach name [dict get $changes $kind] {
    puts $summary "$kind $name"
  }
}
close $summary
if {[llength [dict get $changes moved]]} {
  error "tile busy: [llength [dict get $changes moved]] cells of the start moved"
}

write_db $env(RESULTS_DIR)/5_eco.odb
write_def $env(RESULTS_DIR)/5_eco.def
