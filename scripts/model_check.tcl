# Port timing of a level, either routed (netlist and SPEF) or as its
# Liberty model, for the model check

foreach lib $env(MC_LIBS) {
  read_liberty $lib
}
read_verilog $env(MC_NETLIST)
link_design $env(MC_DESIGN)
if {$env(MC_SPEF) ne ""} {
  read_spef $env(MC_SPEF)
}
read_sdc $env(MC_SDC)

proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return [list - -]
  }
  set path [lindex $paths 0]
  return [list [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

set table [open $env(MC_OUT) w]

set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}

# Every data port, both checks
foreach port [get_ports *] {
  if {[get_full_name $port] in $clock_ports} {
    continue
  }
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  lassign [worst max $through $port] setup setup_end
  lassign [worst min $through $port] hold hold_end
  puts $table [join [list port $name $direction $setup $hold $setup_end $hold_end] \t]
}

# Clock pins: slew at the port, and the arrival at the registers behind it
# counted from the port. The timer puts the driving cell's delay, which the
# model leaves to its user, on the port's net, so we count from the
# arrival at the net's loads.
foreach clock [all_clocks] {
  set source [lindex [get_property $clock sources] 0]
  set slew [get_property $source slew_max_rise]
  set source_early {}
  set source_late {}
  foreach load [get_pins -of_objects [get_nets [get_full_name $source]]] {
    lappend source_early [get_property $load arrival_min_rise]
    lappend source_late [get_property $load arrival_max_rise]
  }
  set source_early [tcl::mathfunc::min {*}$source_early]
  set source_late [tcl::mathfunc::max {*}$source_late]
  set early {}
  set late {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set low [get_property $pin arrival_min_rise]
    set high [get_property $pin arrival_max_rise]
    if {$low eq "" || $high eq ""} {
      continue
    }
    lappend early [expr {$low - $source_early}]
    lappend late [expr {$high - $source_late}]
  }
  if {[llength $early]} {
    set middle [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / 2.0 / [llength $early]}]
    puts $table [join [list clock [get_full_name $source] $slew [llength $early] \
      [format %.3f [tcl::mathfunc::min {*}$early]] [format %.3f [tcl::mathfunc::max {*}$late]] [format %.3f $middle]] \t]
  } else {
    puts $table [join [list clock [get_full_name $source] $slew 0 - - -] \t]
  }
}
close $table
