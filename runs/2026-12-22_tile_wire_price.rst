Tile with wire price
====================

Synthesis now reads the technology and cell LEF and puts a price of 0.5 on
wire where many cells read one word, which is the case of the read
network. The cell area grew from 2791.8 to 2888.4 um2, so the utilization
was raised from 58% to 60% to keep the die at 47.952 x 115.02 um, the size
that the top's floorplan is drawn for. The pipes stay at 66% and the middle
band comes to 54.4%.

The router's estimate no longer warns of crowding, and the trial clock
tree, repair and detailed route (not part of the flow) closed with no
violation. The trial at 58% (a die of 49.68 um) closed as well, with
+31.1 ps on global routes.

==========================  ==================  ==========
Figure                      Packed pipes (66%)  Wire price
==========================  ==================  ==========
Synthesized cells           19776               21227
Synthesized area            2791.8 um2          2888.4 um2
Cells after placement       23685               23221
Slack after placement       +100.9 ps           +105.5 ps
Hold slack, ideal clock     +27.9 ps            +28.7 ps
SLVT share after placement  2.8%                4.2%
Trial route violations      0                   0
Trial global route slack    -31.5 ps            +8.8 ps
==========================  ==================  ==========

The worst paths after placement are the divide unit's recurrence, from
``u_divsqrt.quotient`` to ``u_divsqrt.residual_sum`` (+105.5 ps), and its
exponent (``operand_a`` to ``exponent``, +116.2 ps). Placement met the clock,
so setup repair did not run. The placed netlist was proved equal to the RTL with
``scan_en`` held at 0, and the early sign-off run on ``3_place.def``
passed its five checks.

Unchecked: the trial tree, hold repair and route are not part of the flow,
and their slack is on estimated and global-route wires only. The trial
left 40 hold misses for its repair, which added 118 buffers.
