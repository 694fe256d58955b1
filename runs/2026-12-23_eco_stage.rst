ECO stage between routing and finish
====================================

Both levels now pass through an ECO stage (``5_eco``) between detailed
routing and finish. We ran it on the routed databases of runs
``2026-12-23_tile_route_3`` and ``top-route-7``, tile first. Neither level
failed a check in either mode at either corner, so both stages kept the
routed database and DEF unchanged. Finish then wrote the same
``6_final`` database, DEF, netlist and SPEF as before, byte for byte, and
the tile's views did not change, so the top was not rebuilt on new views.
Only the GDS files differ, in their date records.

The tile's log::

    eco routed func ss: setup 39.00 tns 0.00, hold 14.92 tns 0.00
    eco routed func ff: setup 220.17 tns 0.00, hold 2.65 tns 0.00
    eco routed func: 0 slew, capacitance or fanout violations
    eco routed shift ss: setup 8928.00 tns 0.00, hold 14.92 tns 0.00
    eco routed shift ff: setup 9109.17 tns 0.00, hold 2.65 tns 0.00
    eco routed shift: 0 slew, capacitance or fanout violations
    eco: no violation, the routed database is kept: 0 cells resized, 0 buffers added, 0 nets routed again

The top ends with the same last line. The stage took 4.8 s on the tile and
7.4 s on the top, on four threads.

Figures against sign-off
------------------------

Slack in ps. The ECO's figures are read on the routed database with input
hold at ``INPUT_HOLD_DELAY`` on the tile and the test controls free in the
top's functional mode. Sign-off's are from a run of its slack and
electrical checks on the unchanged ``6_final`` files (both passed).

===========  =====  ======  ==========  ===============  =========  ==============
Level        Mode   Corner  Setup, ECO  Setup, sign-off  Hold, ECO  Hold, sign-off
===========  =====  ======  ==========  ===============  =========  ==============
bpi_tile     func   SS      +39.0       +52.5            +14.9      +23.9
bpi_tile     func   FF      +220.2      +238.0           +2.7       +8.5
bpi_tile     shift  SS      +8928.0     +8941.5          +14.9      +23.9
bpi_tile     shift  FF      +9109.2     +9127.0          +2.7       +8.5
garfish_bpi  func   SS      +112.6      +102.4           +23.0      +21.5
garfish_bpi  func   FF      +319.5      +312.3           +7.2       +6.7
garfish_bpi  shift  SS      +481.7      +482.6           +23.0      +21.5
garfish_bpi  shift  FF      +744.9      +736.9           +7.2       +6.7
===========  =====  ======  ==========  ===============  =========  ==============

No level has a slew, capacitance or fanout violation in the stage or in
sign-off. On the tile the stage is stricter than sign-off in every
figure. On the top it reads up to 10.2 ps more setup slack. Both read the same worst path,
``job_valid`` into ``u_job_queue.job_ready``. Of the difference, 7 ps lie
in the data path and 2.2 ps in the reference register of the port budget
(a register at 562.2 ps in the stage, 564.4 ps in sign-off). A miss of
that size at the top can pass the stage and fail sign-off.

Bad inputs
----------

The stage was run on copies of the routed tile with modified copies of
its constraints. With the clock cut from 1111 to 800 ps, sizing took the
miss from -272.0 to -204.0 ps, buffering found nothing worth its area, and
the stage stopped after its second round and wrote no ``5_eco``::

    eco routed func ss: setup -272.00 tns -191915.86, hold 14.92 tns 0.00
    eco round 1: failed func setup
    [WARNING RSZ-0062] Unable to repair all setup violations.
    eco round 1: 505 cells resized, 0 buffers added, 1 cells moved, 1489 nets routed again
    eco round1 func ss: setup -204.02 tns -164133.26, hold 14.92 tns 0.00
    eco round 2: failed func setup
    eco round 2: 4 cells resized, 0 buffers added, 0 cells moved, 16 nets routed again
    eco round2 func ss: setup -204.41 tns -164067.05, hold 14.92 tns 0.00
    Error: eco.tcl, 115 eco: still failing after 2 rounds: func setup

The tool exited with status 1. Every trial is listed below.

==================================  ============================================  =======
Input                               Result                                        Time
==================================  ============================================  =======
tile, clock at 800 ps               stops at -204.4 ps after two rounds           17.8 s
tile, clock at 1060 ps              -12.0 ps, 82 cells resized, 278 nets routed   9.9 s
                                    again, +15.2 ps after one round
tile, shift hold uncertainty 20 ps  -9.4 ps at FF, 2,942 hold buffers, then four  113.9 s
                                    slew misses, mended in round two (two
                                    buffers), +9.3 ps
tile, slew limit of 60 ps           54,976 limit violations counted, 7,801        stopped
                                    buffers, route not closing
top, clock at 990 ps                -8.4 ps, 3 cells resized, 9 nets routed       13.0 s
                                    again, +22.4 ps after one round
==================================  ============================================  =======

Each trial that passed routed with no violation left. The slew limit trial
was stopped by hand in its detailed route at 53,197 violations, so its
stop on router violations was not seen. The hold trial is why the stage
has a second round. Its slew misses showed only on the extracted wires of
the new route, so a ``repair_design`` in the first round did not find
them.

Reproducibility
---------------

Two builds of both levels from floorplan to finish on four threads gave
the same bytes in every DEF, database, netlist, SPEF and view, the ECO's
``5_eco`` included. They were also the bytes of the earlier builds on
eight threads. The 1060 ps trial gave the same ``5_eco`` database and DEF
in two runs, and finish on it gave the same ``6_final`` files twice, with
no router violation and 2.7% SLVT cells.

Not checked
-----------

The router's stop with pins without access (DRT-1231), seen on other
routed blocks, did not occur, and the stage has no retry for it. The whole
sign-off was not run again. Only its slack and electrical checks ran, on
files that are the same bytes as those of the signed-off runs.
