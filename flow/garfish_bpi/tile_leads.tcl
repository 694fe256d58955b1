# Tile clock leads against the tile's timing model

# Clock tree path of the tile's model at an input slew: the mean of the
# min and max paths of a rising edge, which is how far the tile's own
# registers' mean arrival lies behind its clock pin.
proc model_clock_path {lib slew} {
  set file [open $lib]
  set text [read $file]
  close $file
  set paths {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}]
    if {![regexp $pattern $text -> template values]} {
      error "$lib has no ${kind}_clock_tree_path"
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]+)"\)}]
    if {![regexp $pattern $text -> index]} {
      error "$lib has no template $template"
    }
    set slews [split $index ,]
    set delays [split $values ,]
    set found [lindex $delays end]
    for {set step 1} {$step < [llength $slews]} {incr step} {
      set low [lindex $slews [expr {$step - 1}]]
      set high [lindex $slews $step]
      if {$slew <= $high} {
        set share [expr {max(0.0, ($slew - $low) / ($high - $low))}]
        set before [lindex $delays [expr {$step - 1}]]
        set found [expr {$before + $share * ([lindex $delays $step] - $before)}]
        break
      }
    }
    lappend paths $found
  }
  return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2}]
}

proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no core_clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc rising_slew {pin corner} {
  with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
  set values [regexp -all -inline {[0-9]+\.[0-9]+} $text]
  if {![llength $values]} {
    error "no slew at [get_full_name $pin]: $text"
  }
  return [tcl::mathfunc::max {*}$values]
}

# One line for each tile and corner: the pin's arrival, the registers'
# mean, the lead, and the model's clock tree path that the lead should
# equal.
proc write_tile_leads {file libs} {
  set report [open $file w]
  puts $report "corner tile pin_ps registers_ps lead_ps model_ps lead_minus_model_ps"
  foreach corner {ss ff} {
    set registers [mean_clock_arrival core_clk $corner]
    foreach pin [lsort -dictionary [lmap pin [get_pins */core_clk] {get_full_name $pin}]] {
      set arrival [clock_arrival [get_pins $pin] $corner]
      set model [model_clock_path [dict get $libs $corner] [rising_slew [get_pins $pin] $corner]]
      set lead [expr {$registers - $arrival}]
      puts $report [format "%s %s %.1f %.1f %.1f %.1f %.1f" $corner $pin $arrival $registers $lead $model [expr {$lead - $model}]]
    }
  }
  close $report
}
