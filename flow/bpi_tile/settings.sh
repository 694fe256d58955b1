# bpi_tile layout settings, read by the shell of each of the tile's stages

# floorplan
DIE_HEIGHT=115.02
CORE_UTILIZATION=58
CORE_MARGIN=1.08
PLACE_SITE=asap7sc7p5t
PIN_LAYER=M4
TAP_DISTANCE=25
REGFILE_CENTRE=0.5
PIPE_UTILIZATION=66

# grid
SUPPLY_PIN_LAYER=M5
STRAP_PITCH=5.4

# scan
SCAN_CHAINS=4
SCAN_SKIP=

# placement and repair
MIN_ROUTING_LAYER=M2
MAX_ROUTING_LAYER=M5
PLACE_DENSITY=0.64
PORT_BUFFER=BUFx2_ASAP7_75t_L
SLVT_SUFFIX=_SL
SLVT_MAX_PERCENT=28

# clock tree
# Input hold is repaired against -10 ps, 30 ps under the constraints, for
# the reason given in the clock tree script.
INPUT_HOLD_DELAY=-10
# The leaf nets' spacing, by layer, as multiples of each layer's own. At
# double spacing on M3 the tile's global route asked for 76% of the tracks
# and detailed routing did not close.
CLOCK_LEAF_NDR_SPACING='M2:M3 *1 M4:M5 *2'

# Setup repair after the tree and on global routes keeps this much (ps)
# beyond SETUP_MARGIN for the neighbours that switch with a path once the
# wires are drawn. Global routes give no useful reading of them, and the
# divide unit's scan flops, the only size of their kind, lose up to 100 ps
# to coupling on their long outputs.
COUPLING_SETUP_ALLOWANCE=60

# ECO
# The tile's ECO times its own extraction, which reads more wire than
# sign-off's, so it is stricter than sign-off and needs no guard.
ECO_SETUP_GUARD=0
