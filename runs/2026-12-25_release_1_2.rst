Release 1.2: make signoff and make handoff from a clean checkout
================================================================

Release 1.2 is commit f56fd9e. It adds the read-only register TILE_BUSY
(0x00C) as a functional ECO on the routed top of release 1.1 (run record
TILE_BUSY ECO on the routed top of release 1.1): the RTL, bench,
constraints and layout scripts of 1.1 are unchanged, the RTL and bench
changes are patches in ``eco/tile_busy``, and ``eco/tile_busy/eco.tcl``
adds 180 cells to the routed 1.1 top. In a fresh clone of it, with an
empty build folder, on a machine whose build cache was empty, the
commands were::

    make signoff SIGNOFF_FLAGS=--release
    make handoff

``make signoff`` took 6 h 17 min 49 s at 550% CPU and 25.1 GB at most,
and ``make handoff`` 9 seconds, since every view was built by then. The
1.1 steps took 2 h 15 min in release 1.1's run; here the
top's drc alone took 87 min on the 1.1 top and 80 min on the ECO's top,
the CI run below shared the machine for its first hour, and the ECO's
steps (the ECO, its sign-off run and its own checks, about 2 h 20 min)
are new in 1.2.
A clean-checkout CI run (``.ci/run`` with an empty home folder) on the
release commit ran beside it on the same machine and passed in 1 h 3 min
48 s; alone, from a clean clone of d962e98, it took 43.5 min (README,
section Building).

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
    pass  eco
    pass  signoff-eco
    pass  eco-flat-timing
    pass  eco-crosstalk
    pass  eco-scan-top
    pass  eco-xreset
    pass  eco-check-floorplan
    pass  eco-gating-check
    pass  eco-handoff-checks
    SIGNOFF PASS bpi_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS garfish_bpi: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS garfish_bpi_tile_busy: 30 passed; not applicable: lock, antenna, rebuilt, faults

All three sign-off reports read ``release: true`` with no check left unrun. The
``record`` check of the ECO's configuration passed against
``runs/signoff.csv``; ``lock`` is not applicable in a clone outside the
project's folder, because the copies that it compares with are not found
there. Run in the working tree on the same locked files
(``signoff run --only lock`` on each configuration, with commit 4156ae8
checked out), it passed with 3 of 3 items on the tile and on the 1.1 top
and 2 of 2 on the ECO's top.

The routed DEFs and netlists are byte for byte those of the runs that the
README's figures come from, so every figure of those runs stands for the
release (sha256, first 16 digits):

=======================================  ================  =========================
File                                     sha256            Run
=======================================  ================  =========================
``bpi_tile/6_final.def``                 ba92d4069fbf8715  2026-12-24_tile_route_si
``bpi_tile/6_final.v``                   9c6bada2db8b6ce1  2026-12-24_tile_route_si
``garfish_bpi/6_final.def``              d85753ecafa5bdd8  top-route-12
``garfish_bpi/6_final.v``                407499b8ceed83be  top-route-12
``garfish_bpi_tile_busy/5_eco.def``      26f1cbd77b24fb37  tile-busy-eco
``garfish_bpi_tile_busy/6_final.def``    5015c04f816c936e  tile-busy-eco
``garfish_bpi_tile_busy/6_final.v``      23dc7ee714b25ef4  tile-busy-eco
=======================================  ================  =========================

Release 1.1 against release 1.2 at the top, from this run's reports of the
1.1 top and of the ECO's top (sign-off figures; windowed crosstalk from the
``crosstalk`` and ``eco-crosstalk`` steps; cells from
``scripts/cell_kinds.py``, run record of the ECO). The tile is the same
layout in both releases.

=====================================  ===================  ===================
Figure                                 garfish_bpi 1.1      garfish_bpi 1.2
=====================================  ===================  ===================
Setup slack, func SS                   +46.9 ps             +45.0 ps
Setup slack, func FF                   +253.6 ps            +253.6 ps
Setup slack, shift SS                  +356.0 ps            +356.0 ps
Setup slack, shift FF                  +679.7 ps            +679.6 ps
Hold slack, SS (both modes)            +27.1 ps             +27.1 ps
Hold slack, TT (both modes)            +17.2 ps             +16.7 ps
Hold slack, FF (both modes)            +10.3 ps             +9.0 ps
Static IR drop (limit 2.0%)            0.956%               0.956%
Power at the workload                  84.34 mW             84.35 mW
core_clk mean arrival, SS / TT / FF    446.3 / 351.3 /      446.7 / 351.6 /
                                       299.0 ps             299.3 ps
Clock skew                             85.6 ps              85.7 ps
Port-register skew, worst corner       43.5 ps              45.2 ps
(limit 55.55)
Placed cells of the top                57,593               57,773
Cells after synthesis                  11,204               11,306
Registers                              4,715                4,731
Clock-domain crossings                 86                   102
Timed endpoints                        40,046               40,110
Cell area                              7,138.9 um2          7,161.4 um2
Wire length                            1,184,420 um         1,193,716 um
Vias                                   509,493              515,522
Windowed crosstalk, func setup SS      +11.30 ps            +6.18 ps
Windowed crosstalk, shift setup SS     +14.00 ps            +13.34 ps
Windowed crosstalk, hold TT            +9.43 ps             +9.51 ps
Windowed crosstalk, hold FF            +5.37 ps             +5.37 ps
Mutants, all / control                 28 of 30, 14 of 20   28 of 30, 14 of 20
Line / branch coverage                 99.59% / 99.26%      99.59% / 99.27%
Scan chain 8                           2,248 flops          2,264 flops
Cells of the design (16 tiles)         468,473              468,653
=====================================  ===================  ===================

The ECO's own goals, from the same report: cells_added 180 (at most
216), cells_moved 0 (at most 0), nets_rerouted 840 (at most 1,072), with 0 cells removed or
resized; ``frozen`` kept pins, pin order, outline and placement with 0
changes each; ``equiv`` proved all 142 outputs and the next states,
clocks and resets of all 4,731 registers equal to the synthesis of the
patched RTL; ``crossings`` found no unlisted crossing, with the 16 new
holding flops among the 80 qualified crossings of the counter copy.

The longest checks of the sign-off command were the top's drc (5,242 s
on the 1.1 top and 4,809 s on the ECO's top), the mutant checks
(2,435 s and 2,868 s) and the tile's mutants (1,727 s).

Own checks on the ECO's top in the same run: flat timing across the hierarchy gave setup
+59.91 ps at SS and hold +8.21 ps at FF in mode func (1.1 top in the same
run: +59.14 ps and +8.21 ps); the crosstalk estimate's bounds held as in the table; the
scan shift passed through all 11 chains (longest 5,328 flops, 72,724 bits
compared) in both simulators; the four-state reset passed 2,973 checks on
the patched RTL with idle and with unknown inputs; the floorplan check
passed all nine items (chain 8 of 2,264 flops, 598 pins where the frozen
list has them); the clock-gating check passed its 12 runs on the patched RTL
(16 gates of the top and 53 in each tile); and the hand-off checks
passed: each of the six plain SDC files of the ECO's top within 0.001 ps
of sign-off's slack at every port endpoint, its timing model within
0.81 ps of the routed layout at SS and FF, the tile's model within 2.14 ps
of flat timing at every tile edge (2.01 ps on the clock pins), and all
598 signal pins where release 1.0's abstract has them. The 1.1 top's
hand-off checks in the same run gave the same figures to the digits
shown.

Documents against the 1.2 views
-------------------------------

``make eco-doc-check`` (commit 4156ae8, which adds it; it changes no input
of any view) was run on this clone's files after the run::

    DOC PASS registers: 6 registers: 0x000 CTRL, 0x004 TILE_DISABLE, 0x008 INFO, 0x00C TILE_BUSY, 0x010 JOBS_ACCEPTED, 0x014 RESULTS_RETURNED
    DOC PASS chains: 11 chains (0: 5320, 1: 5328, 2: 5320, 3: 5328, 4: 5320, 5: 5328, 6: 5320, 7: 5328, 8: 2264, 9: 2373, 10: 90)

The register table of the interface description (section Registers)
names each address constant of the patched APB block, at the same offset,
and nothing else; the chain table of the integration notes (section
Scan) gives each chain the length of the ECO's chain list and the tile's.
The check was seen to fail on bad inputs: on 1.1's APB block (``TILE_BUSY
at 0x00C is documented but has no address in the RTL``), on an interface
table with TILE_BUSY moved to 0x018 (``TILE_BUSY is documented at 0x018
and decoded at 0x00C``) and on 1.1's chain list (``chain 8 is documented
with 2264 flops and has 2248``). It checks offsets and names, not the
type or reset columns.

Hand-off
--------

``make handoff`` wrote 28 files to ``build/handoff``, 14 for each level
(GDS, LEF, Liberty at SS, TT and FF, final netlist, SPEF, plain SDC for
both modes at three corners, scan chain list), and ``MANIFEST.tsv`` with
each file's size, sha256, level, run and commit (f56fd9e68a00 for every
file). The top is the ECO's (run ``tile-busy-eco``); the tile is that of
release 1.1:

===========================  =========  =================  ===========  ========================
File                         Bytes      sha256 (first 16)  Level        Run
===========================  =========  =================  ===========  ========================
bpi_tile.gds                 49618048   600aadad321a9ae8   bpi_tile     2026-12-24_tile_route_si
bpi_tile.v                   5097278    9c6bada2db8b6ce1   bpi_tile     2026-12-24_tile_route_si
bpi_tile.spef                72446780   7a7004d76590aded   bpi_tile     2026-12-24_tile_route_si
bpi_tile.lef                 112250     5df5303334407d16   bpi_tile     2026-12-24_tile_route_si
bpi_tile_ss.lib              1861016    aed39c8cff7fea99   bpi_tile     2026-12-24_tile_route_si
bpi_tile_tt.lib              1861822    d9b19620a17a59a0   bpi_tile     2026-12-24_tile_route_si
bpi_tile_ff.lib              1857459    4819e031a66366b7   bpi_tile     2026-12-24_tile_route_si
bpi_tile_func_ss.sdc         242781     04811614d6b60213   bpi_tile     2026-12-24_tile_route_si
bpi_tile_func_tt.sdc         242773     b0bf89f1d7fb5c46   bpi_tile     2026-12-24_tile_route_si
bpi_tile_func_ff.sdc         242655     ed12bdb398dca574   bpi_tile     2026-12-24_tile_route_si
bpi_tile_shift_ss.sdc        242489     8760193d686e763a   bpi_tile     2026-12-24_tile_route_si
bpi_tile_shift_tt.sdc        242481     c99c4661df5746e1   bpi_tile     2026-12-24_tile_route_si
bpi_tile_shift_ff.sdc        242363     78ed66d0bcaca8a7   bpi_tile     2026-12-24_tile_route_si
bpi_tile_scan_chains.txt     105944     8d7654230bf3df7b   bpi_tile     2026-12-24_tile_route_si
garfish_bpi.gds              134017282  68f2466801bb7b56   garfish_bpi  tile-busy-eco
garfish_bpi.v                11599616   23dc7ee714b25ef4   garfish_bpi  tile-busy-eco
garfish_bpi.spef             87590354   7f059e729e46f58b   garfish_bpi  tile-busy-eco
garfish_bpi.lef              146050     7df71c8c41323147   garfish_bpi  tile-busy-eco
garfish_bpi_ss.lib           1559890    96ab8442688e832a   garfish_bpi  tile-busy-eco
garfish_bpi_tt.lib           1578118    fa9b2ee5620801fe   garfish_bpi  tile-busy-eco
garfish_bpi_ff.lib           1555584    d7ac14f5e2690c95   garfish_bpi  tile-busy-eco
garfish_bpi_func_ss.sdc      189691     67eda893529641db   garfish_bpi  tile-busy-eco
garfish_bpi_func_tt.sdc      189679     3efd5f56481824a6   garfish_bpi  tile-busy-eco
garfish_bpi_func_ff.sdc      189682     0a41d8a4e5b83817   garfish_bpi  tile-busy-eco
garfish_bpi_shift_ss.sdc     190181     c651aea3ee30f64c   garfish_bpi  tile-busy-eco
garfish_bpi_shift_tt.sdc     190190     f29533cb3d688f4a   garfish_bpi  tile-busy-eco
garfish_bpi_shift_ff.sdc     190193     a8d346eb2207e560   garfish_bpi  tile-busy-eco
garfish_bpi_scan_chains.txt  2748806    3fcd36fb2993648f   garfish_bpi  tile-busy-eco
===========================  =========  =================  ===========  ========================
28 {'f56fd9e68a00'}

Before it copied anything, ``make handoff`` compared the ECO's abstract
with the 1.1 top's and found them equal: ``garfish_bpi.lef`` is byte for
byte that of releases 1.0 and 1.1 (7df71c8c41323147...), and so is
``bpi_tile.lef`` (5df5303334407d16...). The comparison was seen to fail on
a changed 1.1 LEF (run record of the ECO). The tile's netlist and its
three Liberty files have the sha256 of release 1.1. The tile's GDS and
SPEF carry the time at which they were written, and its plain SDC files
and scan list name the commit in their first line, so their sha256
differs from 1.1's. The top's Liberty files, netlist, SPEF, SDC
files and scan list are new, since the ECO added the register's logic
and 16 flops to chain 8; the scan list of the top gives chain 8 at 2,264
flops.

Not run or still open
---------------------

The open items of the README stand. For release 1.2 in particular: a
hand-made mutant of the patched RTL, ``busy = ~tile_idle`` (the claim
dropped), survives the patched bench, since the interface bounds a read's
copy only by the read's start and completion; equivalence against the
patched RTL covers the layout. The ECO takes the windowed crosstalk setup
of the top at SS in mode func from +11.30 to +6.18 ps (bound 0), since the
busy gates load the start flops of the dispatcher's decision path. The
block carries no spare cells, so a later change of this kind needs free
sites and an incremental route again, not a metal-only ECO.
