Timing views and plain SDC against the layout
=============================================

We compared the tile's timing views with the routed tile (run
``2026-12-23_tile_route_3``, the layout of the sign-off build), and wrote
and checked the plain SDC of the tile. Each view was timed in OpenSTA
beside the routed netlist and SPEF under the tile's functional SDC of the
corner with every port delay at zero (``make model-check``).

Views without wires
-------------------

The views of the sign-off build came out 70 to 195 ps fast on every output
and 33 to 72 ps short on the clock's insertion delay. The views script
extracted the wires in its session, but the place-and-route tool hands an
extraction to its timer only through a SPEF, and its log says so::

    [INFO RCX-0045] Extract 26664 nets, 462633 pieces of metal, 415279 ccs
    [INFO LPN-0014] Timing and power see no wires until write_spef and read_spef bring them this extraction; -for_timing brings it at once.

The models were therefore written on cells alone. The views script now
reads the SPEF that sign-off times. Largest model minus routed figure at
each kind, in ps (share of the routed figure):

=====================  ===============  ==============  ===============  ==============
Kind                   SS before        SS after        FF before        FF after
=====================  ===============  ==============  ===============  ==============
Clock to output, max   -194.95 (40.3%)  +1.13 (0.3%)    -118.48 (43.4%)  +0.89 (0.5%)
Clock to output, min   -164.01 (41.1%)  +0.52 (0.2%)    -98.74 (43.6%)   +0.52 (0.3%)
Input setup            -168.62 (56.9%)  +13.37 (39.0%)  -99.05 (51.3%)   +5.86 (28.6%)
Input hold             -73.09 (62.3%)   +17.86 (24.1%)  -40.35 (54.6%)   +11.05 (28.2%)
Insertion, earliest    -32.74 (23.8%)   +1.13 (0.8%)    -17.72 (22.3%)   +1.26 (1.6%)
Insertion, latest      -72.37 (32.2%)   -17.54 (7.8%)   -45.13 (33.8%)   -9.49 (7.1%)
=====================  ===============  ==============  ===============  ==============

Every port of the old views failed the check, which is the check's failure
on a bad input.

Parasitics
----------

Sign-off extracts the final DEF afresh with OpenROAD and the platform's cut
resistances. The router's extraction of the same layout reads 56.6 pF of
wire capacitance against sign-off's 52.3 pF, and the tile's setup slack
reads 43.8 ps on it against 52.5 ps. The hand-off SPEF and the views now
come from an OpenROAD extraction with the cut resistances of the
platform's RC settings. At both levels its SPEF equals sign-off's SS SPEF
but for the date in the header.

Plain SDC
---------

Sign-off picks, at each corner, the register nearest the mean clock
arrival as the reference pin of every port delay. No register stays at
the mean at every corner: the best one for SS and FF together put the
tile's port slacks 2.2 ps off at SS and 1.2 ps at FF. The plain SDC
therefore has one file per mode and corner, each delay a number against the
clock port. Written by the place-and-route tool, whose timer picks another
register next to the mean (160.2 to 203.1 ps against sign-off's 164.0 to
199.4 ps), the tile missed sign-off by 3.8 ps at SS. OpenROAD, which picks
sign-off's register, writes them now.

The tile's files, each read in a fresh OpenSTA session with the final
netlist, the kit's Liberty and the SPEF (``make sdc-check``):

=====  ======  =========  ================  ======================
Mode   Corner  Endpoints  Largest vs        Largest vs project's
                          sign-off (ps)     constraints, by port (ps)
=====  ======  =========  ================  ======================
func   SS      7000       0.001             0.000 (1474 checks)
func   TT      6999       0.001             0.000
func   FF      6999       0.001             0.000
shift  SS      1570       0.001             0.000 (1470 checks)
shift  TT      1569       0.002             0.001
shift  FF      1569       0.002             0.001
=====  ======  =========  ================  ======================

No file drew a message while it was read.

Sign-off's table only shows a port whose path is the worst into some
endpoint, so an SDC with the maximum delay of ``operands[7]`` raised by
2 ps still matched it. The check now also times the project's own
constraints in the same way and compares the worst slack of every port,
which caught that change::

    largest port difference against the project's constraints -2.000 ps over 1474 port checks operands[7]
    FAIL port operands[7] (max): 462.33 ps here, 464.33 ps on the project's constraints

In shift mode the kit's clock gates pass no clock in OpenSTA, so the
sessions read the sequential libraries without the condition on the gates'
falling arc, as sign-off does.

Open
----

The model check still fails on the tile. The views are pessimistic by up
to 17.9 ps on the hold and 13.4 ps on the setup of ``operands`` at SS, and
their latest clock tree path (207.5 ps at SS) lies below 646 registers of
``u_operands``, which the clock reaches up to 225.1 ps late. The cause is
not found. The top's plain SDC, its SDC check, its model check, the paths
across a tile's edge against flat timing and a full ``make handoff`` were
not run here. The fixed views change the tile's Liberty, which the top's
synthesis and layout read, so the next ``make`` rebuilds the top.
