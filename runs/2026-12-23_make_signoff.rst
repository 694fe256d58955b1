make signoff from a clean checkout
==================================

``make signoff`` ran in a fresh clone of commit 91d3bdd with an empty
build folder, eight threads for the layout's later stages and for the
sign-off command. It rebuilt both levels from the sources to GDS, wrote
the views of both levels, ran the sign-off command on each and the
project's own checks, and took 57 minutes. Its summary::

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
    SIGNOFF PASS bpi_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS garfish_bpi: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both ``record`` checks passed against ``runs/signoff.csv`` (19 items on
the tile, 21 on the top), so the clean build reproduced the recorded
runs, and the top's ``levels`` check found the tile's run passing on the
same GDS and RTL and counted each tile copy with that run's 3.374 mW.
The routed DEFs and the tile's views were byte for byte those of the
working builds of runs ``2026-12-23_tile_route_3`` and ``top-route-7``.
The longest checks were the top's drc (2,113 s) and mutants (1,954 s).
The same run on commit 7547118, before the top took the tile's power from
the tile's run, had given the same verdicts.

``lock`` reads as not applicable in a clone outside the project's own
folder, since the copies that it compares with are not found there. It
passes in the working tree's runs.

An earlier run of ``make signoff`` on commit 6426cec rebuilt the tile to
SIGNOFF PASS and the top to GDS and was stopped during the top's
sign-off step; the top then still failed ir.

Clean checkout of 4bf16e5
-------------------------

``make signoff`` in a fresh clone of 4bf16e5 (planned trunk, ECO stage,
views on sign-off's parasitics, survivor proofs) took 63 minutes::

    pass  gds-tile
    pass  signoff-tile
    pass  tile-views
    pass  gds-top
    pass  top-views
    FAIL  signoff-top (see build/signoff_signoff-top.log)
    pass  flat-timing
    pass  scan-tile
    pass  scan-top
    pass  xreset
    pass  check-floorplan
    pass  proofs
    SIGNOFF PASS bpi_tile: 27 passed
    SIGNOFF FAIL garfish_bpi (not signed off): 28 passed; failed: record

The routed DEFs are byte for byte those of ``top-route-8`` and of the
tile's run. The top's only failure is the ``record`` check, because
``runs/signoff.csv`` held the figures of the withdrawn ``top-route-9``
(cell area 6,754 um2, setup 133.3 ps, wire 1.297 m); this build reads
6,550 um2, +76.4 ps and 1.245 m, as ``top-route-8`` did. The file now
holds this run's figures; a run of the record check against it is still
to be done.
