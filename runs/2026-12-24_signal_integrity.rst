Signal integrity at both levels
===============================

Release 1.0 passed sign-off at both levels, but the sign-off command
counts coupling capacitance as capacitance to ground and no check of it
analyses crosstalk. Our own estimate on the 1.0 layouts showed the gap.
This record covers the estimate's extension to both levels, the clock
routing rules, the repairs that close the windowed reading, and the runs
``2026-12-24_tile_route_si``, ``top-route-11`` and ``top-route-12`` that
carry them.

The estimate
------------

``make crosstalk`` times each routed level in twelve sessions, one for
each level, mode and corner, with the place-and-route tool's own
extraction (``6_final.spef``). In each session the tool times every path
twice: with coupling counted as capacitance to ground (off, the plain
timing of the layout steps and of sign-off) and with each net slowed or
sped up by the neighbours whose timing windows meet its own (the windowed
reading). The tool's further sign-off factors, which have no basis in the
wires, are left out of both. The upper reading adds them. A session fails
when the windowed reading misses setup at SS or hold at TT or FF, in
either mode. It also reports each clock's register arrival with coupling
off and on and the largest change of a clock net's stage.

On the 1.0 layouts (the release build of commit 56de691, re-read with the
new script) the estimate fails, which is the bad input that we wanted to
see it fail on::

    bound func ss setup >= 0: -94.58 FAIL      (bpi_tile)
    bound func ss setup >= 0: -36.41 FAIL      (garfish_bpi)
    Error: crosstalk.tcl, 421 crosstalk: the windowed func reading fails setup at ss

Every other bound passed on 1.0. The tile had never been estimated. Its
worst windowed path ran from a divide-unit scan flop
(``u_divsqrt.quotient_minus[26]``, SDFHx1, the only size of scan flop in
the kit) through 24 cells to ``u_divsqrt.residual_sum[26]``, and the flop's
clock-to-output stage alone read 289 ps with coupling against about 150
plain, because a weak driver on a long wire is the stage that neighbours
throw furthest. 243 tile endpoints failed.

The tool gives no clock net a delay change under coupling (``clock nets:
108, largest stage change 0.00`` in the tile, 337 nets at the top), and
the register arrivals are the same to 0.01 ps with coupling off and on. So
the effect of coupling on the clock trees is not estimated by this tool;
the clock rules below are set by design, not by a measured gain.

Clock routing rules
-------------------

The tree builder ruled only the upper half of each tree (double spacing,
209 nets at the top and 5 in the tile). Now every clock net has a rule:

=================  ====================================  ====================
Rule               Nets                                  Width, spacing
=================  ====================================  ====================
``clock_trunk``    the top's trunk, pin to taps (29)     1x, 2x
``clock_spacing``  every other clock net of the top,     1x, 2x
                   the tile's upper tree
``clock_leaf``     the tile's 108 leaf nets              1x; 2x on M4, M5
=================  ====================================  ====================

Double width on the trunk was tried three ways on the placed top: with
the rule's vias named (``VIA67 VIA56 VIA45``), with the width on M6 and M7
only, and without the trunk's layer limit. Each time the router wrote all
2,600 um of trunk wire as tapers at default width (``DRT-9919 ... could not
keep their non-default rule away from pins``), and a taper keeps neither
width nor spacing. With double spacing alone 2,617 of the 2,620 um keep
the rule. The trunk therefore has double spacing at default width.

No shielding was drawn. The router has no shielding command and routes
signal wire only, and ground wires drawn by script beside the trunk would
need their own vias into the M7 and M8 grid at each strap. The double
spacing leaves the tracks next to every trunk wire free of signals, which
is what a shield would buy against coupling, but not its fixed return
path.

In the tile, double spacing on every layer raised the global route's
demand from 72.3% to 76.5% of the tracks, and detailed routing did not
close (18,711 violations after 7 rounds). Leaf nets at double spacing on
M3 to M5 left 17,817, and on M2, M4 and M5 the route was still at 83
after 20 minutes. Leaf nets at double spacing on M4 and M5 only closed, as
part of the full stage, with the global route's demand at 72.3%. The
tile's upper tree keeps double spacing on every layer.

Tracks at the densest cut of the top, through the middle of tile 9, on
the routed top of ``top-route-11`` (``scripts/cut_tracks.py``; on
``top-route-12`` M6 has 834 signal and 4 clock nets there, 846 tracks
taken, 48.6%):

=====  ======  =======  =====  ======================  =====  =====
Layer  Tracks  Straps   Free   Crossing nets           Taken  Share
=====  ======  =======  =====  ======================  =====  =====
M2     3366    51       3315   28                      28     0.8%
M4     2706    0        2706   54                      54     2.0%
M6     2029    288      1741   830 signal, 3 trunk     839    48.2%
=====  ======  =======  =====  ======================  =====  =====

A ruled wire among default wires takes 3 tracks (its own and one free on
each side), so the trunk takes 9 tracks of M6 there. Over the tiles M6 is
the only horizontal layer, since the tiles own M1 to M5. Double spacing on
the 830 spine and result nets would take about 1,660 of the 1,741 free
tracks, 95%, against the 75% that global routing may fill with its 25%
adjustment. So the buses keep default spacing, and their coupling is
closed by drive strength and repeaters (below).

Attempts at the windowed bounds
-------------------------------

1. ECO only. The ECO stage checked the windowed reading as well as the
   plain one and repaired both, plain misses first. The top stopped at
   -9.3 ps at SS after four rounds: plain hold repair had put eight delay
   buffers on ``res_*`` output paths, whose windowed setup then failed,
   and the windowed setup repair could not take them out. The tile's
   first round resized 1,217 cells and added 1,210 buffers, and the router
   left 11,817 violations.
2. Repairs timed with switching neighbours. Every ECO repair now times
   with the windowed reading, so hold repair sees the windowed setup that
   its delay cells take, and setup repair swaps thresholds before it sizes
   (a threshold twin has the same pins, so its wires stay). Both routing
   stages repair once more on extracted routes under the same reading,
   with the router's own command, which routes and extracts again after
   each round and undoes a round that loses. The top's tap trim moved
   from the ECO into the routing stage, ahead of that repair, because
   after the repair it shifted the centre tap and reopened 18 ps of hold.
   The top then passed its ECO, but its estimate read -0.95 ps on the
   ``job_valid`` to ``job_ready`` path and -0.22 ps of hold on ``res_t[16]``:
   the ECO times three corners in one session, and its port budgets count
   from another reference register than a session of one corner, as in
   the estimate and sign-off (6 ps of setup, 10.5 ps of output hold apart).
   The tile reached -27.3 ps at the ECO stage, whose repair again left
   the router thousands of violations. Global routes gave no help: their
   windowed reading of the tile was -491 ps against -38 ps plain.
3. Room before routing, and the ECO's reference. The tile's setup repair
   after the tree and on global routes keeps 60 ps beyond its margin
   (``COUPLING_SETUP_ALLOWANCE``), which the divide unit's long scan-flop
   outputs then use for stronger drivers. The ECO's windowed setup must
   keep 12 ps, as the plain guard, and the top's ECO holds its core
   outputs 12 ps early against the reference (``OUTPUT_HOLD_DELAY``). The
   tile then met the windowed bounds before its ECO stage, which changed
   nothing, and the top's ECO made one round of repair.

Results
-------

The first top of this work, run ``top-route-11``, met every bound, but
its pins were no longer those of release 1.0: the floorplan placed them
from the netlist, and the top's synthesis had read the tile's new views.
552 of the 598 signal pins had moved, by up to 86.6 um. The floorplan now
places every pin from ``flow/garfish_bpi/pins.csv``, written from 1.0's
routed top (top floorplan, section Pins), and run ``top-route-12`` is the
same flow with 1.0's pins. It is the layout of release 1.1.

Crosstalk estimate, windowed and upper readings (worst slack in ps, every
path of the level), on the 1.0 layouts, on ``top-route-11`` and on
``2026-12-24_tile_route_si`` with ``top-route-12``:

=======  =====================  ===========  ==============  ===========
Level    Reading                1.0          top-route-11    1.1
=======  =====================  ===========  ==============  ===========
tile     func setup SS          -94.58                       +15.00
tile     shift setup SS         +8803.52                     +8907.10
tile     hold TT (both modes)   +7.08                        +10.34
tile     hold FF (both modes)   +1.20                        +5.19
tile     upper setup SS         -87.39                       +11.00
tile     upper hold FF          -4.22                        -4.62
top      func setup SS          -36.41       +13.37          +11.30
top      shift setup SS         +109.21      +134.96         +14.00
top      hold TT (both modes)   +8.81        +9.28           +9.43
top      hold FF (both modes)   +0.71        +4.59           +5.37
top      upper setup SS         -86.90       -59.62          -37.65
top      upper hold FF          -14.60       -16.31          -1.46
=======  =====================  ===========  ==============  ===========

Every windowed bound is met at both levels in both modes. The aim of hold
at FF under the upper reading is not: -4.62 ps in the tile and -1.46 ps
at the top, on paths that the windowed reading passes, so the difference
is the tool's fitted factors, which rest on no wire. The shift-mode
setup of the top fell to +14.0 ps because its worst path is the APB
crossing below, whose bound of one core period the constraints set in
both modes.

The repair on extracted routes, the router's own command with
switching neighbours counted, runs after the clock nets have their rules.
Its cost, from the routing logs: in the tile, two kept rounds added 7
repeaters and 205 hold buffers and resized about 80 cells; at the top of
``top-route-12``, two kept rounds added 1,094 hold buffers and resized
about 250 cells (``top-route-11``: four rounds, 1,322 hold buffers). The
global routes held in memory overflowed their gcell edges by 12,250 to
12,572 tracks in the tile (whose global routing counts against the 25%
of tracks held back) and by 1,247 falling to 1,228 at the top, and
detailed routing ended each round at 0 violations. The crosstalk repair
that was turned off after run ``top-route-2`` had added over 12,000
buffers on global routes.

The coupling itself is not smaller. The top's largest path change at SS
is +347.5 ps (1.0: +299.4), on the APB crossing into
``u_control_sync.stage1[12]``, a chain of repeaters from the APB strip to
the centre region beside the spine on M6. It is now the top's worst
windowed path, with +11.3 ps against its one-period bound. A spine stage
still changes by up to +72.9 ps. The repairs gave the victims the drive
and the slack to carry it: stronger repeaters and SLVT twins where the
windowed reading missed.

Clock figures, release 1.0 sign-off against the sign-off runs of this
record (mean register arrival, clock skew and port-register skew from the
sign-off command; tile leads from the finish step's
``6_tile_leads.txt``, the pin's lead on the top's registers minus the
model's clock tree path):

=============================  ==================  ==================  ==================
Figure                         1.0                 top-route-11        1.1
=============================  ==================  ==================  ==================
Top mean arrival, SS / FF      455.9 / 313.1       431.8 / 291.5       446.3 / 299.0
Top clock skew                 77.0                80.5                85.6
Top port-register skew, SS/FF  32.6 / 46.4         27.2 / 39.4         29.1 / 43.5
Tile leads minus model, SS     -8.9 to +22.4       -10.4 to +19.1      -13.3 to +30.0
Tile leads minus model, FF     -7.1 to +45.6       -14.6 to +29.1      -22.8 to +22.2
Tile mean insertion, SS/TT/FF  181.7/134.0/107.7                       178.1/131.8/106.3
Tile clock skew                59.7                                    51.2
Tile port skew                 34.4                                    31.8
Top register spread, SS / FF   104.2 / 99.5                            127.8 / 118.7
Tile register spread, SS / FF  62.4 / 36.7                             54.0 / 36.6
=============================  ==================  ==================  ==================

The register spread is the latest minus the earliest arrival at the
level's own registers in the estimate's sessions, the same with coupling
off and on. The top's mean register arrival fell by 9.6 ps at SS and
14.1 ps at FF, and meets the aim of 450 ps at SS by 3.7 ps; its skew grew by 8.6 ps,
within the limits of the sign-off command's clock check. We have not
separated the effect of the clock rules from that of the other changes
to the tree.

Sign-off in the working build: the tile passed every check with setup
+113.5 ps at SS, hold +7.9 ps at FF, 0.21% of static drop (VSS) and
3.44 mW. The top of ``top-route-12`` passed every layout, timing, clock,
drop, equivalence, gate-level and mutant check with setup +46.9 ps at SS
(``job_valid`` to the job queue's ready flop), hold +10.3 ps at FF, 0.96%
of drop (VDD) and 84.34 mW (``top-route-11``: +114.4 ps, +10.6 ps, 0.96%,
84.07 mW). Both reports failed ``record``, since ``runs/signoff.csv``
held the figures of earlier layouts, and the top's ``levels``, which
reads the tile's verdict; the file now holds these figures, and the
release run (record Release 1.1) gives the verdicts from a clean
checkout. Flat timing across the hierarchy on ``top-route-12``: setup
+59.1 ps at SS (registers +100.7), hold +8.2 ps at FF (tile edges
+47.1), shift mode passing.

The top's own cells by kind (``scripts/cell_kinds.py`` on the final DEF):

==============  ========  ============  ========
Kind            1.0       top-route-11  1.1
==============  ========  ============  ========
logic           2,968     2,979         2,964
registers       4,715     4,715         4,715
repeaters       29,003    29,194        29,294
hold buffers    13,117    17,493        19,991
clock cells     549       463           629
all             50,352    54,844        57,593
==============  ========  ============  ========

The tile has 25,680 cells (1.0: 25,254): 15,461 logic, 2,662 registers,
5,104 repeaters, 2,310 hold buffers and 143 clock cells. The top's
repeaters drive the job spine and the result buses (608 bits each way
over about 450 um), and its hold buffers sit on the SRAMs' inputs, the
spine into the tiles and the port paths; the estimate of 15,000 for the
top counted neither. The top has 6,874 more hold buffers than 1.0, from
the windowed hold repair; after the tree, ``top-route-12`` read -16.4 ps
of hold at FF where ``top-route-11`` read +9.7 ps, and we have not traced
that difference to its cause.

Coupling between the top and the tiles
--------------------------------------

The top's extraction sees a tile through its abstract, whose M1 to M5 are
one obstruction, so no coupling between the top's wires and the tile's
wires is in either SPEF. The top routes over the tiles on M6 (east-west)
and M7 (north-south), and the tile's top layer M5 runs north-south. An M6
wire therefore crosses the tile's M5 wires at right angles, and each
crossing couples through a patch of 0.032 x 0.024 um. The platform's
extraction rules give an M6 wire 0.012 fF/um to ground over empty layers
and 0.039 fF/um over a full M5 plane. So the tile's M5 adds at most 0.027
fF/um, about 2.7 fF to a 100 um spine segment of 11 to 13 fF, shared among
up to 2,000 tile wires under it (one for each M5 track), each with its own
timing window. M7 runs parallel to M5 but two layers up, with M6 and its
straps between. We estimate at most a fifth to a quarter more load on a
spine stage's wire if every tile wire below it switched against it, and
far less in practice. The estimate above does not include it.

Not covered
-----------

- Noise on quiet nets: the tool has no such analysis.
- Coupling onto the clock trees, which the tool does not give.
- Coupling between the top's and the tiles' wires, estimated above only.
- The sign-off command's timing still counts coupling as capacitance to
  ground; the estimate is the project's own check.
