Top clock: a planned trunk
==========================

On ``top-route-7`` the core clock tree was the tree builder's own. It had
16 levels from the pin, and the mean register arrival at SS moved from
439 ps (``top-route-6``) to 530 ps with no change of plan. The tile pins
also sat on that tree. Measured against the tile's corrected timing model
(see the model check record), they led the top's registers by 130 to
145 ps at SS where the model asks 172 to 178 ps, so the tiles' flops were
30 to 48 ps late at SS and 13 to 33 ps late at FF
(``make tile-leads`` on ``top-route-7``).

The clock tree step now builds a trunk from the floorplan (the top
floorplan, sections Clocking and Clock tree and routing): SLVT BUFx24
drivers on a row of the north margin, a binary tree from the centre
outward over the taps of each half, one tap in each of the 16 gaps, and
the tree builder only below the taps. The rows south of the tiles are
blocked in the floorplan instead of being emptied by the clock step.

How it got there
----------------

Each try was judged at the tree step on estimated wires, on the same
placement, and the promising ones were routed.

=====  ==============================================  ==================================
Try    Change                                          Result
=====  ==============================================  ==================================
1      LVT BUFx12 every 60 um (12 stages), trees       taps at 440 ps; the gated nets,
       built with ``-clk_nets`` on the tap and gated   built on their own, were not
       nets                                            balanced: registers 650-885 ps
2      SLVT BUFx16f every 100 um (9 stages); trunk     taps at 344 ps; the builder now
       nets held and the tree built from the clock     balances the gates' branches:
       source                                          registers 500-560 ps
3      SLVT BUFx24 every 150 um (6 stages), SLVT       routed: 460.9 ps SS, setup -10.7
       tree buffers, delay matching at the taps        ps (reset into the retime gates)
4      root buffer at the port removed (clock net      routed: 444.1 ps SS, setup -44.7,
       held), pads in front of early tile pins         hold -12.1 ps (left for the ECO)
5      tile views on sign-off's parasitics (model      routed: 447.3 ps SS; sign-off
       path 172 ps SS, was 126), one repeater fewer    455.1 ps, setup +81.4, hold -4.6
       (160 um), taps matched to the earliest          ps at TT (2 ends, now repaired by
       channel tap                                     the ECO stage)
=====  ==============================================  ==================================

Two ideas did not pay. Hanging each tile pin one stage ahead of its tap
took the tree builder's balancing off the tap nets, and the taps with the
spine's and collectors' large gated groups then came 100 to 150 ps later
than the rest (507 ps at the tree step). Aiming the tree at 45 ps of clock
slew instead of 33 gave 453.4 ps against 447.3.

The latency floor is set by the far tiles. The trunk reaches a far tile's
pin about 250 ps after the port at SS, and the registers must follow the
tile pins by the model's clock tree path (172 ps). The tree builder places
the pins about 20 ps further ahead than the model's mean path, since it
balances against the latest path, which leaves the registers at about
447 ps on the flow's extraction.

Result
------

Run ``top-route-8`` is the build of commit 907e267 (trunk, ECO stage,
tile views on sign-off's parasitics). Its ECO stage repaired hold at SS
(-6.2 to +16.0 ps) with 694 delay buffers and 82 resized cells. The
tile's layout is unchanged (run ``2026-12-23_tile_route_3``, byte for
byte).

=================================  ===================  ===================
Figure                             top-route-7          top-route-8
=================================  ===================  ===================
Clock stages, pin to register      up to 16             5 trunk stages and
                                                        the tree below
Mean register arrival, sign-off    530 ps SS            455.1 ps SS,
                                                        302.6 ps FF
Mean register arrival, flow        529.6 / 315.5 ps     447.3 / 294.5 ps
extraction (SS / FF)
Clock skew, sign-off               ..                   87.9 ps
Port register skew, sign-off       ..                   32.3 ps
Tile lead minus model, SS          -48 to -30 ps        -5.5 to +42.4 ps
Tile lead minus model, FF          -33 to -13 ps        +2.5 to +21.2 ps
Sign-off setup / hold              +102.4 / +6.7 ps     +76.4 / +10.6 ps
Flat timing hold, registers (FF)   +7.2 ps              +9.0 ps
Flat timing hold, tile edges (FF)  +28.7 ps             +45.1 ps
Top cell area                      6,182 um2            6,550 um2
=================================  ===================  ===================

The lead of every tile, at SS and FF, is in ``reports/6_tile_leads.txt``
of the build and in the integration notes. Fourteen tiles lead by 20.7 to
27.9 ps more than the model's mean path at SS; tile 15, on the east end's
single branch, by 42.4 ps; tiles 0 and 8 at the centre within 6 ps.

Not met: the aim of a mean register arrival of 450 ps or less at SS. Sign-off
reads 455.1 ps, the flow's extraction 447.3 ps. The five stages of the
trunk (about 250 ps to a far tile pin) and the tile's 172 ps clock tree
path leave little room. A pin-side pad trimmed at the tree step would not
lower the registers, and cutting the tree builder's extra 20 ps of lead
needs a balance against the model's mean path, which the builder does not
offer.

A later build on tile views written with the tool's joined gate inputs
off (``top-route-9``), which brought the tile's input arcs to within 1 ps
of the layout, synthesized and placed the top differently. Its tree put
the centre's port registers up to 98 ps from their mean (the job queue at
572 ps against a mean of 474 ps at SS), and sign-off's clocks check
failed on 814 of 1,218 port registers. The delay matching balances the
taps' means, not the spread inside the centre tap, so that layout was
withdrawn and the views went back to the settings of ``top-route-8``.
Bounding the spread inside the centre tap is open.
