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

# Worst path of one side: slack, endpoint, and what bounds it, a clock
# (clock), a path delay into a timing check (path) or a path delay into a
# pin without one (open). A path delay also gives the time it uses, the
# arrival plus the end's setup or hold.
proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return [list - - - -]
  }
  set path [lindex $paths 0]
  set bound clock
  set used -
  if {[$path is_path_delay]} {
    set bound [expr {[$path target_clk] eq "NULL" ? "open" : "path"}]
    set used [format %.3f [expr {([$path data_arrival_time] + [$path margin]) * 1e12}]]
  }
  return [list [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]] $bound $used]
}

set table [open $env(MC_OUT) w]

set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}

# Slew at every input, which the model session gives the routed one
foreach port [all_inputs] {
  set slews {}
  foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
    lappend slews [get_property $port $property]
  }
  puts $table [join [list slew [get_full_name $port] {*}$slews] \t]
}

# Every data port, both checks
foreach port [get_ports *] {
  if {[get_full_name $port] in $clock_ports} {
    continue
  }
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  lassign [worst max $through $port] setup setup_end setup_bounded setup_used
  lassign [worst min $through $port] hold hold_end hold_bounded hold_used
  puts $table [join [list port $name $direction $setup $hold $setup_end $hold_end \
    $setup_bounded $setup_used $hold_bounded $hold_used] \t]
}

# Clock pins: slew at the port, and the arrival at the registers behind it.
# Both sessions drive the port with an ideal ramp, so the arrival counts
# from the port. A macro with clock tree paths of its own (MC_TREE_CELLS)
# gets its pin's slews and arrivals listed, since its registers lie
# behind the pin by those paths.
set tree_cells [expr {[info exists env(MC_TREE_CELLS)] ? $env(MC_TREE_CELLS) : {}}]
foreach clock [all_clocks] {
  set source [lindex [get_property $clock sources] 0]
  set slews [list [get_property $source slew_min_rise] [get_property $source slew_max_rise]]
  set early {}
  set late {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set low [get_property $pin arrival_min_rise]
    set high [get_property $pin arrival_max_rise]
    if {$low eq "" || $high eq ""} {
      continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell in $tree_cells} {
      puts $table [join [list macro [get_full_name $source] [get_full_name $pin] $cell [get_property $pin lib_pin_name] \
        [get_property $pin slew_min_rise] [get_property $pin slew_max_rise] $low $high] \t]
      continue
    }
    lappend early $low
    lappend late $high
  }
  if {[llength $early]} {
    puts $table [join [list clock [get_full_name $source] {*}$slews [llength $early] \
      [format %.3f [tcl::mathfunc::min {*}$early]] [format %.3f [tcl::mathfunc::max {*}$late]]] \t]
  } else {
    puts $table [join [list clock [get_full_name $source] {*}$slews 0 - -] \t]
  }
}
close $table
