# garfish_bpi layout settings

# floorplan
export TILE_CHANNEL = 10
export TILE_MARGIN = 1.35
export APB_STRIP = 12
export MACRO_GRID = 2.16
export MACRO_HALO_X = 1.08
export MACRO_HALO_Y = 0.54
export CENTRE_SIDE = 10
export RAM_MASTER = fakeram_256x64
export RAM_CHANNEL_A = 8
export RAM_CHANNEL_B = 12
export RAM_SOUTH = 12.96
export RAM_GAP = 1.08
export TAP_CELL = TAPCELL_ASAP7_75t_L
export TAP_PITCH = 25
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5

# scan: chains 0 to 7 through the tiles, 8 and 9 for core_clk, 10 for pclk
export SCAN_SKIP = u_core_reset.u_sync.* u_apb_reset.u_sync.*
export SCAN_CORE_IN = scan_in[8] scan_in[9]
export SCAN_CORE_OUT = scan_out[8] scan_out[9]
export SCAN_APB_IN = scan_in[10]
export SCAN_APB_OUT = scan_out[10]
export SCAN_WEST_OUT = scan_out[0] scan_out[1] scan_out[2] scan_out[3]
export SCAN_EAST_OUT = scan_out[4] scan_out[5] scan_out[6] scan_out[7]
export SCAN_BUFFER = BUFx2_ASAP7_75t_L
export SCAN_COLUMN = 10

# placement
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.60
export PORT_BUFFER = BUFx4_ASAP7_75t_L

# clock tree and repair; the tree's cells, clock wire layer, margins and
# the router's settings are the tile's
export TOP_CLOCK_SKEW = 40

# finish: the SRAMs come as abstracts only
export GDS_ALLOW_EMPTY = fakeram.*
