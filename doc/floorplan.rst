Garfish-BPI top floorplan
=========================

The top is one long row of macros. From west to east it holds the APB
strip, the west half of the tiles, the centre region with the patch buffer
and the control logic, and the east half of the tiles. The traversal unit
lies north of the block and the L1 data cache south of it, so jobs and
results enter at the north edge of the centre region and fills at its
south edge. Tiles are hardened once and placed as macros, the west ones
mirrored, so that every tile has its pins on the side facing the centre.

The floorplan script finds every object by query: the tiles by their
master ``bpi_tile`` and the index in ``g_tile[i]``, the SRAMs by their
master ``fakeram_256x64``. It reads the tile's size from its abstract, so
the outline below follows the tile as it is hardened.

Outline
-------

The die is an 8:1 rectangle. Its height is set by the tile and its width
is eight times the height. What the APB strip, the tiles and the channels
between them leave of that width is the centre region, which must be wide
enough for the patch buffer and the logic on either side of it. If it is
not, the height grows until it is.

=============================  ===========  ======================================
Quantity                       Value (um)   Derivation
=============================  ===========  ======================================
tile height h                  115.02       the tile's floorplan (426 rows)
tile width t                   49.680       the tile's floorplan at 58%
south margin                   2.16         next point where rows (0.27) and M4
                                            tracks (0.048) meet, so tile pins land
                                            on the top's tracks
north margin, least            1.35         five rows
APB strip a                    12.042       12 um on the site grid (0.054)
channel c                      10.044       10 um on the site grid
SRAM block b                   70.302       channel A 8.1 + 3 x 16.72 + channel B
                                            12.042
least centre region m          90.302       b + 10 um on each side
=============================  ===========  ======================================

The tile alone asks for a height of h + 2.16 + 1.35 = 118.53 um (439 rows),
and so a width of 948.24 um. Sixteen tiles and their fourteen channels take
a + 16 t + 14 c = 947.54 um of it, which leaves 0.70 um for the centre
region, far less than m. The centre region therefore sets the height: the
least width is 947.54 + 90.30 = 1037.84 um, so the height is that over 8,
rounded up to a row, 129.87 um, and the die is 1038.96 x 129.87 um with a
centre region of 91.42 um. The tiles keep 2.16 um to the south edge and
12.69 um to the north edge.

The planned tile of 42 x 115 um would have given 948.24 x 118.53 um with a
centre region of 123.6 um. The tile height sets the outline for any tile up
to 44.08 um wide. At twelve tiles of 49.680 um the row is 238.90 um
shorter, so the tile height sets the outline again (948.24 x 118.53 um)
and the centre region grows to 239.6 um.

Regions for the tile of 49.680 um (x from the west edge), as placed in the
clean-checkout CI run of this landing:

==================  ==================  ======================================
Region              x (um)              Contents
==================  ==================  ======================================
APB strip           0 to 12.04          register block, pclk reset synchronizer
west tiles          12.04 to 479.79     tiles 7 (outermost) to 0, mirrored
centre region       479.79 to 571.21    patch buffer (centred), job
                                        queue, dispatcher, spine launch,
                                        collectors' last stages, arbiter,
                                        fill port, counters
east tiles          571.21 to 1038.96   tiles 8 (innermost) to 15
==================  ==================  ======================================

Tiles and channels
------------------

Tiles stand on the south margin, one channel apart. A west tile is placed
MY, so its pins, which the tile keeps on its west edge on M4 with the clock
at mid-height, face east toward the centre. An east tile is placed R0 and
faces west. Each channel therefore carries the pins of exactly one tile
(the one on its outer side) and the spine's taps and repeaters for it. The
re-timing registers of the spine and of the result collector sit in the
channel between the fourth and fifth tile of each half. Channels are 10 um
wide and must not exceed 12 um.

The spine runs east and west over the tiles on M6, which the tiles leave
free since they route on M1 to M5, and drops to M4 in each channel.

Patch buffer
------------

The six SRAMs form three columns of two in the middle of the centre region.
Column k holds SRAM 2k in the south row and 2k+1 in the north row, the pair
that fill beat k writes. All SRAM pins sit on one edge on M4, so the
columns face shared access channels:

========  ===========  ================  =========================================
Column    Orientation  Pins face         Access channel
========  ===========  ================  =========================================
0         R0           west              A (8.1 um), two SRAMs
1         MY           east              B (12.04 um), shared with column 2
2         R0           west              B, four SRAMs in all
========  ===========  ================  =========================================

Only R0 and MY are used, which keeps the SRAMs' rails and pins in the
orientation of the platform's abstract. Every SRAM input needs about 50 ps
of hold at every corner, about five buffers an input, so the channels must
take about 2,000 hold buffers (some 175 um2 of BUFx2 cells) beside the
address, write data and read data wiring. The south row starts at 12.96 um,
leaving a strip for the fill registers at the south edge, and the north
row ends at 98.16 um, leaving a strip of 28.2 um for the job queue and
the dispatcher.

Pins
----

==================================  ========  ===================================
Ports                               Edge      Place
==================================  ========  ===================================
job_*, res_*, core_rst_n            north     over the centre region
core_clk                            north     middle of the die
fill_*, scan_in[9:0], scan_en,      south     under the centre region
scan_out[9:8], test_mode
scan_out[3:0], scan_in[10],         south     west end, under the APB strip and
scan_out[10]                                  the outermost west tile
scan_out[7:4]                       south     east end, under the outermost east
                                              tile
apb_*, pclk, presetn                west      whole edge
==================================  ========  ===================================

Chains 0 to 7 enter at the innermost tile and leave at the outermost, so
their outputs are placed at the ends of the row rather than brought back
to the centre. Pins on the north and south edges are on M5, those on the
west edge on M4.

Rows, keep-outs and taps
------------------------

Rows are cut around every macro with a keep-out of 1.08 um beside it and
0.54 um above and below it, so no cell crowds the tiles' and SRAMs' pins.
The rows in a channel are only 10 um long, and the stock tap insertion
drops or skips rows under 14 um beside a macro. The floorplan script
therefore places its own taps in every row piece: one at each end and at
least one every 25 um between, which keeps every cell well inside the
kit's 30 um from a tap.

Clocking
--------

``core_clk`` enters at the middle of the north edge and runs as a balanced
trunk east and west along the row, with a tap for each tile's clock pin and
for the registers in each channel. A tile's flops are clocked through its
own root gate, tree and leaf gates, whose insertion delay the tile's timing
model gives. Each tile's clock pin is therefore tapped earlier than the
top's registers by that delay, so tile flops and spine registers see the
same edge. The SRAMs' clock pins are taken off the macro tree and hung on
the register tree, which keeps them close to the flops that drive their
inputs and cuts the hold buffers. Hold on the spine is checked by flat
timing at the fast corner, since the top's own timing sees a tile only
through its model.

``pclk`` stays in the APB strip, apart from the counter handshake and the
control synchronizers, whose crossings are bounded to one core period by
the constraints.

Power grid
----------

==========  ==========  ===========  =========================================
Layer       Width (um)  Pitch (um)   Role
==========  ==========  ===========  =========================================
M1, M2      0.018       0.54         rails in the top's own rows
M5          0.12        5.4          straps over the channels and the centre,
                                     landing on the SRAMs' M4 supply pins
M6          0.288       5.4          straps across the whole die, landing on
                                     the tiles' M5 strap pins
M7          0.544       10.8         straps joining M6 to the mesh
M8          1.6         25           mesh
M9          1.6         50           mesh and supply pins, fed at the bumps
==========  ==========  ===========  =========================================

The static IR budget is 3% of the supply per rail, of which 1.0% is spent
inside a tile and 2.0% in the top's grid, because the two drops add. The
top's analysis loads its grid with its own cells, 1.5 mW for each SRAM and
every tile at the power of the tile's own run, drawn at its M5 straps with
all tiles active. The bumps are modelled on a 50 um grid on the M9 straps,
which is why M9 has a 50 um pitch. Vias between M6 and M7 and between M8
and M9 use wider cut pitches, since the default arrays break the deck's
spacing rules.

Scan at the top
---------------

The top's own flops are swapped for scan flops after the floorplan, all but
the two reset synchronizers. After a first placement they are stitched by
location into three chains, each in one clock domain:

=======  ==========  ==================================================
Chain    Clock       Flops
=======  ==========  ==================================================
8        core_clk    west of the die's middle
9        core_clk    east of the die's middle
10       pclk        APB strip
=======  ==========  ==================================================

A chain runs outward from its ports along the south half of the die and
returns along the north half, so both its ends lie near its pins. A
synchronizer's first stage is never the last flop of a chain. Chains 0 to
7 run through the tiles, as the RTL wires them.

Checks
------

``scripts/check_floorplan.py`` holds the placed tile and top, and the
layout settings, to these targets in CI: tile utilization (58% set),
keep-outs around the top's macros, pin sides at both levels, macro
orientations, channel widths, the 8:1 outline, scan chains (count, one
clock domain each, no chain ending on a synchronizer's first stage),
routing layers (M1 to M5 in the tile, M1 to M7 at the top), the register
file's fence abutting both FMA fences, and an SLVT share of at most 28% of
the cells at each level.
