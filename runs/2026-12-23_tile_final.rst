Tile at 58%
===========

The settings went back to the planned 58% utilization, with the netlist of
run ``2026-12-22_tile_wire_price``, so the die is 49.680 x 115.02 um. The
pipes stay at 66% and the middle band comes to 50.9%. A trial clock tree,
repair and detailed route of this placement (not part of the flow) closed
with no violation. Its slack on global routes was -47.1 ps, where a scratch
placement of the same inputs had read +31.1 ps, so that figure moves by
tens of ps between placements, and the trial does no repair after global
routing.

==============================  ==================
Figure                          Value
==============================  ==================
Synthesized cells               21227
Synthesized area                2888.4 um2
Scan flops                      2662
Cells after placement           23141
Cell area after placement       3301 um2 (62%)
Setup slack after placement     +116.2 ps, TNS 0
Hold slack, ideal clock         +28.6 ps
SLVT share after placement      3.8%
==============================  ==================

The worst paths are all in the divide unit's recurrence, into
``u_divsqrt.residual_sum`` from ``residual_carry``, ``pair``, ``quotient``
and ``operand_sqrt`` (+116.2 to +124.9 ps), and then FMA pipe 1's first
stage (``u_fma1.a_q`` to ``low_sum_q``, +123.4 ps). Placement met the
clock, so setup repair did not run. The placed netlist was proved equal to
the RTL with ``scan_en`` held at 0, and the early sign-off run on
``3_place.def`` passed its five checks.
