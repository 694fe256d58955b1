# Crosstalk estimate of a routed level in one mode at one corner, read only

set mode $env(CROSSTALK_MODE)
set corner $env(CROSSTALK_CORNER)
foreach name {CROSSTALK_DB CROSSTALK_SPEF CROSSTALK_SDC} {
  if {![file readable $env($name)]} {
    error "$name: cannot read $env($name)"
  }
}
foreach lib $env(CROSSTALK_MACRO_LIBS) {
  if {![file readable $lib]} {
    error "CROSSTALK_MACRO_LIBS: cannot read $lib"
  }
}
if {![info exists env(CROSSTALK_HOOK)] || ![file readable $env(CROSSTALK_HOOK)]} {
  error "no coupling settings for the place-and-route tool (CROSSTALK_HOOK)"
}
source flow/common/checks.tcl

# The hook defines coupling_plain, coupling_off, coupling_on and
# coupling_full, which set how the timer counts switching neighbours.
source $env(CROSSTALK_HOOK)

# design
foreach lib [concat $env(CROSSTALK_LIBS) $env(CROSSTALK_MACRO_LIBS)] {
  read_liberty $lib
}
read_db $env(CROSSTALK_DB)
set design [[ord::get_db_block] getName]
set ::clock_tree_built 1
read_constraints $env(CROSSTALK_SDC)
set_propagated_clock [all_clocks]
source $env(PLATFORM_DIR)/setRC.tcl
read_spef -keep_capacitive_coupling $env(CROSSTALK_SPEF)

# A driver with loads but no parasitics would hide its neighbours.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found ([0-9]+) unannotated drivers[^\n]*\n(.*)Found ([0-9]+) partially} $annotation -> count names partial]} {
  error "no parasitic annotation report"
}
set missing {}
foreach line [split $names \n] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set net [get_nets -of_objects [get_pins $name]]
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      || [llength [get_ports -quiet -of_objects $net]]} {
    lappend missing $name
  }
}
if {[llength $missing] || $partial} {
  error "[llength $missing] loaded drivers and $partial partly annotated drivers lack parasitics, such as [lrange $missing 0 4]"
}

# Net groups
# A group holds the nets that its start pins drive and the repeater chains
# behind them, up to the first cell that is not a buffer or inverter.
# Clock nets are left out, since no data path runs through them.
proc repeater_cone {pins} {
  set nets {}
  set seen {}
  while {[llength $pins]} {
    set next {}
    foreach pin $pins {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [dict exists $seen [get_full_name $net]]} {
        continue
      }
      dict set seen [get_full_name $net] 1
      if {[get_property $pin is_clock]} {
        continue
      }
      lappend nets $net
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[regexp {^(BUF|HB|INV)x?[0-9]} [get_property $cell ref_name]]} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
      }
    }
    set pins $next
  }
  return $nets
}

# The top reads its spine and result buses on their own. The tile reads
# the nets from its input ports and to its output ports, which face the
# top's wiring.
if {$design eq "garfish_bpi"} {
  set spine_cells [get_cells -quiet g_half*.u_spine.*]
  set result_cells [get_cells -quiet {g_half*.u_collector.* u_result_arbiter.*}]
  set tiles [get_cells -quiet -filter "ref_name == bpi_tile" *]
  if {![llength $spine_cells] || ![llength $result_cells] || ![llength $tiles]} {
    error "spine, collector, arbiter or tile cells not found"
  }
  set groups(spine) [repeater_cone [get_pins -of_objects $spine_cells -filter "direction == output"]]
  set result_starts [concat \
    [get_pins -of_objects $result_cells -filter "direction == output"] \
    [get_pins -of_objects $tiles -filter "direction == output && name =~ result_*"] \
    [get_ports {res_ready}]]
  set groups(result) [concat [repeater_cone $result_starts] [get_nets -of_objects [get_ports {res_*}]]]
  set group_names {spine result all}
} else {
  set groups(ports) [concat [repeater_cone [all_inputs -no_clocks]] [get_nets -of_objects [all_outputs]]]
  set group_names {ports all}
}
set groups(all) [get_nets *]
foreach group $group_names {
  set members($group) {}
  foreach net $groups($group) {
    dict set members($group) [get_full_name $net] 1
  }
  puts "$group: [dict size $members($group)] nets"
}

# Clock nets: every net that a clock pin drives or that reaches a clock pin
set clock_nets {}
foreach net [get_nets *] {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_clock]} {
      dict set clock_nets [get_full_name $net] 1
      break
    }
  }
}

# Readings
# The worst path to each endpoint, late and early, through each group
proc endpoint_paths {side through} {
  set options [list -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {$through ne ""} {
    lappend options -through $through
  }
  set ends {}
  foreach path [find_timing_paths {*}$options] {
    set clock [get_property $path startpoint_clock]
    set clock [expr {$clock eq "" ? "none" : [get_full_name $clock]}]
    dict set ends [get_full_name [get_property $path endpoint]] \
      [list [get_property $path arrival] [get_property $path slack] $clock]
  }
  return $ends
}

# Each driver's stage, from the input of its cell to the slowest load,
# late and early, for rising and falling edges
proc stage_delays {} {
  set stages {}
  foreach net [get_nets *] {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    lappend drivers {*}[get_ports -quiet -of_objects $net -filter "direction == input"]
    foreach driver $drivers {
      set figures {}
      foreach edge_rf {rise fall} {
        foreach side {max min} {
          set cell_delay {}
          foreach edge [get_timing_edges -to $driver] {
            lappend cell_delay [get_property $edge delay_${side}_$edge_rf]
          }
          set wire_delay {}
          foreach edge [get_timing_edges -from $driver] {
            lappend wire_delay [get_property $edge delay_${side}_$edge_rf]
          }
          set stage 0.0
          if {[llength $cell_delay]} {
            set stage [expr {$stage + [tcl::mathfunc::$side {*}$cell_delay]}]
          }
          if {[llength $wire_delay]} {
            set stage [expr {$stage + [tcl::mathfunc::$side {*}$wire_delay]}]
          }
          lappend figures $stage
        }
      }
      dict set stages [get_full_name $net] $figures
    }
  }
  return $stages
}

# Mean, earliest and latest register clock arrival of each clock
proc clock_figures {} {
  set figures {}
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set found [::clock_arrival::sinks $name]
    if {![dict size $found]} {
      continue
    }
    set times [dict values [lindex $found 1]]
    dict set figures $name [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
  }
  return $figures
}

proc failing_ends {ends} {
  set count 0
  dict for {end figures} $ends {
    if {[lindex $figures 1] < 0} {
      incr count
    }
  }
  return $count
}

proc worst_end {ends} {
  set worst ""
  set where none
  dict for {end figures} $ends {
    set slack [lindex $figures 1]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set where $end
    }
  }
  return [list $worst $where]
}

proc worst_slack_of {ends} {
  return [lindex [worst_end $ends] 0]
}

# The plain reading first, as a reference for coupling_off
coupling_plain
set plain [list [worst_slack -max] [worst_slack -min]]

foreach setting {off on} {
  coupling_$setting
  foreach group $group_names {
    set through [expr {$group eq "all" ? "" : $groups($group)}]
    foreach side {max min} {
      set paths($setting,$group,$side) [endpoint_paths $side $through]
      if {![dict size $paths($setting,$group,$side)]} {
        error "no $side paths through the $group nets with coupling $setting"
      }
    }
  }
  set stages($setting) [stage_delays]
  set clocks($setting) [clock_figures]
  if {![dict size $clocks($setting)]} {
    error "no register clock arrivals with coupling $setting"
  }
}

# windowed reading's worst paths
set stem $env(CROSSTALK_REPORTS)/${mode}_$corner
file mkdir $env(CROSSTALK_REPORTS)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $stem.on_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $stem.on_paths.txt

# The tool's full sign-off reading, for comparison, all nets only, with
# its worst paths
set full {}
foreach setting {off on} {
  coupling_full $setting
  lappend full [worst_slack -max] [worst_slack -min]
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $stem.full_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $stem.full_paths.txt

# A coupling_off that counts more than the plain reading would bias every
# change.
foreach side {max min} value $plain {
  set off [worst_slack_of $paths(off,all,$side)]
  if {abs($off - $value) > 0.01} {
    error [format "coupling off reads %.2f ps on the %s side against %.2f in the plain reading" $off $side $value]
  }
}

# Changes
# Path change: arrival of the worst path to the same endpoint from the same
# launching clock, on less off. Net change: the stage of the net's driver,
# on less off.
proc largest_change {before after sign} {
  set best ""
  set where ""
  dict for {key figures} $after {
    if {![dict exists $before $key]
        || [lindex [dict get $before $key] 2] ne [lindex $figures 2]} {
      continue
    }
    set change [expr {$sign * ([lindex $figures 0] - [lindex [dict get $before $key] 0])}]
    if {$best eq "" || $change > $best} {
      set best $change
      set where $key
    }
  }
  return [list [expr {$best eq "" ? "none" : $sign * $best}] $where]
}

set net_changes {}
dict for {net before} $stages(off) {
  if {![dict exists $stages(on) $net]} {
    continue
  }
  set after [dict get $stages(on) $net]
  set late [expr {max([lindex $after 0] - [lindex $before 0], [lindex $after 2] - [lindex $before 2])}]
  set early [expr {min([lindex $after 1] - [lindex $before 1], [lindex $after 3] - [lindex $before 3])}]
  lappend net_changes [list $net $late $early]
}

set summary [open $stem.summary.txt w]
puts $summary [format "%s %s %s plain reading: setup %.2f hold %.2f" $design $mode $corner {*}$plain]
puts $summary [format "%-7s %-6s %-6s %9s %9s %9s %9s %10s %10s %9s %9s %8s %8s" \
  corner mode group setup_off setup_on hold_off hold_on path_late path_early net_late net_early fail_max fail_min]
set worst_places {}
foreach group [concat $group_names clock] {
  if {$group eq "clock"} {
    set group_members $clock_nets
  } else {
    set group_members $members($group)
    set row [list $corner $mode $group]
    foreach side {max min} {
      lappend row [worst_slack_of $paths(off,$group,$side)] [worst_slack_of $paths(on,$group,$side)]
    }
    set late [largest_change $paths(off,$group,max) $paths(on,$group,max) 1]
    set early [largest_change $paths(off,$group,min) $paths(on,$group,min) -1]
  }
  set net_late {0 none}
  set net_early {0 none}
  foreach change $net_changes {
    lassign $change net late_change early_change
    if {![dict exists $group_members $net]} {
      continue
    }
    if {$late_change > [lindex $net_late 0]} {
      set net_late [list $late_change $net]
    }
    if {$early_change < [lindex $net_early 0]} {
      set net_early [list $early_change $net]
    }
  }
  set worst_nets($group) [list [lindex $net_late 1] [lindex $net_early 1]]
  if {$group eq "clock"} {
    set clock_changes [list [lindex $net_late 0] [lindex $net_early 0]]
    lappend worst_places "clock net_late [lindex $net_late 1]" "clock net_early [lindex $net_early 1]"
    continue
  }
  lappend row [lindex $late 0] [lindex $early 0] [lindex $net_late 0] [lindex $net_early 0] \
    [failing_ends $paths(on,$group,max)] [failing_ends $paths(on,$group,min)]
  puts $summary [format "%-7s %-6s %-6s %9.2f %9.2f %9.2f %9.2f %10.2f %10.2f %9.2f %9.2f %8d %8d" {*}$row]
  lappend worst_places "$group setup_on [lindex [worst_end $paths(on,$group,max)] 1]" \
    "$group hold_on [lindex [worst_end $paths(on,$group,min)] 1]" \
    "$group path_late [lindex $late 1]" "$group path_early [lindex $early 1]" \
    "$group net_late [lindex $net_late 1]" "$group net_early [lindex $net_early 1]"
}
puts $summary [format "%s %s full reading, all nets: setup %.2f off %.2f on, hold %.2f off %.2f on" \
  $mode $corner [lindex $full 0] [lindex $full 2] [lindex $full 1] [lindex $full 3]]

# Clocks: the register arrivals with coupling off and on, and the largest
# change in a clock net's stage
dict for {clock off} $clocks(off) {
  set on [dict get $clocks(on) $clock]
  puts $summary [format "clock %s: %d registers, mean arrival %.2f off %.2f on, spread %.2f off %.2f on" \
    $clock [lindex $off 3] [lindex $off 0] [lindex $on 0] \
    [expr {[lindex $off 2] - [lindex $off 1]}] [expr {[lindex $on 2] - [lindex $on 1]}]]
}
puts $summary [format "clock nets: %d, largest stage change %.2f late %.2f early" \
  [dict size $clock_nets] {*}$clock_changes]

# Bounds: the windowed reading of every path must meet setup at the slow
# corner and hold at the typical and fast corners.
set failed {}
set windowed_setup [worst_slack_of $paths(on,all,max)]
set windowed_hold [worst_slack_of $paths(on,all,min)]
if {$corner eq "ss"} {
  set verdict [expr {$windowed_setup >= 0 ? "pass" : "FAIL"}]
  puts $summary [format "bound %s %s setup >= 0: %.2f %s" $mode $corner $windowed_setup $verdict]
  if {$verdict ne "pass"} {
    lappend failed "setup"
  }
}
if {$corner in {tt ff}} {
  set verdict [expr {$windowed_hold >= 0 ? "pass" : "FAIL"}]
  puts $summary [format "bound %s %s hold >= 0: %.2f %s" $mode $corner $windowed_hold $verdict]
  if {$verdict ne "pass"} {
    lappend failed "hold"
  }
}
puts $summary "where:"
foreach place $worst_places {
  puts $summary "  $place"
}
close $summary

# every net's change, the largest late change first
set channel [open $stem.nets.txt w]
puts $channel "net late_change_ps early_change_ps groups"
foreach change [lsort -real -decreasing -index 1 $net_changes] {
  lassign $change net late_change early_change
  set in {}
  foreach group [lrange $group_names 0 end-1] {
    if {[dict exists $members($group) $net]} {
      lappend in $group
    }
  }
  if {[dict exists $clock_nets $net]} {
    lappend in clock
  }
  puts $channel [format "%s %.2f %.2f %s" $net $late_change $early_change [join $in ,]]
}
close $channel

# couplings of the nets with the largest changes
set names {}
foreach group [concat $group_names clock] {
  foreach net $worst_nets($group) {
    if {$net ne "none" && $net ni $names} {
      lappend names $net
    }
  }
}
report_net_couplings -digits 2 $names > $stem.couplings.txt

set channel [open $stem.summary.txt]
puts [read $channel]
close $channel
if {[llength $failed]} {
  error "crosstalk: the windowed $mode reading fails [join $failed { and }] at $corner, see $stem.summary.txt"
}
