Release 1.0: make signoff and make handoff from a clean checkout
================================================================

Release 1.0 is commit 56de691. In a fresh clone of it, with
an empty build folder, we ran::

    make signoff SIGNOFF_FLAGS=--release
    make handoff

``make signoff`` took 1 h 35 min and ``make handoff`` under 2 minutes,
together 1 h 37 min of wall time at 580% CPU and 24 GB at most. A
clean-checkout CI run (``.ci/run`` with an empty home folder) ran beside it
on the same commit and passed in 24 minutes.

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
byte for byte those of runs ``2026-12-23_tile_route_3`` (sha256
bcb5435e8f9c09eb...) and ``top-route-10`` (cc41cf0266c437eb...), so every
figure of those runs stands for the release. ``lock`` is not applicable in
a clone outside the project's folder, because the copies that it compares
with are not found there. Run in the working tree on the same commit
(``signoff run --only lock`` on each level), it passed with 2 of 2 items at
both levels.

=====================================  ===================  ===================
Figure (sign-off, release run)         bpi_tile             garfish_bpi
=====================================  ===================  ===================
Setup slack, SS                        +52.5 ps             +38.1 ps
Hold slack, FF                         +8.5 ps              +11.5 ps
Static IR drop (limit)                 0.19% (1.0%)         0.96% (2.0%)
Power at the workload                  3.37 mW              83.2 mW
Placed cells                           25,254               50,352
core_clk mean arrival, SS / TT / FF    181.7 / 134.0 /      455.9 / 363.5 /
                                       107.7 ps             313.1 ps
Port-register skew, SS / TT / FF       34.4 / 25.9 /        32.6 / 41.1 /
(limit 55.55)                          22.9 ps              46.4 ps
Clock skew                             59.7 ps              77.0 ps
Mutants, all / control                 26 of 30, 16 of 20   28 of 30, 14 of 20
Outline goal                           5714.2 um2, pass     134,930 um2, pass
=====================================  ===================  ===================

The longest checks were the top's drc (2,440 s) and mutants (1,896 s).

The hand-off checks in the same run gave: each of the twelve plain SDC
files within 0.002 ps of sign-off's slack at every endpoint that a port
starts or ends (``make sdc-check``); each level's timing model within
0.8 ps of its routed layout at SS and FF for input setup and hold, clock to
output and insertion delay (``make model-check``); and the tile's model
within 2.4 ps of flat timing at every tile edge, 1.9 ps on the clock pins
(``make edge-check``).

Hand-off
--------

``make handoff`` wrote 28 files to ``build/handoff``, 14 for each level
(GDS, LEF, Liberty at SS, TT and FF, final netlist, SPEF, plain SDC for
both modes at three corners, scan chain list), and ``MANIFEST.tsv`` with
each file's size, sha256, level, run and commit (56de69188367 for every
file):

===========================  =========  =================  ===========  =======================
File                         Bytes      sha256 (first 16)  Level        Run
===========================  =========  =================  ===========  =======================
bpi_tile.gds                 44889498   f9cabc9671c02f63   bpi_tile     2026-12-23_tile_route_3
bpi_tile.v                   5080724    acae5ff49c175418   bpi_tile     2026-12-23_tile_route_3
bpi_tile.spef                64795412   ad79b99c488b8030   bpi_tile     2026-12-23_tile_route_3
bpi_tile.lef                 112250     5df5303334407d16   bpi_tile     2026-12-23_tile_route_3
bpi_tile_ss.lib              1883876    2f8af1a2822f48f0   bpi_tile     2026-12-23_tile_route_3
bpi_tile_tt.lib              1874280    9bd61a3d49b30954   bpi_tile     2026-12-23_tile_route_3
bpi_tile_ff.lib              1867124    77784f6cbbdd5df2   bpi_tile     2026-12-23_tile_route_3
bpi_tile_func_ss.sdc         242776     2776fe7a31635e1c   bpi_tile     2026-12-23_tile_route_3
bpi_tile_func_tt.sdc         242771     5c649e3017d93267   bpi_tile     2026-12-23_tile_route_3
bpi_tile_func_ff.sdc         242660     a59c626d3a1fcbf3   bpi_tile     2026-12-23_tile_route_3
bpi_tile_shift_ss.sdc        242484     e26c8abcd9e9fdb4   bpi_tile     2026-12-23_tile_route_3
bpi_tile_shift_tt.sdc        242479     02f14a2a641b883f   bpi_tile     2026-12-23_tile_route_3
bpi_tile_shift_ff.sdc        242368     2fa1c2ad48e104d4   bpi_tile     2026-12-23_tile_route_3
bpi_tile_scan_chains.txt     105943     812ba22dd50e6582   bpi_tile     2026-12-23_tile_route_3
garfish_bpi.gds              129827246  4b0430879c06c487   garfish_bpi  top-route-10
garfish_bpi.v                11032732   ebbbc7460ad9ef1f   garfish_bpi  top-route-10
garfish_bpi.spef             91105588   9b7317f9c15728db   garfish_bpi  top-route-10
garfish_bpi.lef              146050     7df71c8c41323147   garfish_bpi  top-route-10
garfish_bpi_ss.lib           1615369    6010a395b65c9c2d   garfish_bpi  top-route-10
garfish_bpi_tt.lib           1614372    fb2dfbb7f1525878   garfish_bpi  top-route-10
garfish_bpi_ff.lib           1606498    4b02963367d3537e   garfish_bpi  top-route-10
garfish_bpi_func_ss.sdc      189694     eba0d545b931b1d4   garfish_bpi  top-route-10
garfish_bpi_func_tt.sdc      189667     fb1362ce92b5867b   garfish_bpi  top-route-10
garfish_bpi_func_ff.sdc      189670     f39fa09a563feefc   garfish_bpi  top-route-10
garfish_bpi_shift_ss.sdc     190184     621e0e66cbf5e2b8   garfish_bpi  top-route-10
garfish_bpi_shift_tt.sdc     190178     09355006f1897538   garfish_bpi  top-route-10
garfish_bpi_shift_ff.sdc     190181     6466e72bb0ef645b   garfish_bpi  top-route-10
garfish_bpi_scan_chains.txt  2748187    73b016809282b8df   garfish_bpi  top-route-10
===========================  =========  =================  ===========  =======================

Each plain SDC begins with its origin, for example::

    # garfish_bpi, func mode, SS (ps, fF), written from build/garfish_bpi/6_final.def
    # (sha256 cc41cf0266c437eb) of run top-route-10, commit 56de69188367

A missing view fails ``make handoff``. In the same clone the top's TT
Liberty was moved aside and make was told not to rebuild it::

    make handoff HANDOFF=<scratch folder> HANDOFF_MAKE_OPTIONS="-o build/garfish_bpi/views/garfish_bpi_tt.lib"

which ended with exit status 2, copied nothing and wrote no manifest::

    handoff: missing build/garfish_bpi/views/garfish_bpi_tt.lib
    make: *** [mk/views.mk:241: handoff] Error 1

The file was put back unchanged (same sha256 as in the manifest).

Not run or still open
---------------------

The open items of the README stand: the mean register arrival of
455.9 ps at SS misses the aim of 450 ps, the seven power-only mutants
count as survivors in the sign-off command's mutant check (our own
clock-gating check catches all seven), two tile survivors change only
result fields that the specification leaves undefined, and crosstalk,
dynamic drop, electromigration and scan capture are not checked. The
crosstalk estimate (``make crosstalk-top``) was not run again, since the
top's layout is unchanged from ``top-route-10``.
