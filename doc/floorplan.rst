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

The table gives the regions in which the first layouts placed the pins.
Since release 1.0 handed off the top's abstract, every signal pin stays
where that abstract has it: ``flow/garfish_bpi/pins.csv``, written by
``scripts/pin_freeze.py`` from the routed top of release 1.0 (run
``top-route-10``), gives each of the 598 pins its layer and shape, and the
floorplan places each pin from it. Without the file the placer chose the
places inside the regions from the netlist, so that a new tile view,
through the top's synthesis, moved 552 pins by up to 86.6 um (median
4.2 um) in run ``top-route-11``. ``make check-floorplan`` (on the placed
top) and ``make pin-check`` (on the routed top, part of the hand-off
checks) fail unless every pin has its frozen layer and shape; on the
routed top of ``top-route-11`` the check fails on those 552 pins.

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

``core_clk`` enters at the middle of the north edge and runs as a planned
trunk east and west along a row of the north margin, 123.5 um up, where
no tile lies under the drivers. The die has 16 gaps between its tiles and
ends: 14 channels, the centre region and the APB strip, and each gap gets
one tap. The taps of a half are paired from the centre outward into a
binary tree whose nodes sit midway between their children, so every
branch of a level has the same length, and a repeater goes in wherever a
branch is longer than 160 um. From the pin to any tap there are five
stages of SLVT BUFx24, on M6 and M7. The centre tap, which is close to the
pin, gets three such stages in a row. A tap sits in its gap at the height
of the tile pin where the gap holds one, and at its sinks' centroid
otherwise.

Every register, clock gate and tile clock pin of the core domain goes to
the tap of its gap, and the tree builder builds only below the taps. It
reads each tile's insertion delay from the clock tree path of the tile's
timing model, and the time behind the clock gates, and places the tile's
pin ahead of the gap's registers by about that much. A tile's flops are
clocked through its own root gate, tree and leaf gates, so tile flops and
spine registers then see the same edge.

The taps that hold a tile pin set the edge of the registers. The centre
region's registers, close to the pin, and the APB strip's, which have no
tile to balance against, come earlier and are brought to the earliest
channel tap by BUFx4 pads in front of their taps. A tile pin that still
leads the registers by more than its model's clock tree path plus one pad
gets pads in front of it. The matching runs on estimated wires, which
read the long trunk wires to the channel taps about 80 ps slower than
their extraction, so the ECO stage matches the padded taps again on the
extracted wires and removes the pads that turn out to be too many. The
SRAMs' clock pins are taken off the tree and hung on the register tree
next to their drivers. Hold on the spine is
checked by flat timing at the fast corner, since the top's own timing sees
a tile only through its model.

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
M8          1.6         12.5         mesh, one VSS and one VDD strap a pitch
M9          1.6         50           three straps of one rail under each
                                     bump column, 5 um apart
==========  ==========  ===========  =========================================

The static IR budget is 3% of the supply per rail, of which 1.0% is spent
inside a tile and 2.0% in the top's grid, because the two drops add. The
top's analysis loads its grid with its own cells, 1.5 mW for each SRAM and
every tile at the power of the tile's own run, drawn at its M5 straps with
all tiles active.

The bumps of each rail stand on a 50 um grid, in rows 15, 65 and 115 um
above the south edge. The VSS columns start at x = 19.5 um and the VDD
columns lie 25 um east of them, so a VDD and a VSS pad (16 um each) never
meet. Each pad covers the three M9 straps of its column and, in the row
direction, the M8 pair whose centre lies under the pad's centre, so the
pad's current goes down into M8 at once. The sign-off analysis feeds each
pad at nine points, three along each strap, listed in
``signoff/garfish_bpi.bumps.toml`` (written by ``scripts/bumps.py``).

M9 straps may be at most 2 um wide in ASAP7 and are thin (0.4 ohm a
square), so current that runs along them drops quickly. In the first
routed top the bumps sat beside the M8 straps, and every milliampere of
VSS current ran 5 to 7 um along one 1.6 um strap before reaching M8, which
gave a VSS drop of 2.82%. The arrangement above puts the pads over M8 and
gives about 1% (``runs/2026-12-23_top_ir.rst``). Vias between M6 and M7
and between M8 and M9 use wider cut pitches, since the default arrays
break the deck's spacing rules.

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

Clock tree and routing
----------------------

The trunk is built in the clock tree step from the floorplan's objects,
found by query: the tiles give the gaps and the trunk's row, the clock
port gives the root. Ahead of the tree builder, all sixteen clock gates
of the top become ICGx8DC and are held. Synthesis and repair had sized
them from ICGx1 upward by their enables' timing, and the tree builder
then put one or two levels of buffers below a gate by its strength, which
moved the job queue's registers from 50 to 180 ps behind their gates
between two builds of one plan. After the tree, each tap's registers are timed at SS
on estimated wires and matched as above (``reports/4_trunk.txt``), and
each tile's lead is written against its model before and after the pads
(``reports/4_tile_leads*.txt``), and again on extracted wires by the
finish step (``reports/6_tile_leads.txt``). In the ECO stage, each padded
tap's registers are timed on the extracted wires against the registers
of the taps without pads, and a tap that trails them by more than half a
pad's delay loses that many of its pads, nearest the tap first, before
the stage checks timing (``reports/5_eco_taps.txt``). The SRAMs each get a clock
buffer of their own beside their clock pin, a copy of the leaf buffer of
the nearest ungated register fed from that leaf buffer's input, because
hung on the leaf net itself an SRAM's pin slowed that leaf's edge to
118 ps at the typical corner, against the 60 ps that sign-off allows at
register clock pins. ``pclk`` gets a small tree of its own in the APB
strip.

Below each tile lie six rows under the tile's own M1 to M5, whose wires can
leave only sideways or on M6. In the first routing 600 of the router's 678
violations lay in these strips, so the floorplan puts placement blockages
over them (96 rows) that spare the taps, and placement never uses them.
The blockages are removed before fill, which then runs through these rows,
because every piece of n-well must reach a tap.

Signals route on M2 to M7 with 25% of the tracks held back in global
routing. Setup and hold are repaired at SS and FF after the tree and again
on the global routes. The place-and-route tool's own repair also buffers
nets over and into the tiles against crosstalk, which no limit asks for.
That took 12,442 buffers in run ``top-route-2`` and about 65 ps of setup
at global route against run ``top-route-3``,
so the tool folder turns it off for routing. Scan enable and test mode are
timed against the registers' mean clock arrival in the flow and not into
the ``pclk`` flops, since sign-off holds both pins constant.

==================================  ========================================
Figure (run ``top-route-6``)        Value
==================================  ========================================
Cells                               43,357 (6,108 hold buffers, 492 clock
                                    buffers), 5,699 um2, 75.5% with macros
Setup slack, extracted              SS +82.3 ps, FF +300.4 ps, TNS 0
Hold slack, extracted               SS +9.7 ps, FF +9.6 ps
Register clock arrival              SS 433 ps, FF 264 ps
Global route overflow after repair  1,012 tracks over the adjusted
                                    capacity, none over the full one
Router violations                   0
Sign-off timing                     setup +74.9 ps, hold +8.9 ps, clock
                                    latency 439 ps, skew 51 ps
==================================  ========================================

Flat timing
-----------

The top's own timing sees a tile through its model only, so
``make flat-timing`` times the top with every tile's routed netlist and
parasitics (``scripts/flat_timing.tcl``), one session for each mode and
corner. It judges the paths between registers, those that cross a tile's
edge among them, and fails on negative slack, on a tile that links as a
leaf cell and on a loaded driver without parasitics. Port paths are only
reported there, because the registers' mean arrival that the port budgets
count from takes in the tiles' registers in a flat session. On the layout
of run ``top-route-6``:

=========  =============  ============  ================  ===============
Mode       Corner         Setup (ps)    Hold (ps)         Hold at a
                                                          tile's edge (ps)
=========  =============  ============  ================  ===============
func       SS             +55.9         +9.7              +53.6
func       FF             +500.2        +8.5              +21.2
shift      SS             +370.1        +9.7              +53.6
shift      FF             +695.7        +8.5              +21.2
=========  =============  ============  ================  ===============

The worst setup path lies inside the tiles' divide units, and the worst
hold at FF is the tile's own. The spine's hold into and out of the tiles,
which the early taps are for, holds 21 ps at FF.

Clock routing rules
-------------------

Every clock net carries a non-default rule, set by the clock tree steps.
The top's trunk (``clock_trunk``, 29 nets from the pin to the taps) and
the tree below the taps (``clock_spacing``) keep twice the minimum spacing
at default width. The router wrote every double-width trunk wire as a
default-width taper, which keeps neither width nor spacing, so the trunk
has no wider metal. In the tile the upper tree keeps twice the spacing on
every layer, and the 108 leaf nets (``clock_leaf``) on M4 and M5 only: with
the wider spacing on M3 the tile's global route asked for 76% of the
tracks, against 72% without it, and detailed routing did not close.

A ruled wire among default wires takes three tracks, its own and one free
on each side. The densest cut of the top crosses tile 9 (or tile 1), where
M6 is the only horizontal layer that the top has over the tiles. There M6
has 2,029 tracks, of which the straps leave 1,741. On ``top-route-12`` the
834 spine and result nets, the 3 trunk nets and 1 other clock net that
cross it take 846 of them (48.6%), the trunk 9. At twice the spacing the
buses would take about 1,670 tracks, 96% of the free ones, against the 75%
that global routing may fill, so they keep default spacing. ``scripts/cut_tracks.py`` counts
these tracks from the routed DEF.

Crosstalk estimate
------------------

The sign-off command does not analyse crosstalk, so ``make crosstalk``
estimates it on both routed and extracted levels (``scripts/crosstalk.tcl``),
one session for each level, mode and corner (SS, TT, FF). The
place-and-route tool times the level twice from the extracted coupling
capacitances. With coupling off it counts them as capacitance to ground,
as the layout steps and sign-off do. With coupling on (the windowed
reading) it also slows or speeds up each net by the neighbours whose
timing windows meet its own. A third, upper reading adds the tool's
further sign-off factors. The tool's own settings for the readings stand
in the tool folder. Nothing is repaired and the database is not written.

The script reads groups of nets. At the top these are the spine (the
outputs of ``g_half*.u_spine.*`` and their repeater chains up to the tiles'
pins and the next registers), the result buses (the tiles' ``result_*``
outputs, the collectors' and arbiter's outputs with their chains, and the
``res_*`` ports) and all nets. In the tile they are the port nets (from
the inputs through their repeaters, and into the outputs) and all nets.
For each group it reports the worst setup and hold slack of the paths
through it with coupling off and on, the largest change in arrival of the
worst path to an endpoint and the largest change in a net's stage (the
driver's arc and its wire to the slowest load). It also reports every
clock's register arrival with coupling off and on and the largest change
of a clock net's stage, which the tool leaves at zero. The summaries,
every net's change, the couplings of the nets that change most and the
worst windowed and upper paths go to ``build/LEVEL/crosstalk``.

A session fails where the windowed reading of all nets misses setup at SS
or hold at TT or FF. It also stops on a missing input, on a loaded driver
without parasitics, and where the off reading differs from the plain one
by more than 0.01 ps. ``make signoff`` runs the estimate after flat
timing. On the 1.0 layouts it failed at SS in functional mode at both
levels (tile -94.6 ps, top -36.4 ps). The layout steps meet it as follows.
Both routing stages repair setup and hold once more on the extracted
routes timed with the windowed reading, and the ECO stages check that
reading and repair under it, threshold swaps first. The tile keeps a 60 ps
setup allowance in its repairs before routing, since global routes give
no useful windowed reading. The figures are in the run record Signal
integrity at both levels.
