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

Unchecked: the tile's placement ran with the top's values of
``MAX_ROUTING_LAYER`` (M7), ``PLACE_DENSITY`` (0.60) and ``PORT_BUFFER``
(BUFx4), because the top's settings are read after the tile's. The
routing steps set M5 again, but the placement was not redone with the
tile's own values.
