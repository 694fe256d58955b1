# Clock arrival at every register of the flat top, one corner a session

foreach name {TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF ARRIVAL_SDC RAM_LIB} {
  if {![file readable $env($name)]} {
    error "$name: cannot read $env($name)"
  }
}
set corner $env(ARRIVAL_CORNER)

# Both levels, linked as one design, with every tile's parasitics
foreach lib [concat $env(ARRIVAL_LIBS) $env(RAM_LIB)] {
  read_liberty $lib
}
read_verilog $env(TILE_NETLIST)
read_verilog $env(TOP_NETLIST)
link_design garfish_bpi

set tiles [get_cells -quiet g_tile*]
if {[llength $tiles] == 0} {
  error "no tile instance in the top"
}
read_spef $env(TOP_SPEF)
foreach tile $tiles {
  if {![get_property $tile is_hierarchical]} {
    error "[get_full_name $tile] is linked as a leaf cell, not as the tile's netlist"
  }
  read_spef -path [get_full_name $tile] $env(TILE_SPEF)
}

# The figures are arrivals without the constraints' on-chip derates.
set ::clock_tree_built 1
read_sdc $env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

# Earliest, latest and mean arrival of the rising edge over a set of pins
proc spread {label pins} {
  if {[llength $pins] == 0} {
    error "no clock pins in the group $label"
  }
  set early {}
  set late {}
  set sum 0.0
  foreach pin $pins {
    set first [get_property $pin arrival_min_rise]
    set last [get_property $pin arrival_max_rise]
    lappend early $first
    lappend late $last
    set sum [expr {$sum + ($first + $last) / 2.0}]
  }
  return [format "%-22s %6d %9.1f %9.1f %9.1f" $label [llength $pins] \
    [lindex [lsort -real $early] 0] [lindex [lsort -real $late] end] [expr {$sum / [llength $pins]}]]
}

# Register clock pins by where they sit
set groups [dict create]
foreach pin [get_pins -hierarchical -of_objects [all_registers -clock core_clk] -filter "is_register_clock==1"] {
  set name [get_full_name $pin]
  if {[string match "g_tile*" $name]} {
    dict lappend groups "tile registers" $pin
  } elseif {[string match "u_patch_ram*" $name]} {
    dict lappend groups "SRAM clock pins" $pin
  } else {
    dict lappend groups "top registers" $pin
  }
}
set tile_pins [get_pins -of_objects $tiles -filter "name==core_clk"]
set pclk_pins [get_pins -hierarchical -of_objects [all_registers -clock pclk] -filter "is_register_clock==1"]

set report [open $env(ARRIVAL_REPORT) w]
puts $report "Clock arrival at $corner in ps, rising edge, without derates"
puts $report [format "%-22s %6s %9s %9s %9s" "core_clk" "pins" "earliest" "latest" "mean"]
foreach label {"top registers" "tile registers" "SRAM clock pins"} {
  puts $report [spread $label [dict get $groups $label]]
}
puts $report [spread "tile core_clk pins" $tile_pins]
puts $report [spread "every register" [concat {*}[dict values $groups]]]
puts $report [format "%-22s %6s %9s %9s %9s" "pclk" "pins" "earliest" "latest" "mean"]
puts $report [spread "APB registers" $pclk_pins]
close $report
