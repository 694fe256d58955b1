# Slack at every endpoint of a level, timed from its hand-off files alone

foreach name {PORT_NETLIST PORT_SPEF PORT_SDC} {
  if {![file readable $env($name)]} {
    error "$name: cannot read $env($name)"
  }
}

foreach lib $env(PORT_LIBS) {
  read_liberty $lib
}
read_verilog $env(PORT_NETLIST)
link_design $env(PORT_DESIGN)
read_spef $env(PORT_SPEF)

# The comparison counts every message between these two lines. The
# project's own constraints, read as reference, need the built tree.
set ::clock_tree_built 1
puts "constraints: begin"
read_sdc $env(PORT_SDC)
puts "constraints: end"

# Worst path into every endpoint, at both sides
set table [open $env(PORT_OUT) w]
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    puts $table [join [list $side [format %.4f [get_property $path slack]] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]] \t]
  }
}

# Worst path from every input and to every output
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set through [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 $through $port]
    if {[llength $paths]} {
      puts $table [join [list port $side [format %.4f [get_property [lindex $paths 0] slack]] $name] \t]
    }
  }
}
close $table
