Tile in bands
=============

FMA pipe 0 was fenced in a band across the bottom and pipe 1 across the
top, with the register file in a column of the middle band touching both,
all at the tile's mean density of 58%. The pins were placed after a first
placement, and the second placement ran for timing and routability.

The netlist now met the clock before setup repair, and the trial global
route was clean. The router's estimate still warned that half the die
asked for more than detailed routing can fill:

.. code-block:: text

   [WARNING GRT-9012] 54% of the die asks for more than detailed routing
   can fill, up to 127% near (14.8, 57.0) um.

A trial clock tree and detailed route (not part of the flow) stopped with
9,744 violations after nine rounds, nearly all in the middle band (y = 30
to 80 um), where the read network lies.

=============================  =============  =============
Figure                         Column         Bands
=============================  =============  =============
Slack before setup repair      -120.2 ps      +104.4 ps
Slack after setup repair       +91.2 ps       +99.8 ps
Trial global route overflow    3028 tracks    0
Trial global route slack       -484 ps        +32.6 ps
Trial detailed route           not run        9744 violations
=============================  =============  =============

The trial tree first read the constraints from before the tree, which
measured input delays from the ideal clock and asked for 2,011 hold
buffers. Read again after the tree, as sign-off reads them, the
constraints left 19 hold misses.
