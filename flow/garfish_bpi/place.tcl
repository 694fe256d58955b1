# Global placement of the top's own cells around the fixed tiles and SRAMs

source flow/garfish_bpi/setup.tcl
source flow/common/scan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set die [$block getDieArea]

# Clock port that a flop's clock pin leads back to, through clock gates.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm CLK] eq "NULL"} {
      error "clock of [$inst getName] comes from no port"
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Links a chain from its scan input port through the flops to its output
# port, whose tie cell gives way to a buffer after the last flop.
proc link_chain {flops scan_in scan_out} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm $scan_in] getNet]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set out_net [[$block findBTerm $scan_out] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_BUFFER)] "${scan_out}_buffer"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[[lindex $flops end] getLocation]
  $buffer setPlacementStatus PLACED
}

# Orders flops outward from x = origin along the south half of the die and
# back along the north half, in columns walked up and down, so that a chain
# starts and ends near its ports. A synchronizer's first stage never ends
# a chain.
proc chain_order {flops origin} {
  set block [ord::get_db_block]
  set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
  set column [expr {round($::env(SCAN_COLUMN) * [$block getDbUnitsPerMicron])}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {abs($x - $origin) / $column}]
    set north [expr {$y >= $middle}]
    set along [expr {$north ? -$band : $band}]
    set up [expr {($band + $north) % 2 ? -$y : $y}]
    lappend keyed [list $inst $north $along $up]
  }
  set order [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $keyed]]] {lindex $entry 0}]
  while {[string match *.stage1* [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }
  return $order
}

# First placement, from which the chains are ordered
file mkdir $env(RESULTS_DIR)/reports
global_placement -density $env(PLACE_DENSITY) -skip_io

# Scan chains 8 to 10
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [dict values $scan_twins]} {
    continue
  }
  switch [clock_source $inst] {
    core_clk { lappend core_flops $inst }
    pclk { lappend apb_flops $inst }
    default { error "[$inst getName] is clocked by neither core_clk nor pclk" }
  }
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set west {}
set east {}
foreach inst $core_flops {
  if {[lindex [$inst getLocation] 0] < $middle} {
    lappend west $inst
  } else {
    lappend east $inst
  }
}
set chains [open $env(RESULTS_DIR)/scan_chains.txt w]
foreach flops [list $west $east $apb_flops] \
    scan_in [concat $env(SCAN_CORE_IN) $env(SCAN_APB_IN)] \
    scan_out [concat $env(SCAN_CORE_OUT) $env(SCAN_APB_OUT)] \
    origin [list $middle $middle [$die xMin]] {
  set order [chain_order $flops $origin]
  link_chain $order $scan_in $scan_out
  puts $chains "chain $scan_in -> $scan_out: [llength $order] flops"
  foreach inst $order {
    puts $chains "  [$inst getName]"
  }
  puts "chain $scan_in: [llength $order] flops"
}
close $chains
global_connect

# Placement with the chains in place, then buffers at the ports and on long wires
buffer_ports -inputs -outputs -buffer_cell $env(PORT_BUFFER)

# The nets between the pins and their buffers are held, since setup repair
# would otherwise take out a port buffer and hang logic on the pin itself.
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 1} {
    $net setDoNotTouch 1
  }
}
global_placement -density $env(PLACE_DENSITY) -timing_driven -skip_io
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
global_connect

# Reports
estimate_parasitics -placement
set reports $env(RESULTS_DIR)/reports
check_constrained $reports/3_unconstrained.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/3_setup_paths.txt
report_checks -path_delay min -group_path_count 5 > $reports/3_hold_paths.txt
report_worst_slack -max > $reports/3_summary.txt
report_tns >> $reports/3_summary.txt
report_worst_slack -min >> $reports/3_summary.txt
report_design_area >> $reports/3_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_limits.txt

write_db $env(RESULTS_DIR)/3_place.odb
write_def $env(RESULTS_DIR)/3_place.def
write_verilog $env(RESULTS_DIR)/3_place.v
