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

Views of top-route-10
---------------------

The tile's views are now written with the place-and-route tool's joined
gate inputs off (``tools/hooks/views.tcl``), which brought the tile's input
arcs in line, and the top was rebuilt on them (``top-route-10``, see its
run record). The model check was reworked at the same time:

* Both sessions drive every input with an ideal ramp at the slew that the
  SDC's driving cell gives into the model's pin. A Liberty pin is one
  lumped capacitance, while the driving cell in the routed session sees
  the resistance of the port's wire. On the top's long input wires that
  alone parted the two by up to 11.5 ps (``job_ray`` setup at SS), and
  driven by a 60.8 ps ramp the same pin agreed within 1.3 ps. The check
  still lists the driving-cell figures from a second pair of sessions, and
  does not judge them: at SS ``job_ray`` setup +11.54 ps and hold
  -10.29 ps, ``apb_pwdata`` +6.21 and -5.04 ps, at FF ``job_ray`` +7.12
  and -6.37 ps (model minus routed). The integration notes give this as a
  hold margin for the core.
* The resets are bounded by a ``set_max_delay`` alone, which the model
  writer turned into a setup arc holding the clock's insertion (405 ps
  off at SS). The top's views SDC now leaves both resets untimed, and the
  check fails where a model keeps a check on such a port.
* The routed top's insertion counts each tile's registers at the tile
  pin's arrival plus the tile model's clock tree path, where the tile pins
  themselves had been taken as registers (113 ps off).

Largest model minus routed figure (``make model-check``, ps):

=====================  =======  =======  ======  ======
Kind                   Tile SS  Tile FF  Top SS  Top FF
=====================  =======  =======  ======  ======
Clock to output, max   <0.8     <0.3     +0.71   +0.49
Clock to output, min   <0.8     <0.3     -0.78   -0.71
Input setup            <0.8     <0.3     -0.64   -0.26
Input hold             <0.8     <0.3     +0.57   +0.22
Insertion, earliest    <0.8     <0.3     -0.26   +0.04
Insertion, latest      <0.8     <0.3     -0.24   -0.05
=====================  =======  =======  ======  ======

The check was seen to fail on a 6 ps edit of one setup arc and of one
clock tree path in a copy of the top's SS model, on a model that keeps
the reset arcs, and on a missing model file.

The plain SDC of both levels, every mode and corner, matches sign-off's
port slacks within 0.002 ps (``make sdc-check``). The top's reference
session on the project's own constraints picks its own register at the
mean arrival, 1.9 ps from sign-off's at TT, which moves every input or
every output of one clock alike. The check now measures that shift on the
endpoints that sign-off's table shows, by clock and direction, and takes it
out before the per-port comparison, which then agrees within 0.001 ps. A
port raised by 2 ps still fails it.

Paths across a tile's edge (``make edge-check``) are compared port by
port on setup and hold slack, the tile's model against the flat top, and
the clock pins on the clock's arrival. Three faults of the first version
were found and fixed. Bus bits inside the flat tile were not found, since
the instance's brackets must be escaped and the bit's not. Pin slacks
with common path pessimism removal borrow the removal of another tile's
launch where outputs of several tiles meet, which gave differences of 18
to 31 ps on hold, so the check turns that removal off on both sides,
where the paths part in the top's tree above the tile pin anyway. The
timer drops the coupling capacitors at a port node of a SPEF read into a
hierarchy, up to 1.2 fF on ``result_v[6]``, so the flat session reads a
copy of the tile's SPEF with those capacitors grounded. Every data port
then agrees within 2.4 ps at SS and FF, and the model is never optimistic
on hold by more than 1.93 ps, at a port with 121.8 ps of flat hold slack.
The flat timing check (``make flat-timing``) reads the tile's SPEF in the
same way and may lose the same capacitance; that is not checked.

Open
----

Nothing in this record fails now. The earlier text of this section, kept
below as it stood before ``top-route-10``, described the tile's
pessimistic input arcs and the checks that had not run.


The model check still fails on the tile. The views are pessimistic by up
to 17.9 ps on the hold and 13.4 ps on the setup of ``operands`` at SS, and
their latest clock tree path (207.5 ps at SS) lies below 646 registers of
``u_operands``, which the clock reaches up to 225.1 ps late. The cause is
not found. The top's plain SDC, its SDC check, its model check, the paths
across a tile's edge against flat timing and a full ``make handoff`` were
not run here. The fixed views change the tile's Liberty, which the top's
synthesis and layout read, so the next ``make`` rebuilds the top.
