# Layout settings that both levels share, read by the shell of each layout
# stage ahead of the level's own

# cells
TAP_CELL=TAPCELL_ASAP7_75t_L
FILL_CELLS='FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL'

# clock tree and repair
CLOCK_BUFFERS='BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L'
CLOCK_ROOT_BUFFER=BUFx12_ASAP7_75t_L
CLOCK_WIRE_LAYER=M5
# clock nets' spacing, a multiple of each layer's own
CLOCK_NDR_SPACING='*2'
SETUP_MARGIN=15
HOLD_MARGIN=10

# routing
ROUTE_ADJUSTMENT=0.25
ROUTE_ITERATIONS=40
# rounds of repair on the extracted routes, each routed and extracted again
ROUTED_REPAIR_ROUNDS=6

# ECO
# A repair can break a limit that shows only on the new wires, such as the
# slew of a net that hold buffers lengthened, so a second round may follow.
ECO_ROUNDS=4
# The windowed crosstalk reading must keep CROSSTALK_SETUP_MARGIN (ps) of
# setup at SS and CROSSTALK_HOLD_CHECK of hold at TT and FF. Hold repair on
# it aims at CROSSTALK_HOLD_MARGIN, or 2 ps past the check where that is
# higher. Setup repair on it aims at SETUP_MARGIN, so plain setup keeps
# more than the ECO's guard. The ECO's three corners in one session put
# the port budgets' reference register up to 6 ps off that of a session
# of one corner, as in the estimate, so the setup margin is that of the
# guard.
CROSSTALK_SETUP_MARGIN=12
CROSSTALK_HOLD_MARGIN=4
CROSSTALK_HOLD_CHECK=0
