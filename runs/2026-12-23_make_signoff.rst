make signoff from a clean checkout
==================================

``make signoff`` ran in a fresh clone of commit 6426cec with an empty
build folder (6 threads for the layout steps and for the sign-off command).
The tile was synthesized, placed, routed and streamed again, and its
sign-off run gave::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bpi_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults

The routed tile's views, the top's layout and the top's GDS followed. The
top's sign-off run was still in its checks when the session's time ran
out, so its verdict, flat timing and the own checks of this run were not
seen. The top's figures in the README come from run ``top-route-6``.
