# Tile floorplan

source flow/bpi_tile/setup.tcl
source flow/common/scan.tcl

# Core width from the cells' area with their scan twins, at the planned
# utilization over the tile's fixed height
set block [ord::get_db_block]
set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
set scan_area [scan_growth $env(SCAN_SKIP)]
set margin $env(CORE_MARGIN)
set core_height [expr {$env(DIE_HEIGHT) - 2 * $margin}]
set core_width [expr {($cell_area + $scan_area) / ($env(CORE_UTILIZATION) / 100.0) / $core_height}]
set die_width [expr {ceil(($core_width + 2 * $margin) / 0.432) * 0.432}]
puts [format "cells %.1f um2, scan %.1f um2, die %.3f x %.3f um" $cell_area $scan_area $die_width $env(DIE_HEIGHT)]

initialize_floorplan -site $env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $env(DIE_HEIGHT)] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$env(DIE_HEIGHT) - $margin}]]
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) \
  -clock $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)

source flow/bpi_tile/scan_swap.tcl

# Pins on the west edge, which faces the centre, with the clock fixed at
# mid-height. The others are placed again once the cells are.
place_pin -pin_name core_clk -layer $env(PIN_LAYER) -location [list 0 [expr {$env(DIE_HEIGHT) / 2}]] \
  -pin_size {0.096 0.024} -force_to_die_boundary
set_io_pin_constraint -region left:* -pin_names [get_ports -filter "name != core_clk" *]
place_pins -hor_layers $env(PIN_LAYER) -ver_layers $env(SUPPLY_PIN_LAYER) -min_distance 2 -min_distance_in_tracks -random

# taps
tapcell -distance $env(TAP_DISTANCE) -tapcell_master $env(TAP_CELL) -endcap_master $env(TAP_CELL)

source flow/bpi_tile/fences.tcl
source flow/bpi_tile/pdn.tcl
check_macros

write_db $env(RESULTS_DIR)/2_floorplan.odb
write_def $env(RESULTS_DIR)/2_floorplan.def
