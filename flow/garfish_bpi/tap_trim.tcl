# Tap trim of the routed top
# The clock step matches the trunk's taps on estimated wires, which put
# the long trunk wires to the channel taps about 80 ps slower than their
# extraction. A tap that got pads for it, such as the centre's, then
# clocks its registers late once routed. On the extracted wires, a tap
# whose registers trail those of the taps without pads by more than half a
# pad's delay loses that many pads, nearest the tap first.

proc tap_cell_of {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match clktap_* [$driver getName]]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}
proc tap_pads {tap} {
  set pads {}
  set net [[$tap findITerm A] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clktrunk_pad* [$driver getName]]} {
      return $pads
    }
    lappend pads $driver
    set net [[$driver findITerm A] getNet]
  }
}

# Trims the taps, writes the report and returns the nets to route again.
proc trim_taps {report} {
  set block [ord::get_db_block]
  set tap_times [dict create]
  dict for {pin time} [dict get [::clock_arrival::sinks core_clk] ss] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set tap [tap_cell_of [[$inst findITerm [get_property $pin lib_pin_name]] getNet]]
    if {$tap ne ""} {
      dict lappend tap_times [$tap getName] $time
    }
  }
  set free {}
  dict for {name times} $tap_times {
    if {![llength [tap_pads [$block findInst $name]]]} {
      lappend free {*}$times
    }
  }
  set target [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
  set trimmed {}
  set trim_report [open $report w]
  puts $trim_report "tap registers_ps target_ps pads removed"
  foreach name [lsort -dictionary [dict keys $tap_times]] {
    set tap [$block findInst $name]
    set times [dict get $tap_times $name]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set pads [tap_pads $tap]
    set count 0
    if {[llength $pads]} {
      set step [expr {[clock_arrival [get_pins [[lindex $pads 0] getName]/Y] ss] \
        - [clock_arrival [get_pins [[lindex $pads 0] getName]/A] ss]}]
      set count [expr {min([llength $pads], max(0, round(($mean - $target) / $step)))}]
    }
    puts $trim_report [format "%s %.1f %.1f %d %d" $name $mean $target [llength $pads] $count]
    foreach pad [lrange $pads 0 [expr {$count - 1}]] {
      set input [[$pad findITerm A] getNet]
      set output [[$pad findITerm Y] getNet]
      $input setDoNotTouch 0
      $output setDoNotTouch 0
      $tap setDoNotTouch 0
      $pad setDoNotTouch 0
      [$tap findITerm A] disconnect
      [$pad findITerm A] disconnect
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $output
      [$tap findITerm A] connect $input
      $input setDoNotTouch 1
      $tap setDoNotTouch 1
      lappend trimmed [$input getName]
    }
  }
  close $trim_report
  puts "tap trim: [llength $trimmed] pads removed"
  return $trimmed
}
