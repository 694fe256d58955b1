# Flat timing of the top with every tile's routed netlist and parasitics,
# one corner and one mode a session
# Environment: FLAT_CORNER (ss or ff), FLAT_MODE, FLAT_SDC, FLAT_LIBS,
# RAM_LIB, TOP_NETLIST, TOP_SPEF, TILE_NETLIST, TILE_SPEF, FLAT_REPORTS

set corner $env(FLAT_CORNER)
set mode $env(FLAT_MODE)
foreach name {TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF FLAT_SDC RAM_LIB} {
  if {![file readable $env($name)]} {
    error "$name: cannot read $env($name)"
  }
}

# Cells and macros
# The tile is read as its netlist, not as its timing model, so no tile
# Liberty is loaded here.
foreach lib $env(FLAT_LIBS) {
  read_liberty $lib
}
read_liberty $env(RAM_LIB)

# Both levels, linked as one design
read_verilog $env(TILE_NETLIST)
read_verilog $env(TOP_NETLIST)
link_design garfish_bpi

set tiles {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "bpi_tile"} {
    if {![get_property $cell is_hierarchical]} {
      error "[get_full_name $cell] is linked as a leaf cell, not as the tile's netlist"
    }
    lappend tiles [get_full_name $cell]
  }
}
if {[llength $tiles] == 0} {
  error "no bpi_tile instance in the top"
}

# Parasitics: the top's own, then the tile's for each instance
read_spef $env(TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $env(TILE_SPEF)
}

# Drivers of nets that nothing reads (spare carry outputs, ties) have no
# wire and so no parasitics; every other driver must have them.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found ([0-9]+) unannotated drivers[^\n]*\n(.*)Found ([0-9]+) partially} $annotation -> unannotated names partial]} {
  error "no parasitic annotation report"
}
set missing {}
foreach line [split $names \n] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      || [llength [get_ports -quiet -of_objects $net]]} {
    lappend missing $name
  }
}
puts "drivers without parasitics: $unannotated, of them [llength $missing] with loads; partly annotated: $partial"
if {[llength $missing] || $partial} {
  error "[llength $missing] loaded drivers and $partial partly annotated drivers lack parasitics, such as [lrange $missing 0 4]"
}

# Constraints behind the built trees
set ::clock_tree_built 1
read_sdc $env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Reports
file mkdir $env(FLAT_REPORTS)
set stem $env(FLAT_REPORTS)/${mode}_$corner
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $stem.setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $stem.hold.txt

# Worst paths that cross a tile's edge, into it or out of it
set edges [get_pins -of_objects [get_cells $tiles] -filter "direction != inout"]
report_checks -path_delay max -through $edges -group_path_count 5 -format full_clock_expanded > $stem.edge_setup.txt
report_checks -path_delay min -through $edges -group_path_count 5 -format full_clock_expanded > $stem.edge_hold.txt

# Worst slack of the paths that a filter selects, or none
proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return none
  }
  return [format %.2f [get_property [lindex $paths 0] slack]]
}

# Only paths between registers are judged. Port budgets count from the
# registers' mean clock arrival, which here takes in the tiles' registers
# too, so ports are judged by the top's own sign-off and only reported here.
set registers [all_registers]
set figures [list \
  all_setup [format %.2f [worst_slack -max]] all_hold [format %.2f [worst_slack -min]] \
  tns [format %.2f [total_negative_slack -max]] \
  register_setup [worst max -from $registers -to $registers] \
  register_hold [worst min -from $registers -to $registers] \
  edge_setup [worst max -from $registers -through $edges -to $registers] \
  edge_hold [worst min -from $registers -through $edges -to $registers]]
set summary "$mode $corner tiles [llength $tiles] $figures"
set channel [open $stem.summary.txt w]
puts $channel $summary
close $channel
puts $summary
foreach key {register_setup register_hold edge_setup edge_hold} {
  set slack [dict get $figures $key]
  if {$slack eq "none" || $slack < 0} {
    error "flat timing fails on $key: $summary"
  }
}
