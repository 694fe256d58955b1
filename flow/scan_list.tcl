# Scan chains of a level as its final layout wires them

read_db $env(SCAN_DB)
set block [ord::get_db_block]

# Chains of a hardened block that the level's chains pass through:
# {chain {flops inverting}}, from the block's own list
set block_chains {}
if {$env(SCAN_BLOCK_LIST) ne ""} {
  set input [open $env(SCAN_BLOCK_LIST)]
  set chain -1
  foreach line [split [read $input] \n] {
    if {[regexp {^chain (\d+): \S+ -> \S+, \d+ flops, clock \S+, (true|inverted)} $line -> chain sense]} {
      dict set block_chains $chain [list {} [expr {$sense eq "inverted"}]]
    } elseif {[regexp {^  (\S+)$} $line -> flop] && $chain >= 0} {
      set entry [dict get $block_chains $chain]
      dict set block_chains $chain [list [concat [lindex $entry 0] [list $flop]] [lindex $entry 1]]
    }
  }
  close $input
}

proc is_repeater {master} {
  regexp {^(BUF|INV|HB|CKINV)} [$master getName]
}

# Chain elements that a net reaches through buffers and inverters:
# {kind object inverted}, kind flop, block or port
proc reached {net inverted} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
      lappend found [list port $bterm $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDF* [$master getName]]} {
      lappend found [list flop $iterm $inverted]
    } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin]} {
      lappend found [list block $iterm $inverted]
    } elseif {[is_repeater $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[reached $out [expr {$inverted ^ [string match *INV* [$master getName]]}]]
      }
    }
  }
  return $found
}

# The clock port that drives a clock pin, back through the tree and its gates
proc clock_port {net} {
  if {[info exists ::clock_of($net)]} {
    return $::clock_of($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        foreach name {A CLK} {
          set input [$inst findITerm $name]
          if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set port [clock_port [$input getNet]]
            break
          }
        }
      }
    }
  }
  set ::clock_of($net) $port
  return $port
}

set ins {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend ins [list $index $bterm]
  }
}

set output [open $env(SCAN_OUT) w]
puts $output "# $env(SCAN_DESIGN) scan chains, $env(SCAN_ORIGIN)"
puts $output "# Each flop's QN feeds the next SI, so every flop inverts the data."
foreach entry [lsort -integer -index 0 $ins] {
  lassign $entry index bterm
  set net [$bterm getNet]
  set inverted 0
  set flops {}
  set clocks {}
  set end ""
  while {$end eq ""} {
    set next [reached $net $inverted]
    if {[llength $next] != 1} {
      error "scan_in\[$index\]: after [llength $flops] flops the chain reaches [llength $next] elements"
    }
    lassign [lindex $next 0] kind object inverted
    switch $kind {
      port {
        set end [$object getName]
      }
      flop {
        set inst [$object getInst]
        lappend flops [$inst getName]
        set clock [clock_port [[$inst findITerm CLK] getNet]]
        if {$clock ni $clocks} {
          lappend clocks $clock
        }
        set inverted [expr {!$inverted}]
        set net [[$inst findITerm QN] getNet]
      }
      block {
        set inst [$object getInst]
        regexp {\[(\d+)\]} [[$object getMTerm] getName] -> inner
        lassign [dict get $block_chains $inner] inner_flops inner_inverted
        foreach flop $inner_flops {
          lappend flops [$inst getName]/$flop
        }
        set clock [clock_port [[$inst findITerm core_clk] getNet]]
        if {$clock ni $clocks} {
          lappend clocks $clock
        }
        set inverted [expr {$inverted ^ $inner_inverted}]
        set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
      }
    }
  }
  puts $output [format "chain %d: scan_in\[%d\] -> %s, %d flops, clock %s, %s" $index $index $end \
    [llength $flops] [join $clocks +] [expr {$inverted ? "inverted" : "true"}]]
  foreach flop $flops {
    puts $output "  $flop"
  }
}
close $output
