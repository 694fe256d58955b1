# Plain SDC of one mode and corner, written from a level's final layout

set design $env(SDC_DESIGN)
set mode $env(SDC_MODE)
set corner $env(SDC_CORNER)

read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEF) $env(SDC_LEFS)] {
  read_lef $lef
}
foreach lib $env(SDC_LIBS) {
  read_liberty $lib
}
read_def $env(SDC_DEF)
read_spef $env(SDC_SPEF)

# The project's constraints, behind the built tree, as sign-off reads them
set ::clock_tree_built 1
read_sdc $env(SDC_SOURCE)
set_propagated_clock [all_clocks]

set written $env(SDC_OUT).written
write_sdc -digits 4 $written
set input [open $written]
set lines [split [read $input] \n]
close $input
file delete $written

# Early and late arrival of the clock's rising edge at a register's clock pin
proc clock_arrival {pin} {
  set pin [get_pins $pin]
  return [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# A delay against a reference register becomes a number against the clock
# port: an input is launched that much later, an output captured that much
# later. Sign-off's timer counts -max from the register's late arrival and
# -min from its early one, with no credit for the common clock path, so
# the numbers keep its slacks. The place-and-route tool takes the other
# side of a reference pin, which moved output slacks by 30 ps.
set references {}
set plain {}
foreach line $lines {
  if {[regexp {^(set_(?:input|output)_delay) (-?[0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
      $line -> command delay options pin ports]} {
    if {![dict exists $references $pin]} {
      dict set references $pin [clock_arrival $pin]
    }
    lassign [dict get $references $pin] early late
    foreach side {-max -min} arrival [list $late $early] {
      if {[regexp { -m(ax|in)\M} $options] && ![string match "* $side*" " $options"]} {
        continue
      }
      regsub { -m(ax|in)\M} $options {} rest
      set number [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
      lappend plain [format "%s %.4f %s %s -add_delay %s" $command $number \
        [string map {" -add_delay" ""} $rest] $side $ports]
    }
    continue
  }
  # The slow library's name would hold every corner to its driving cell.
  regsub { -library \S+} $line {} line
  lappend plain $line
}

set start [lsearch -regexp $plain {^current_design }]
if {$start < 0} {
  error "write_sdc gave no current_design line"
}
set output [open $env(SDC_OUT) w]
puts $output "# $design, $mode mode, [string toupper $corner] (ps, fF), $env(SDC_ORIGIN)"
puts $output [lindex $plain $start]
dict for {pin times} $references {
  puts $output [format "# Port delays include the clock arrival at %s, %.1f ps early and %.1f ps late." $pin {*}$times]
}
foreach line [lrange $plain $start+1 end] {
  if {[regexp {^\s*source\s} $line] || [regexp {[\s\{"]/[A-Za-z]} $line] || [string match {*-reference_pin*} $line]} {
    error "the written SDC still depends on the layout or a file: $line"
  }
  puts $output $line
}
close $output
