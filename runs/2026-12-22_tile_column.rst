Tile in a column of fences
==========================

The first layout of the real tile stacked the three fences in a column
along the east side of the core, FMA pipe 0, register file and FMA pipe 1
from bottom to top, each at the tile's mean density of 58%. The other units
took the west part, next to the pins.

Placement met the clock only after setup repair. Before it, the divide
unit's recurrence (``u_divsqrt.residual_sum`` to ``residual_sum``) missed
by 120 ps. The second placement had been given ``-skip_io``, which also
turns off its timing and routability aims, so this figure is that of a
placement by wire length alone.

A trial global route (not part of the flow) fell 3,028 tracks short on
2,788 gcell edges, all within x = 0 to 24 um and y = 50 to 80 um, where the
read network gathers the operand registers and the register file's outputs
against the fence's west edge. Timing on those routes read -484 ps.

=============================  ==========
Figure                         Value
=============================  ==========
Slack before setup repair      -120.2 ps
Slack after setup repair       +91.2 ps
Hold slack, ideal clock        +33.5 ps
Cell area after repair         3216 um2
Trial global route overflow    3028 tracks
Trial global route slack       -484 ps
=============================  ==========

The next run puts the pipes in bands across the tile, places the pins after
a first placement, and drops ``-skip_io`` from the timing-driven placement.
