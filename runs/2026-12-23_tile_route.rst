Tile routed to GDS
==================

The tile of run ``2026-12-23_tile_final`` (58%, 49.68 x 115.02 um) was
taken through the clock tree, routing, fill, extraction and GDS, and then
through the whole sign-off run. The tree, repair and detailed route closed
at the first try, with no router violation, and the second run passed
sign-off.

The first run (``_1``) missed hold at SS by 6.2 ps on five endpoints, all
fed by inputs, where the flow had read +15.7 ps for the same path::

    fail hold/func/SS: -0.006215 ns (at least 0), scan_in[1] to
      u_result.result_u[28]$_DFF_P_/SI; 5 of 8077 endpoints miss

The input delays count from the registers' mean clock arrival. Sign-off
loads one corner a session, and picks the register nearest that corner's
mean, at 186 ps. The flow loads both corners, and the same constraints then
pick one register for both, which at SS sits at 211 ps, so every input
arrived 25 ps later in the flow than in sign-off. The second run (``_2``)
repairs input hold against -10 ps in place of the constraints' 20 ps. The
constraints themselves are unchanged.

=============================  ===============  ===============
Figure                         Run ``_1``       Run ``_2``
=============================  ===============  ===============
Hold buffers after the tree    809              1722
Cell area (sign-off)           3398 um2         3476 um2
Flow, SS setup / hold          +57.5 / +15.7    +55.9 / +26.1
Flow, FF setup / hold          +224.3 / +9.9    +215.4 / +8.5
Sign-off setup (SS)            +65.0 ps         +72.6 ps
Sign-off hold                  -6.2 ps (SS)     +7.8 ps (FF)
Router violations              0                0
Failed checks                  slack, mutants,  none
                               record
=============================  ===============  ===============

In run ``_2`` the insertion delay is 205 ps at SS and 122 ps at FF, the skew
59 ps and the clock slew 49 ps. The power at the bench's workload is
3.40 mW and the supply drop 0.28%. The second run was recorded
(``--record``) in ``runs/signoff.csv``.

Global routing holds back a quarter of every layer and then reads an
overflow of about 12,000 tracks in the middle band, while every gcell edge
keeps free tracks. The detailed route still closed in six rounds.

The check ``mutants`` failed in both runs (24 of 30 caught, 80% against
85%). It does not depend on the layout, and it passed once the bench's
stress run was added to the tile's design description. Run ``_2`` then
gave ``SIGNOFF PASS``, with ``record`` passing against the figures that it
had written.

The tile's placement in these runs used the top's values of
``MAX_ROUTING_LAYER`` (M7), ``PLACE_DENSITY`` (0.60) and ``PORT_BUFFER``
(BUFx4), because the top's settings were read after the tile's. The
routing steps set M5 again.

Run _3: the tile's own settings
-------------------------------

The settings are now shell files, one for each level and one that both
share, which the shell of a stage reads just before the tool starts, so
each level's values reach only its own stages. Run
``2026-12-23_tile_route_3`` rebuilt the tile from synthesis with its own
values (M5, 0.64, BUFx2). Synthesis gave the same 21,227 cells.

=============================  ===============  ===============
Figure                         Run _2           Run _3
=============================  ===============  ===============
Placement, SS setup / hold     +116.2 / +28.6   +117.6 / +28.8
Global route, SS setup         +43.4            +27.6
Flow, SS setup / hold          +55.9 / +26.1    +38.8 / +24.1
Flow, FF setup / hold          +215.4 / +8.5    +227.4 / +9.0
Sign-off setup (SS)            +72.6 ps         +52.5 ps
Sign-off hold (FF)             +7.8 ps          +8.5 ps
Insertion delay, SS            205 ps           182 ps
Power at the workload          3.40 mW          3.37 mW
Supply drop                    0.28%            0.19%
=============================  ===============  ===============

The lower density and the higher layer for wire estimates of run _2 left
20 ps more setup slack at sign-off; run _3 still meets with 52.5 ps, and
we keep the tile's own values. The sign-off run ends::

    PASS  drc          3 of 3 items passed, 437 s
    PASS  ir           2 of 2 items passed, 480 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bpi_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The run was recorded (``--record``) in ``runs/signoff.csv``.
