# TILE_BUSY ECO

# Repeaters of the busy wires, one pitch apart (um), which the run record
# derives from the buffer's drive and the upper layers' wire RC
BUSY_REPEATER=BUFx4_ASAP7_75t_L
BUSY_PITCH=120

# Stub cells beside the claim and idle flops: the claim's inverter when
# the gate stands beside it, the claim's inverter that drives the wire to a
# gate beside the idle flop, and the idle flop's buffer to a gate beside
# the claim
BUSY_STUB_INVERTER=INVx1_ASAP7_75t_L
BUSY_STUB_DRIVER=INVx3_ASAP7_75t_L
BUSY_STUB_BUFFER=BUFx4_ASAP7_75t_L

# The busy wires keep twice the spacing to their neighbours.
BUSY_NDR_SPACING='*2'

# Windowed setup at SS (ps). The flow's margin of 12 ps equals the ECO
# guard on plain setup; of it, only the 6 ps by which a session of three
# corners can place the port budgets' reference register off that of the
# crosstalk estimate's one-corner sessions applies to the windowed reading,
# and the estimate on the ECO's own layout is the check. The 1.1 top
# starts with 13.05 ps on the dispatcher's decision path, whose start
# flops each feed a busy gate.
CROSSTALK_SETUP_MARGIN=6
