# garfish_bpi layout settings, read by the shell of each of the top's stages

# floorplan
TILE_CHANNEL=10
TILE_MARGIN=1.35
APB_STRIP=12
MACRO_GRID=2.16
MACRO_HALO_X=1.08
MACRO_HALO_Y=0.54
CENTRE_SIDE=10
RAM_MASTER=fakeram_256x64
RAM_CHANNEL_A=8
RAM_CHANNEL_B=12
RAM_SOUTH=12.96
RAM_GAP=1.08
TAP_PITCH=25
PIN_LAYER_HORIZONTAL=M4
PIN_LAYER_VERTICAL=M5
# every signal pin as release 1.0 handed it off
PIN_PLACEMENT=flow/garfish_bpi/pins.csv

# scan: chains 0 to 7 through the tiles, 8 and 9 for core_clk, 10 for pclk
SCAN_SKIP='u_core_reset.u_sync.* u_apb_reset.u_sync.*'
SCAN_CORE_IN='scan_in[8] scan_in[9]'
SCAN_CORE_OUT='scan_out[8] scan_out[9]'
SCAN_APB_IN='scan_in[10]'
SCAN_APB_OUT='scan_out[10]'
SCAN_WEST_OUT='scan_out[0] scan_out[1] scan_out[2] scan_out[3]'
SCAN_EAST_OUT='scan_out[4] scan_out[5] scan_out[6] scan_out[7]'
SCAN_BUFFER=BUFx2_ASAP7_75t_L
SCAN_COLUMN=10

# placement
MIN_ROUTING_LAYER=M2
MAX_ROUTING_LAYER=M7
PLACE_DENSITY=0.60
PORT_BUFFER=BUFx4_ASAP7_75t_L

# clock tree
TOP_CLOCK_SKEW=40
# The top's tree spans up to 500 um below a tap, so its buffers are SLVT.
CLOCK_BUFFERS='BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL'
CLOCK_ROOT_BUFFER=BUFx12_ASAP7_75t_SL
CLOCK_GATE_CELL=ICGx8DC_ASAP7_75t_SL
# Trunk on M6 and M7, a repeater at most every TRUNK_PITCH um
TRUNK_BUFFER=BUFx24_ASAP7_75t_SL
TRUNK_PITCH=160
TRUNK_LAYERS=M6-M7
# Trunk nets' width and spacing, multiples of each layer's own. The router
# wrote every wire of a double-width trunk as a default-width taper, which
# keeps neither width nor spacing, so the trunk keeps double spacing only.
TRUNK_NDR_WIDTH='*1'
TRUNK_NDR_SPACING='*2'
# Taps are matched with TRUNK_PAD_BUFFER, about TRUNK_PAD_DELAY ps each at
# SS, in at most TRUNK_PAD_ROUNDS rounds. A pad in front of a tile's clock
# pin drives the pin's large load and takes about TILE_PAD_DELAY ps once
# routed.
TRUNK_PAD_BUFFER=BUFx4_ASAP7_75t_L
TRUNK_PAD_DELAY=22
TRUNK_PAD_ROUNDS=3
TILE_PAD_DELAY=35

# ECO
# Output hold of the core ports, in the ECO, against the reference
# register (ps); the reason is given in the ECO script.
OUTPUT_HOLD_DELAY=-12
# The top's ECO read setup up to 10.2 ps better than sign-off on the same
# path, so setup counts as failed below 12 ps.
ECO_SETUP_GUARD=12
