# Floorplan of the top: the APB strip, one half of the tiles, the patch
# buffer and the other half, in one row

source flow/garfish_bpi/setup.tcl
source flow/common/scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc um {dbu} {
  return [expr {double($dbu) / $::micron}]
}

proc dbu {um} {
  return [expr {round($um * $::micron)}]
}

# Rounds up to a multiple of the grid (database units).
proc snap_up {value grid} {
  return [expr {(($value + $grid - 1) / $grid) * $grid}]
}

# Instances of a master, in the order of their names.
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Grids
set tap_master [$db findMaster $env(TAP_CELL)]
set site [$tap_master getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
# Rows (0.27 um) and M4 tracks (0.048 um) meet every 2.16 um. Macros stand
# on such heights, so that their M4 pins land on the top's tracks.
set macro_grid [dbu $env(MACRO_GRID)]

# Tiles, numbered from the centre outward in each half
set tile_master [$db findMaster bpi_tile]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set tiles {}
foreach inst [instances_of bpi_tile] {
  if {![regexp {g_tile\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    error "tile instance [$inst getName] has no index"
  }
  dict set tiles $index $inst
}
set tile_count [dict size $tiles]
set half [expr {$tile_count / 2}]
if {$tile_count % 2 || $tile_count < 2} {
  error "an even number of tiles is needed, found $tile_count"
}

# Patch buffer
set ram_master [$db findMaster $env(RAM_MASTER)]
set ram_width [$ram_master getWidth]
set ram_height [$ram_master getHeight]
set rams [instances_of $env(RAM_MASTER)]
if {[llength $rams] != 6} {
  error "six SRAMs expected, found [llength $rams]"
}

# Outline
# The height follows the tile, with margins on the macro grid, and the width
# is eight times the height. What the APB strip, the tiles and their
# channels leave is the centre region, which must hold the patch buffer, so
# a centre region that is too narrow raises the height.
set channel [snap_up [dbu $env(TILE_CHANNEL)] $site_width]
set apb_strip [snap_up [dbu $env(APB_STRIP)] $site_width]
set south_margin [snap_up [dbu $env(TILE_MARGIN)] $macro_grid]
set ram_channel_a [snap_up [dbu $env(RAM_CHANNEL_A)] $site_width]
set ram_channel_b [snap_up [dbu $env(RAM_CHANNEL_B)] $site_width]
set ram_block [expr {$ram_channel_a + 3 * $ram_width + $ram_channel_b}]
set centre_least [expr {$ram_block + 2 * [dbu $env(CENTRE_SIDE)]}]
set row_span [expr {$apb_strip + $tile_count * $tile_width + ($tile_count - 2) * $channel}]

set height [snap_up [expr {$south_margin + $tile_height + [dbu $env(TILE_MARGIN)]}] $row_height]
set least_height [snap_up [expr {($row_span + $centre_least + 7) / 8}] $row_height]
if {$least_height > $height} {
  puts "centre region sets the height: [um $least_height] um"
  set height $least_height
}
set width [expr {8 * $height}]
set centre [expr {$width - $row_span}]
puts [format "die %.3f x %.3f um, tile %.3f x %.3f um, channel %.3f um, centre %.3f um" \
  [um $width] [um $height] [um $tile_width] [um $tile_height] [um $channel] [um $centre]]

initialize_floorplan -die_area [list 0 0 [um $width] [um $height]] \
  -core_area [list 0 0 [um $width] [um $height]] -site [$site getName]
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Tiles
# West tiles are mirrored, so that every tile's pins face the centre.
set pitch [expr {$tile_width + $channel}]
set centre_west [expr {$apb_strip + $half * $tile_width + ($half - 1) * $channel}]
set centre_east [expr {$centre_west + $centre}]
dict for {index inst} $tiles {
  set position [expr {$index % $half}]
  if {$index < $half} {
    set x [expr {$centre_west - $tile_width - $position * $pitch}]
    set orientation MY
  } else {
    set x [expr {$centre_east + $position * $pitch}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list [um $x] [um $south_margin]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Patch buffer
# Three columns of two: the first faces west into channel A, the second and
# third face each other across channel B, and each beat's pair of SRAMs
# (2k south, 2k+1 north) shares a column.
set ram_west [expr {$centre_west + (($centre - $ram_block) / 2 / $site_width) * $site_width}]
set columns [list \
  [list [expr {$ram_west + $ram_channel_a}] R0] \
  [list [expr {$ram_west + $ram_channel_a + $ram_width}] MY] \
  [list [expr {$ram_west + $ram_channel_a + 2 * $ram_width + $ram_channel_b}] R0]]
set ram_south [snap_up [dbu $env(RAM_SOUTH)] $macro_grid]
set ram_north [snap_up [expr {$ram_south + $ram_height + [dbu $env(RAM_GAP)]}] $macro_grid]
if {$ram_north + $ram_height > $height - [dbu $env(RAM_SOUTH)]} {
  error "the SRAM rows leave too little room at the north edge"
}
foreach inst $rams index {0 1 2 3 4 5} {
  lassign [lindex $columns [expr {$index / 2}]] x orientation
  set y [expr {$index % 2 ? $ram_north : $ram_south}]
  place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
check_macros

# Rows and taps
# Rows are cut around every macro with its keep-out. The rows in the
# channels are shorter than the tap pitch, and the stock tap insertion
# drops or skips them, so each row piece gets a tap at both ends and at
# least every tap pitch between.
cut_rows -halo_width_x $env(MACRO_HALO_X) -halo_width_y $env(MACRO_HALO_Y)
set tap_width [$tap_master getWidth]
set tap_pitch [dbu $env(TAP_PITCH)]
set taps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set left [$box xMin]
  set right [expr {[$box xMax] - $tap_width}]
  set spaces [expr {max(1, ($right - $left + $tap_pitch - 1) / $tap_pitch)}]
  set step [expr {(($right - $left) / $spaces / $site_width) * $site_width}]
  for {set count 0} {$count <= $spaces} {incr count} {
    set x [expr {$count == $spaces ? $right : $left + $count * $step}]
    set tap [odb::dbInst_create $block $tap_master "tap_[incr taps]"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus LOCKED
  }
}
puts "taps: $taps in [llength [$block getRows]] rows"

# Strips south of the tiles
# Between a tile and the south edge lie a few rows under the tile's own
# M1 to M5, so wires from cells there could leave only sideways or on M6.
# Placement blockages keep these rows empty apart from their taps, which
# stay for the cells in the channels' part of the same rows. The finish
# step removes the blockages, and fill then joins the n-well of the strips
# to the taps.
set strip_rows 0
dict for {index tile} $tiles {
  set strip [$tile getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [$strip yMin] || [$box xMax] <= [$strip xMin] || [$box xMin] >= [$strip xMax]} {
      continue
    }
    set edges {}
    foreach inst [$block getInsts] {
      if {[$inst getMaster] ne $tap_master} {
        continue
      }
      set tap [$inst getBBox]
      if {[$tap yMin] == [$box yMin] && [$tap xMax] > [$strip xMin] && [$tap xMin] < [$strip xMax]} {
        lappend edges [list [$tap xMin] [$tap xMax]]
      }
    }
    set left [$strip xMin]
    foreach edge [lsort -integer -index 0 $edges] {
      lassign $edge tap_left tap_right
      if {$tap_left > $left} {
        odb::dbBlockage_create $block $left [$box yMin] $tap_left [$box yMax]
      }
      set left [expr {max($left, $tap_right)}]
    }
    if {$left < [$strip xMax]} {
      odb::dbBlockage_create $block $left [$box yMin] [$strip xMax] [$box yMax]
    }
    incr strip_rows
  }
}
puts "rows south of the tiles blocked: $strip_rows"

# Scan flops
# The reset synchronizers stay plain flops.
set scan_growth [scan_growth $env(SCAN_SKIP)]
swap_scan_flops scan_en $env(SCAN_SKIP)
puts [format "scan flops add %.1f um2" $scan_growth]

# Power grid
source flow/garfish_bpi/grid.tcl

# Pins
# Jobs and results on the north edge of the centre region, with the core
# clock in the middle. Fill, scan inputs and test controls on its south
# edge. Chains 0 to 7 run from the centre outward, so their outputs leave
# at the south-west and south-east corners, beside chain 10 in the west.
# APB, pclk and presetn are on the west edge.
set middle [expr {$width / 2}]
set margin [dbu $env(MACRO_HALO_X)]
set centre_span [list [um [expr {$centre_west + $margin}]] [um [expr {$centre_east - $margin}]]]
set port_names [lmap port [get_ports *] {get_full_name $port}]
proc ports_like {patterns} {
  set found {}
  foreach name $::port_names {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return $found
}
set west_scan [concat $env(SCAN_APB_IN) $env(SCAN_APB_OUT) $env(SCAN_WEST_OUT)]
set east_scan $env(SCAN_EAST_OUT)
set south_ports [lmap name [ports_like {fill_* scan_* test_mode}] {
  expr {$name in $west_scan || $name in $east_scan ? [continue] : $name}
}]
set corner_reach [expr {$apb_strip + $tile_width}]

# Once a release has handed off the abstract, its pins stay where they
# are: PIN_PLACEMENT lists each signal pin's layer and shape in microns
# (written by scripts/pin_freeze.py from the released layout). Without
# it the pins are placed in the regions above.
proc place_frozen_pins {path} {
  set placed 0
  set header 0
  set file [open $path]
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {!$header} {
      if {$line ne "name,layer,x1,y1,x2,y2"} {
        error "pin placement $path: unexpected header '$line'"
      }
      set header 1
      continue
    }
    set fields [split $line ","]
    if {[llength $fields] != 6} {
      error "pin placement $path: cannot parse '$line'"
    }
    lassign $fields name layer x1 y1 x2 y2
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
      error "pin placement $path: the netlist has no port $name"
    }
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
      -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    incr placed
  }
  close $file
  set ports [llength [get_ports *]]
  set supplies [llength [get_ports -quiet {VDD VSS}]]
  if {$placed != $ports - $supplies} {
    error "pin placement $path: $placed pins placed, the netlist has [expr {$ports - $supplies}] signal ports"
  }
  puts "pins placed from $path: $placed"
}

if {[info exists env(PIN_PLACEMENT)] && $env(PIN_PLACEMENT) ne ""} {
  place_frozen_pins $env(PIN_PLACEMENT)
} else {
  place_pin -pin_name core_clk -layer M5 -location [list [um $middle] [um $height]] -force_to_die_boundary
  set_io_pin_constraint -region top:[join $centre_span -] -pin_names [ports_like {job_* res_* core_rst_n}]
  set_io_pin_constraint -region bottom:[join $centre_span -] -pin_names $south_ports
  set_io_pin_constraint -region bottom:0-[um $corner_reach] -pin_names $west_scan
  set_io_pin_constraint -region bottom:[um [expr {$width - $corner_reach}]]-[um $width] -pin_names $east_scan
  set_io_pin_constraint -region left:* -pin_names [ports_like {apb_* pclk presetn}]
  place_pins -hor_layers $env(PIN_LAYER_HORIZONTAL) -ver_layers $env(PIN_LAYER_VERTICAL)
}

set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)

write_db $env(RESULTS_DIR)/2_floorplan.odb
write_def $env(RESULTS_DIR)/2_floorplan.def
