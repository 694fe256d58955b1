# Setup and hold slack at every port of every tile in the top, with the
# tiles either as their timing model or as their routed netlist (flat)

set flat [expr {$env(EDGE_TILE_NETLIST) ne ""}]

foreach lib $env(EDGE_LIBS) {
  read_liberty $lib
}
if {$flat} {
  read_verilog $env(EDGE_TILE_NETLIST)
}
read_verilog $env(EDGE_TOP_NETLIST)
link_design garfish_bpi

set tiles [get_cells -filter "ref_name == bpi_tile"]
if {![llength $tiles]} {
  error "no bpi_tile instance in the top"
}
foreach tile $tiles {
  if {[get_property $tile is_hierarchical] != $flat} {
    error "[get_full_name $tile] is not linked as [expr {$flat ? {a netlist} : {a model}}]"
  }
}

read_spef $env(EDGE_TOP_SPEF)

# The timer drops a coupling capacitor at a port node of a SPEF that it
# reads with -path (1.2 fF of the 11.3 fF on result_v[6]), so the tiles are
# read from a copy with each such capacitor grounded at its own net's node.
# Every other coupling capacitor is grounded by the timer as well, so each
# net then carries the same capacitance as in the tile's own session.
if {$flat} {
  set input [open $env(EDGE_TILE_SPEF)]
  set tile_spef [file rootname $env(EDGE_OUT)].spef
  set output [open $tile_spef w]
  set section ""
  set spef_names [dict create]
  set ports [dict create]
  set current ""
  while {[gets $input line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[string match {\*NAME_MAP*} $line]} {
      set section map
    } elseif {[string match {\*PORTS*} $line]} {
      set section ports
    } elseif {[string match {\*D_NET*} $line]} {
      set section net
      set current [lindex $words 1]
      if {[dict exists $spef_names $current]} {
        set current [dict get $spef_names $current]
      }
    } elseif {[string match {\*CAP*} $line]} {
      set section cap
    } elseif {[string match {\*RES*} $line] || [string match {\*END*} $line]} {
      set section net
    } elseif {$section eq "map" && [llength $words] == 2} {
      dict set spef_names {*}$words
    } elseif {$section eq "ports" && [llength $words] == 2} {
      dict set ports [lindex $words 0] 1
    } elseif {$section eq "cap" && [llength $words] == 4} {
      lassign $words index first second value
      if {[dict exists $ports $first] || [dict exists $ports $second]} {
        if {$current in [list $first $second]} {
          set node $current
        } else {
          set node [expr {[dict exists $ports $first] ? $second : $first}]
        }
        set line "$index $node $value"
      }
    }
    puts $output $line
  }
  close $input
  close $output

  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
  }
  file delete $tile_spef
}

# Every driver with a load must have its wire, or the two sides are not
# timed on the same parasitics.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found ([0-9]+) unannotated drivers[^\n]*\n(.*)Found ([0-9]+) partially} $annotation -> unannotated names partial]} {
  error "no parasitic annotation report"
}
set missing 0
foreach line [split $names \n] {
  set driver [string trim $line]
  if {$driver eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $driver]]
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      || [llength [get_ports -quiet -of_objects $net]]} {
    incr missing
  }
}
puts "drivers without parasitics: $unannotated, of them $missing with loads; partly annotated: $partial"
if {$missing || $partial} {
  error "$missing loaded drivers and $partial partly annotated drivers lack parasitics"
}

read_sdc $env(EDGE_SDC)

# Common path pessimism removal is turned off. With it on, the timer keeps
# one removal for each clock edge at a pin, taken from the register that
# sent the worst arrival there, so a pin where several tiles' outputs meet
# shows the slack with another tile's removal (up to 30 ps at the
# collector). Both sides share the top's tree down to the tile's clock pin,
# where the paths part, so the removal is the same on both sides.
set sta_crpr_enabled 0

# Pin slacks need the timing updated first.
report_checks -path_delay min_max > /dev/null

proc worst {pins property} {
  set worst ""
  foreach pin $pins {
    set value [get_property $pin $property]
    if {$value ne "" && ($worst eq "" || $value < $worst)} {
      set worst $value
    }
  }
  return [expr {$worst eq "" ? "-" : [format %.3f $worst]}]
}

proc latest {pins property} {
  set latest ""
  foreach pin $pins {
    set value [get_property $pin $property]
    if {$value ne "" && ($latest eq "" || $value > $latest)} {
      set latest $value
    }
  }
  return [expr {$latest eq "" ? "-" : [format %.3f $latest]}]
}

# Paths into a tile are read where they end (the model's pin, or the
# loads inside the routed tile), paths out of it at the loads in the top,
# which both designs share. A net inside a routed tile is found with the
# instance's brackets escaped, as the timer keeps them, and the port's bus
# bracket left as it is, since an escaped one matches no bus bit.
set table [open $env(EDGE_OUT) w]
foreach tile $tiles {
  set name [get_full_name $tile]
  set pattern [string map {[ \\[ ] \\]} $name]
  foreach pin [get_pins -of_objects $tile] {
    set direction [get_property $pin direction]
    set port [get_property $pin lib_pin_name]
    if {$port eq ""} {
      set port [lindex [split [get_full_name $pin] /] end]
    }
    set inside {}
    set outside {}
    set nets [get_nets -quiet -of_objects $pin]
    if {$flat} {
      lappend nets {*}[get_nets -quiet $pattern/$port]
    }
    foreach net $nets {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $load is_hierarchical]} {
          continue
        }
        if {[string first "$name/" [get_full_name $load]] == 0} {
          lappend inside $load
        } else {
          lappend outside $load
        }
      }
    }
    if {$direction eq "input"} {
      set ends [expr {$flat ? $inside : [list $pin]}]
    } else {
      set ends $outside
    }

    # A clock pin has no data check of its own, and its pin slack is that
    # of the registers behind it, so the clock's late and early arrival at
    # the pin (the first load inside a routed tile) is compared instead.
    set clocked 0
    foreach end $ends {
      if {[llength [get_property $end clocks]]} {
        set clocked 1
      }
    }
    if {$clocked} {
      puts $table [join [list $name $port clock [latest $ends arrival_max_rise] [worst $ends arrival_min_rise] [llength $ends]] \t]
      continue
    }
    puts $table [join [list $name $port $direction [worst $ends slack_max] [worst $ends slack_min] [llength $ends]] \t]
  }
}
close $table
