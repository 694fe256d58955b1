# Checks and bookkeeping of the ECO stage

# Extracts the routed wires and reads them into every scene of both modes.
proc eco_read_parasitics {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach scene [get_scenes] {
    read_spef -corner [get_name $scene] $spef
  }
}

# Prints setup, hold and the limits of each mode at every corner, writes
# the worst paths, and returns the failed checks as {mode check} pairs.
# Setup fails below ECO_SETUP_GUARD, the most by which this session's
# timing was seen to read better than sign-off's at the level.
proc eco_check {reports step} {
  set failed {}
  foreach mode {func shift} {
    set_mode $mode
    set scenes [lmap scene [get_scenes -modes $mode] {get_name $scene}]
    foreach scene $scenes {
      set setup [worst_slack -max -scene $scene]
      set hold [worst_slack -min -scene $scene]
      puts [format "eco %s %s %s: setup %.2f tns %.2f, hold %.2f tns %.2f" $step $mode [lindex [split $scene _] end] \
        $setup [total_negative_slack -max -scene $scene] $hold [total_negative_slack -min -scene $scene]]
      if {$setup < $::env(ECO_SETUP_GUARD)} {
        lappend failed [list $mode setup]
      }
      if {$hold < 0} {
        lappend failed [list $mode hold]
      }
    }

    set prefix $reports/5_eco_${step}_$mode
    report_checks -scenes $scenes -path_delay max -group_path_count 5 > ${prefix}_setup.txt
    report_checks -scenes $scenes -path_delay min -group_path_count 5 > ${prefix}_hold.txt
    report_check_types -scenes $scenes -max_slew -max_capacitance -max_fanout -violators > ${prefix}_limits.txt
    set channel [open ${prefix}_limits.txt]
    set limits [regexp -all {VIOLATED} [read $channel]]
    close $channel
    puts "eco $step $mode: $limits slew, capacitance or fanout violations"
    if {$limits} {
      lappend failed [list $mode limits]
    }
  }
  return [lsort -unique $failed]
}

# The windowed crosstalk reading of each mode: setup at SS and hold at TT
# and FF must meet their margins. Returns the misses as {mode check} pairs,
# with the checks coupled_setup and coupled_hold.
proc eco_check_coupled {reports step} {
  if {![info exists ::env(CROSSTALK_HOOK)] || ![file readable $::env(CROSSTALK_HOOK)]} {
    error "eco: no coupling settings for the windowed reading (CROSSTALK_HOOK)"
  }
  source $::env(CROSSTALK_HOOK)
  set failed {}
  coupling_on
  foreach mode {func shift} {
    set_mode $mode
    eco_hold_test_ports $mode 1
    foreach scene [lmap scene [get_scenes -modes $mode] {get_name $scene}] {
      set corner [lindex [split $scene _] end]
      set setup [worst_slack -max -scene $scene]
      set hold [worst_slack -min -scene $scene]
      puts [format "eco %s %s %s windowed: setup %.2f tns %.2f, hold %.2f tns %.2f" $step $mode $corner \
        $setup [total_negative_slack -max -scene $scene] $hold [total_negative_slack -min -scene $scene]]
      if {$corner eq "ss" && $setup < $::env(CROSSTALK_SETUP_MARGIN)} {
        lappend failed [list $mode coupled_setup]
      }
      if {$corner in {tt ff} && $hold < $::env(CROSSTALK_HOLD_CHECK)} {
        lappend failed [list $mode coupled_hold]
      }
    }
    set scenes [lmap scene [get_scenes -modes $mode] {get_name $scene}]
    set prefix $reports/5_eco_${step}_${mode}_windowed
    report_checks -scenes $scenes -path_delay max -group_path_count 5 > ${prefix}_setup.txt
    report_checks -scenes $scenes -path_delay min -group_path_count 5 > ${prefix}_hold.txt
    eco_hold_test_ports $mode 0
  }
  coupling_plain
  return [lsort -unique $failed]
}

# A level whose functional mode leaves its test ports free in the layout
# steps names them in eco_held_in_func. The windowed reading holds them at
# 0 there, as the constraints and sign-off do, since switching neighbours
# only count on signals that toggle at speed.
proc eco_hold_test_ports {mode held} {
  if {$mode ne "func" || ![info exists ::eco_held_in_func]} {
    return
  }
  if {$held} {
    set_case_analysis 0 [get_ports $::eco_held_in_func]
  } else {
    unset_case_analysis [get_ports $::eco_held_in_func]
  }
}

# Repairs of a round. They time with switching neighbours, which reads
# later than plain timing on the late side and earlier on the early side,
# so what meets it meets plain timing too, and hold repair sees the
# windowed setup slack that its delay cells would take. Setup repair swaps
# thresholds first, since a cell's twin of another threshold has the same
# pins and needs no new wires, then sizes, and buffers last.
proc eco_repair {failed} {
  source $::env(CROSSTALK_HOOK)
  coupling_repair
  foreach mode [eco_modes $failed limits] {
    set_mode $mode
    repair_design
  }
  set guard [expr {max($::env(ECO_SETUP_GUARD), $::env(CROSSTALK_SETUP_MARGIN))}]
  foreach mode [eco_modes $failed {setup coupled_setup}] {
    set_mode $mode
    eco_hold_test_ports $mode 1
    foreach sequence {{vt_swap} {size vt_swap} {size vt_swap buffer}} {
      repair_timing -setup -sequence $sequence -setup_margin $::env(SETUP_MARGIN)
      if {[eco_worst_setup $mode] >= $guard} {
        break
      }
    }
    eco_hold_test_ports $mode 0
  }

  # Hold repair can only add delay cells, so it has no sizing pass.
  foreach mode [eco_modes $failed {hold coupled_hold}] {
    set_mode $mode
    repair_timing -hold -hold_margin [expr {max($::env(CROSSTALK_HOLD_MARGIN), $::env(CROSSTALK_HOLD_CHECK) + 2)}] -skip_cell_moves
  }
  coupling_plain
}

# Master, place and orientation of every cell, and the pins of every
# signal net, to tell afterwards what the repair changed
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets [$net getName] [eco_net_pins $net]
  }
  return [list $cells $nets]
}

proc eco_net_pins {net} {
  set pins [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

# Cells added, resized or moved since the snapshot, and the nets to route
# again: those on such a cell and those whose pins changed
proc eco_changes {snapshot} {
  lassign $snapshot cells nets
  set block [ord::get_db_block]
  set changes [dict create added {} resized {} swapped {} moved {} nets {}]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      set kind added
    } else {
      lassign [dict get $cells $name] master location orient
      if {[[$inst getMaster] getName] ne $master && [eco_twins [$inst getMaster] $master]} {
        set kind swapped
        dict lappend changes $kind $name
        continue
      } elseif {[[$inst getMaster] getName] ne $master} {
        set kind resized
      } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        set kind moved
      } else {
        continue
      }
    }
    dict lappend changes $kind $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [eco_net_pins $net]} {
      dict set touched $name 1
    }
  }
  dict set changes nets [lsort [dict keys $touched]]
  return $changes
}

# Two masters are threshold twins when their names differ only in the last
# field and their outlines match; their pins lie alike, so the wires stay.
proc eco_twins {master name} {
  set other [[ord::get_db] findMaster $name]
  if {$other eq "NULL"} {
    return 0
  }
  regsub {_[^_]*$} [$master getName] {} stem
  regsub {_[^_]*$} $name {} other_stem
  expr {$stem eq $other_stem && [$master getWidth] == [$other getWidth]
    && [$master getHeight] == [$other getHeight]}
}

# Holds every cell that the repair left alone while the new and resized
# ones are legalized, so that only those move.
proc eco_legalize {snapshot} {
  set cells [lindex $snapshot 0]
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
        && ([lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
            || [eco_twins [$inst getMaster] [lindex [dict get $cells $name] 0]])} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# The wires of touched nets are destroyed before the incremental route,
# so that the router does not start from wires that miss the moved or
# resized pins.
proc eco_clear_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Worst setup slack of a mode at either corner
proc eco_worst_setup {mode} {
  set_mode $mode
  tcl::mathfunc::min {*}[lmap scene [get_scenes -modes $mode] {worst_slack -max -scene [get_name $scene]}]
}

# Modes in which one of the checks failed
proc eco_modes {failed checks} {
  set modes {}
  foreach item $failed {
    if {[lindex $item 1] in $checks && [lindex $item 0] ni $modes} {
      lappend modes [lindex $item 0]
    }
  }
  return $modes
}

proc eco_router_violations {report} {
  set channel [open $report]
  set count [regexp -all {violation type} [read $channel]]
  close $channel
  return $count
}
