Release 1.1: make signoff and make handoff from a clean checkout
================================================================

Release 1.1 is commit 4c6432b. It carries the clock routing rules, the
repair with switching neighbours on extracted routes, the crosstalk
bounds at both levels and the top's pins frozen where release 1.0 has
them (run record Signal integrity at both levels). In a fresh clone of it,
with an empty build folder, we ran::

    make signoff SIGNOFF_FLAGS=--release
    make handoff

``make signoff`` took 2 h 14 min 52 s and ``make handoff`` 3 seconds,
since every view was built by then: together 2 h 15 min of wall time at
542% CPU and 24.3 GB at most.
A clean-checkout CI run (``.ci/run`` with an empty home folder) on commit
280b7e9, which differs from the release commit only in documents, ran
beside it on the same machine and passed in 26 minutes.

Sign-off
--------

Every step passed::

    pass  gds-tile
    pass  signoff-tile
    pass  tile-views
    pass  gds-top
    pass  top-views
    pass  signoff-top
    pass  flat-timing
    pass  crosstalk
    pass  scan-tile
    pass  scan-top
    pass  xreset
    pass  check-floorplan
    pass  proofs
    pass  gating-check
    pass  test-top-unit
    pass  test-unit-mutants
    pass  handoff-checks
    SIGNOFF PASS bpi_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS garfish_bpi: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both reports read ``release: true`` with no check left unrun, and both
``record`` checks passed against ``runs/signoff.csv``. The routed DEFs are
byte for byte those of runs ``2026-12-24_tile_route_si`` (sha256
ba92d4069fbf8715...) and ``top-route-12`` (d85753ecafa5bdd8...), so every
figure of those runs stands for the release. ``lock`` is not applicable in
a clone outside the project's folder, because the copies that it compares
with are not found there. Run in the working tree on the same commit
(``signoff run --only lock`` on each level), it passed with 2 of 2 items at
both levels.

Release 1.0 against release 1.1, from the two release runs (sign-off
figures; crosstalk from ``make crosstalk``, which the release build runs
inside the ``crosstalk`` step; cells from ``scripts/cell_kinds.py`` on the
routed DEFs):

=====================================  ===================  ===================  ===================  ===================
Figure                                 bpi_tile 1.0         bpi_tile 1.1         garfish_bpi 1.0      garfish_bpi 1.1
=====================================  ===================  ===================  ===================  ===================
Setup slack, SS                        +52.5 ps             +113.5 ps            +38.1 ps             +46.9 ps
Hold slack, FF                         +8.5 ps              +7.9 ps              +11.5 ps             +10.3 ps
Static IR drop (limit)                 0.19% (1.0%)         0.21% (1.0%)         0.96% (2.0%)         0.96% (2.0%)
Power at the workload                  3.37 mW              3.44 mW              83.2 mW              84.3 mW
Placed cells                           25,254               25,680               50,352               57,593
core_clk mean arrival, SS              181.7 ps             178.1 ps             455.9 ps             446.3 ps
core_clk mean arrival, TT              134.0 ps             131.8 ps             363.5 ps             351.3 ps
core_clk mean arrival, FF              107.7 ps             106.3 ps             313.1 ps             299.0 ps
Clock skew                             59.7 ps              51.2 ps              77.0 ps              85.6 ps
Port-register skew, SS / TT / FF       34.4 / 25.9 /        31.8 / 24.2 /        32.6 / 41.1 /        29.1 / 36.0 /
(limit 55.55)                          22.9 ps              21.8 ps              46.4 ps              43.5 ps
Register spread, SS / FF               62.4 / 36.7 ps       54.0 / 36.6 ps       104.2 / 99.5 ps      127.8 / 118.7 ps
Windowed crosstalk, func setup SS      -94.58 ps            +15.00 ps            -36.41 ps            +11.30 ps
Windowed crosstalk, shift setup SS     +8803.52 ps          +8907.10 ps          +109.21 ps           +14.00 ps
Windowed crosstalk, hold TT            +7.08 ps             +10.34 ps            +8.81 ps             +9.43 ps
Windowed crosstalk, hold FF            +1.20 ps             +5.19 ps             +0.71 ps             +5.37 ps
Upper crosstalk, setup SS              -87.39 ps            +11.00 ps            -86.90 ps            -37.65 ps
Upper crosstalk, hold FF               -4.22 ps             -4.62 ps             -14.60 ps            -1.46 ps
Mutants, all / control                 26 of 30, 16 of 20   26 of 30, 16 of 20   28 of 30, 14 of 20   28 of 30, 14 of 20
Outline goal                           pass                 pass                 pass                 pass
=====================================  ===================  ===================  ===================  ===================

The crosstalk figures of 1.0 are the estimate re-read on the 1.0 layouts
with the present script, since 1.0's release run had no crosstalk step;
the estimate failed there, which is the bad input that it was seen to
fail on.

The top's own cells by kind (``scripts/cell_kinds.py``):

============  =========  =========
Kind          1.0        1.1
============  =========  =========
Logic         2,968      2,964
Registers     4,715      4,715
Repeaters     29,003     29,294
Hold buffers  13,117     19,991
Clock         549        629
All           50,352     57,593
============  =========  =========

With sixteen tiles of 25,680 cells the design places
16 x 25,680 + 57,593 = 468,473 cells.

The longest checks of the sign-off command were the top's drc (2,862 s)
and mutants (2,138 s) and the tile's mutants (909 s).

The hand-off checks in the same run gave: each of the twelve plain SDC
files within 0.002 ps of sign-off's slack at every endpoint that a port
starts or ends (``make sdc-check``); each level's timing model within
0.81 ps of its routed layout at SS and FF for input setup and hold, clock
to output and insertion delay (``make model-check``); the tile's model
within 2.14 ps of flat timing at every tile edge, 2.01 ps on the clock
pins (``make edge-check``); and every one of the top's 598 signal pins
where release 1.0's abstract has it (``make pin-check``).

Hand-off
--------

``make handoff`` wrote 28 files to ``build/handoff``, 14 for each level
(GDS, LEF, Liberty at SS, TT and FF, final netlist, SPEF, plain SDC for
both modes at three corners, scan chain list), and ``MANIFEST.tsv`` with
each file's size, sha256, level, run and commit (4c6432b8cde4 for every
file):

===========================  =========  =================  ===========  ========================
File                         Bytes      sha256 (first 16)  Level        Run
===========================  =========  =================  ===========  ========================
bpi_tile.gds                 49618048   7ef1f803b58a9f54   bpi_tile     2026-12-24_tile_route_si
bpi_tile.v                   5097278    9c6bada2db8b6ce1   bpi_tile     2026-12-24_tile_route_si
bpi_tile.spef                72446782   a2ebc5aebe7f9fdb   bpi_tile     2026-12-24_tile_route_si
bpi_tile.lef                 112250     5df5303334407d16   bpi_tile     2026-12-24_tile_route_si
bpi_tile_ss.lib              1861016    aed39c8cff7fea99   bpi_tile     2026-12-24_tile_route_si
bpi_tile_tt.lib              1861822    d9b19620a17a59a0   bpi_tile     2026-12-24_tile_route_si
bpi_tile_ff.lib              1857459    4819e031a66366b7   bpi_tile     2026-12-24_tile_route_si
bpi_tile_func_ss.sdc         242781     ecdfd132efac99af   bpi_tile     2026-12-24_tile_route_si
bpi_tile_func_tt.sdc         242773     73f4dc8b9e3c28b7   bpi_tile     2026-12-24_tile_route_si
bpi_tile_func_ff.sdc         242655     93c366a926cb72ba   bpi_tile     2026-12-24_tile_route_si
bpi_tile_shift_ss.sdc        242489     580e8389db660af7   bpi_tile     2026-12-24_tile_route_si
bpi_tile_shift_tt.sdc        242481     7155d9bee9e75040   bpi_tile     2026-12-24_tile_route_si
bpi_tile_shift_ff.sdc        242363     f206b6c6277510ef   bpi_tile     2026-12-24_tile_route_si
bpi_tile_scan_chains.txt     105944     75047ce781137eb3   bpi_tile     2026-12-24_tile_route_si
garfish_bpi.gds              133250978  e560edf6426cda51   garfish_bpi  top-route-12
garfish_bpi.v                11568217   407499b8ceed83be   garfish_bpi  top-route-12
garfish_bpi.spef             86576830   7682631af76eae27   garfish_bpi  top-route-12
garfish_bpi.lef              146050     7df71c8c41323147   garfish_bpi  top-route-12
garfish_bpi_ss.lib           1560084    a0d53936fe1e23a5   garfish_bpi  top-route-12
garfish_bpi_tt.lib           1578662    d8c33e97a779c889   garfish_bpi  top-route-12
garfish_bpi_ff.lib           1555908    c297d1d3ddc064b5   garfish_bpi  top-route-12
garfish_bpi_func_ss.sdc      189688     0088f5d472870bff   garfish_bpi  top-route-12
garfish_bpi_func_tt.sdc      189667     d5f4a713aade0479   garfish_bpi  top-route-12
garfish_bpi_func_ff.sdc      189680     ca7ac2778725c394   garfish_bpi  top-route-12
garfish_bpi_shift_ss.sdc     190178     6dbd29fab5c9c249   garfish_bpi  top-route-12
garfish_bpi_shift_tt.sdc     190178     00e9c7c28fc15e3a   garfish_bpi  top-route-12
garfish_bpi_shift_ff.sdc     190191     ff2efcd868f40dcd   garfish_bpi  top-route-12
garfish_bpi_scan_chains.txt  2748187    800909876e3e5112   garfish_bpi  top-route-12
===========================  =========  =================  ===========  ========================

The GDS and SPEF files carry the time at which they were written (the GDS
library and cell dates, the SPEF's ``*DATE`` line), so their sha256
differs from run to run; the netlists, LEFs, Liberty files and scan lists
have the same sha256 as in an earlier release run of the same commit on
another machine. Both LEF abstracts are byte for byte those of release 1.0
(``bpi_tile.lef`` 5df5303334407d16..., ``garfish_bpi.lef``
7df71c8c41323147...): the outline, the pins and the blockages that chip
integration places against are unchanged.

Each plain SDC begins with its origin, for example::

    # garfish_bpi, func mode, SS (ps, fF), written from build/garfish_bpi/6_final.def
    # (sha256 d85753ecafa5bdd8) of run top-route-12, commit 4c6432b8cde4

A missing view fails ``make handoff``. In the same clone the top's TT
Liberty was moved aside and make was told not to rebuild it::

    make handoff HANDOFF=<scratch folder> HANDOFF_MAKE_OPTIONS="-o build/garfish_bpi/views/garfish_bpi_tt.lib"

which ended with exit status 2, copied nothing and wrote no manifest::

    handoff: missing build/garfish_bpi/views/garfish_bpi_tt.lib
    make: *** [mk/views.mk:246: handoff] Error 1

The file was put back unchanged (same sha256 as in the manifest).

Not run or still open
---------------------

The open items of the README stand. The top's trunk keeps double spacing
at default width and is not shielded, since the router wrote every
double-width trunk wire as a default taper and has no shielding command;
the tile's leaf clock nets keep double spacing on M4 and M5 only. Under
the tool's upper reading hold at FF is -4.62 ps in the tile and -1.46 ps
at the top, against an aim of 0. Noise on quiet nets, coupling onto the
clock trees (the tool gives no clock net a delay change) and coupling
between the top's wires and the tiles' are not analysed; the record
Signal integrity at both levels bounds the last from the layer
directions and the tile's abstract. The mean register arrival at SS
meets the aim of 450 ps by 3.7 ps, and the top's register spread grew
from 104.2 to 127.8 ps. The seven power-only mutants count as survivors
in the sign-off command's mutant check (our own clock-gating check
catches all seven), two tile survivors change only result fields that
the specification leaves undefined, and dynamic drop, electromigration
and scan capture are not checked.
