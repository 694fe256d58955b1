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
if {$flat} {
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $env(EDGE_TILE_SPEF)
  }
}
read_sdc $env(EDGE_SDC)

# Pin slacks need the timing updated first.
report_checks -path_delay min_max > /dev/null

proc worst {pins property} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "-" : [format %.3f $worst]}]
}

# Paths into a tile are read where they end (the model's pin, or the
# loads inside the routed tile), paths out of it at the loads in the top,
# which both designs share.
set table [open $env(EDGE_OUT) w]
foreach tile $tiles {
  set name [get_full_name $tile]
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
      lappend nets {*}[get_nets -quiet [string map {[ \\[ ] \\]} $name/$port]]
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
    puts $table [join [list $name $port $direction [worst $ends slack_max] [worst $ends slack_min] [llength $ends]] \t]
  }
}
close $table
