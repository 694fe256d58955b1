Top clock tree and routing
==========================

These runs took the placed top (``top-place`` flow, tile of run
``2026-12-23_tile_route_2``, views written from the routed tile) through
the clock tree, routing and finish. Figures are extracted at the end of
each run, unless the table says global route.

In ``top-route-1`` the router stopped with 678 violations, 600 of them
in the six rows south of the tiles, where the tile's own metal covers
M1 to M5. A typical entry of the route's violation report::

    violation type: Short
        srcs: net:net45478 net:net46110
        bbox = (260.2240, 1.9730) - (260.2560, 2.4110) on Layer M7

The clock tree step now blocks these strips and moves their 3,300 cells
into the channels, and ``top-route-2`` routed clean. Its repair on global
routes still inserted 12,442 buffers against crosstalk on nets over the
tiles (8,760 nets), and setup at global route was 9.2 ps short, after
197.8 ps in ``top-route-1`` (the dispatcher's tile select from the west
collector). With that repair turned off by the tool folder's routing
settings, ``top-route-3`` came to +57.6 ps at global route on the core
clock.

The first full sign-off run, on ``top-route-5``, found four faults of the
layout, each mended in ``top-route-6``:

- taps: ``top-route-4`` removed the taps under the blockages, which left
  1,190 cells up to 123.6 um from a tap. The blockages now spare the taps.
- parasitics, power and ir: the scan output buffers from placement are
  named ``scan_out[10]_buffer``, with bare brackets, and their four nets
  lost their parasitics (``instance scan_out\[10\]_buffer:A not found``).
  The clock tree step renames them.
- clocks: two SRAMs on one leaf net gave that leaf 118.18 ps of slew at
  TT against 60. Each SRAM now has a clock buffer of its own.
- lvs: 24 n-wells in the strips reached no tap, since fill left the
  blocked rows empty. The blockages are removed before fill.

=============  ======================  ============  ===========  ======  =====
Run            Change                  Setup SS      Hold SS/FF   DRC     Cells
                                       (ps)          (ps)
=============  ======================  ============  ===========  ======  =====
top-route-1    first route             -197.8 (GR)   28.9 / 8.2   678
top-route-2    strips blocked          -9.2 (GR)     16.5 / 5.4   0
top-route-3    no crosstalk buffers    +57.6 (GR)    29.2 / 6.4   0
top-route-4    scan enable into pclk   +114.1        13.6 / 9.0   0
top-route-5    taps kept               +118.4        12.0 / 7.7   0
top-route-6    four sign-off faults    +82.3         9.7 / 9.6    0       43357
=============  ======================  ============  ===========  ======  =====

On ``top-route-6`` a sign-off run of every layout and timing check passed
all but ir, whose VSS drop is 2.82% (19.7 mV at ``u_patch_ram.u_ram2``)
against 2% with the bumps on the M9 straps and every tile at 3.4 mW (VDD
passes). The whole run on ``top-route-5`` passed lock, design, bench,
coverage, mutants, gatesim, rtl, equiv, crossings, drc (2,480 s), goals
and every timing check but clocks; record had no row yet. drc, mutants,
bench and the other function checks were not run again on
``top-route-6``, whose netlist differs by six clock buffers and fill. Flat
timing of ``top-route-6`` met setup and hold between registers in both
modes at SS and FF (hold at a tile's edge +21.2 ps at FF). Given a netlist
without the tile's module it stopped, as it should::

    Error: flat_timing.tcl, 35 g_tile[0].u_tile is linked as a leaf cell, not as the tile's netlist

top-route-7
-----------

``top-route-7`` rebuilt the top on the tile of run
``2026-12-23_tile_route_3`` (the tile's own settings) and the new supply
grid (``runs/2026-12-23_top_ir.rst``). Its first sign-off run failed one
item, which the run before had passed::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_penable

The new top netlist gave setup repair at placement a reason to take out
the buffer of ``apb_penable`` (649 buffers were removed in that step), and
an AND gate of the APB block was then hung on the pin. The placement step
now holds each net between a pin and its port buffer, and the rebuilt top
passes. The whole sign-off run then gave SIGNOFF PASS:

==========================  ==============  ==============
Figure                      top-route-6     top-route-7
==========================  ==============  ==============
Setup, worst corner         +74.9 ps (SS)   +102.4 ps (SS)
Hold, worst corner          +8.9 ps (FF)    +6.7 ps (FF)
Static drop, worst rail     2.82% (VSS)     0.96% (VDD)
Cells, placed               43,357          41,845
Mean clock arrival, SS      439 ps          530 ps
drc                         (not run)       pass, 1,751 s
==========================  ==============  ==============

The core clock's tree is about 90 ps later than in ``top-route-6``: the
tree builder took a shallower tree with fewer buffers (417 against 492)
and longer runs between them, and the tiles' pins are tapped 142 to 161
ps ahead of the top's registers. Sign-off's clocks check passes, and the
port budgets count from the mean arrival, so the later tree costs no
slack. The SRAMs draw their Liberty power (2.56 mW) in the analysis as
well as the specification's 1.5 mW, so their share of the drop is
pessimistic.
