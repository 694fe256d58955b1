Top IR drop: bumps over the M8 straps
=====================================

On ``top-route-6`` the sign-off ir check read a static VSS drop of 2.82%
(19.7 mV, worst at ``u_patch_ram.u_ram2``) against the top's 2.0%, while
VDD read 1.44%. Both rails carry the same current and the same grid
shapes, so the difference had to come from where the bumps feed them.
The mean drop showed it too: 6.31 mV on VSS and 1.50 mV on VDD.

The old grid had one VSS and one VDD M9 strap side by side every 50 um
and M8 pairs every 25 um, with the bumps modelled as three feed points on
each strap at y = 7, 15 and 23 um (and 50 and 100 um above). The VDD M8
straps lay at y = 7.6, 57.6 and 107.6 um, under a VDD feed point, so VDD
current went straight down into M8. The VSS M8 straps lay 1 to 2 um
beside the feed points, and the next ones 7 um away, so all VSS current
ran along the M9 strap first. The segment currents that the check writes
(``ir/VSS.current.csv``) bear this out::

    M9,512.0000,28.3910,M9,512.0000,29.1910,7.104e-03   (VSS, feed at y = 23 to M8 at y = 30)
    M9,514.6000,73.9910,M9,514.6000,74.7910,2.100e-03   (VDD, largest M9 current)

A 1.6 um M9 strap at 0.4 ohm a square has 0.25 ohm per um, so 7 mA over
7 um drops about 12 mV, most of the 19.7 mV. M9 cannot be made wider
than 2 um in this kit.

The bump model also put a VDD and a VSS pad 2.6 um apart, which 16 um
pads cannot be. The new arrangement puts each rail's bumps on its own
50 um grid, the VDD columns 25 um east of the VSS ones, rows at 15, 65
and 115 um. Each pad covers three M9 straps of its rail, 5 um apart, and
the M8 pair is centred under the pad's row, so current enters M8 at the
pad. The analysis feeds each pad at nine points
(``scripts/bumps.py``).

Two candidates were judged by replacing only the grid of the routed top
of the clean-checkout ``make signoff`` run on 6426cec (signal wires stay
where they were, M8 and M9 carry no signals) and running the sign-off
command's power and ir checks on the result:

=========================================  ===========  ===========
Grid                                       VDD drop     VSS drop
=========================================  ===========  ===========
top-route-6 (pairs beside the feeds)       1.44%        2.82%
M8 pairs every 25 um under the pads        1.21%        1.02%
M8 pairs every 12.5 um                     0.95%        0.80%
=========================================  ===========  ===========

Halving the M8 pitch halves the runs of the 0.544 um M7 straps between
M8 straps, which were the next largest drop. M8 and M9 carry no signals,
so the denser M8 costs no routing. The flow now builds the second grid.

On the top rebuilt with this grid (``top-route-7``, every tile at the
3.4 mW of its own run), the whole sign-off run reads:

=========  ===========  ===========  ===============
Rail       Worst drop   Mean drop    Limit
=========  ===========  ===========  ===============
VDD        0.96%        0.64 mV      2.0%
VSS        0.80%        0.57 mV      2.0%
=========  ===========  ===========  ===============

With the tile's own 0.19% the two levels add to at most 1.15%, against
3%. The tile's power was first given to the configuration by hand (3.4
mW, the tile's 3.37 mW rounded up). Now that the configuration names the
tile's GDS, the sign-off command takes each copy's power from the tile's
own run (``each bpi_tile counts with the 3.374 mW of its own run``), and a
power and ir run on the same layout reads the same 0.96% and 0.80%. The analysis counts 1.5 mW for each SRAM and the tile's power as the
tile's run gives it, so these drops are estimates.
