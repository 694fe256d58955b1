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
