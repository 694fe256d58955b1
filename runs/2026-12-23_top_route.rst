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
