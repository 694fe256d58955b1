# Scan flops and chains, edited in the database

# Plain flop and its scan twin. Both have QN only, so the data pins map
# one to one.
set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}

proc skipped {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Flops that get a scan twin: all but those that the patterns name.
proc scan_candidates {skip} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::scan_twins [[$inst getMaster] getName]] && ![skipped [$inst getName] $skip]} {
      lappend found $inst
    }
  }
  return $found
}

# Area that the swap adds, in square microns.
proc scan_growth {skip} {
  set db [ord::get_db]
  set micron [[$db getTech] getDbUnitsPerMicron]
  set growth 0.0
  foreach inst [scan_candidates $skip] {
    set plain [$inst getMaster]
    set twin [$db findMaster [dict get $::scan_twins [$plain getName]]]
    set growth [expr {$growth + ([$twin getWidth] - [$plain getWidth]) * double([$plain getHeight]) / $micron / $micron}]
  }
  return $growth
}

# Each flop is rebuilt under its own name as its twin, with the scan enable
# on SE; SI stays open until the chains are stitched.
proc swap_scan_flops {enable skip} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable] getNet]
  set swapped 0
  foreach inst [scan_candidates $skip] {
    set name [$inst getName]
    set twin [$db findMaster [dict get $::scan_twins [[$inst getMaster] getName]]]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $pins {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    if {$status ne "NONE"} {
      $scan setLocation {*}$location
      $scan setPlacementStatus $status
    }
    incr swapped
  }
  puts "scan flops: $swapped"
  return $swapped
}

# Orders the flops into as many chains as there are port pairs: bands by
# height with equal counts, and within a band a serpentine over rows, so
# that each chain starts and ends on the west side. Every link goes from QN
# to SI, so the data inverts at each flop; the chain file gives the order.
proc stitch_scan_chains {flops scan_ins scan_outs buffer row_height report} {
  set block [ord::get_db_block]
  set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set row [expr {round($row_height * $micron)}]
  set chains [llength $scan_ins]

  set placed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -integer -index 2 $placed]
  set count [llength $placed]

  set channel [open $report w]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $placed [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set base [lindex $band 0 2]
    set keyed {}
    foreach entry $band {
      lassign $entry inst x y
      set line [expr {($y - $base) / $row}]
      set along [expr {$line % 2 ? -$x : $x}]
      lappend keyed [list $inst $line $along]
    }
    set order [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]

    set previous [[$block findBTerm [lindex $scan_ins $chain]] getNet]
    puts $channel "chain $chain [lindex $scan_ins $chain] -> [lindex $scan_outs $chain]: [llength $order] flops"
    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      puts $channel "  [$inst getName]"
    }

    # the port's tie cell gives way to a buffer from the last flop
    set out_net [[$block findBTerm [lindex $scan_outs $chain]] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    set last [lindex $order end 0]
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] "scan_out_buffer_$chain"]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $out_net
    $driver setLocation {*}[$last getLocation]
    $driver setPlacementStatus PLACED
    puts "chain $chain: [llength $order] flops"
  }
  close $channel
}
