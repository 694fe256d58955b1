# bpi_tile layout settings

# floorplan
export DIE_HEIGHT = 115.02
export CORE_UTILIZATION = 58
export CORE_MARGIN = 1.08
export PLACE_SITE = asap7sc7p5t
export PIN_LAYER = M4
export TAP_CELL = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25
export REGFILE_CENTRE = 0.5
export PIPE_UTILIZATION = 66

# grid
export SUPPLY_PIN_LAYER = M5
export STRAP_PITCH = 5.4

# scan
export SCAN_CHAINS = 4
export SCAN_SKIP =

# placement and repair
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export PLACE_DENSITY = 0.64
export PORT_BUFFER = BUFx2_ASAP7_75t_L
export SLVT_SUFFIX = _SL
export SLVT_MAX_PERCENT = 28

# clock tree
export CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CLOCK_ROOT_BUFFER = BUFx12_ASAP7_75t_L
export CLOCK_WIRE_LAYER = M5
export SETUP_MARGIN = 15
export HOLD_MARGIN = 10
# Input hold is repaired against -10 ps, 30 ps under the constraints, for
# the reason given in the clock tree script.
export INPUT_HOLD_DELAY = -10

# routing
export ROUTE_ADJUSTMENT = 0.25
export LAYOUT_THREADS = 8
export ROUTE_ITERATIONS = 40
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L \
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL
