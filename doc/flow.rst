Tile layout flow
================

The tile ``bpi_tile`` is hardened once and placed as every tile of the
top, so its netlist, floorplan and scan chains are built by a flow of their
own, which runs from the project's root through make. Each step writes a
database and a DEF under ``build/bpi_tile/``. The commands of synthesis,
the router and the equivalence checker are listed in ``tools/README.rst``.

Each level's layout settings stand in ``flow/bpi_tile/settings.sh`` and
``flow/garfish_bpi/settings.sh``, after those that both levels share in
``flow/common/settings.sh`` (cells of the clock tree, margins, the
router's settings). They are plain shell assignments, which the shell of a
layout stage reads just before it starts the tool, so a level's values
reach only its own stages. Both levels use the same names for their
routing layers, density and port buffers.

========================  ==============================================
Target                    Result
========================  ==============================================
``make synth-tile``       ``synth.v``, the gate netlist at the slow corner
``make floorplan-tile``   ``2_floorplan``: die, scan flops, pins, taps,
                          unit fences and the supply grid
``make place-tile``       ``3_place``: scan chains, placement, repair and
                          the timing reports in ``reports/``
``make equiv-tile``       the placed netlist proved against the RTL
``make cts-tile``         ``4_cts``: clock tree and repair at SS and FF
``make route-tile``       ``5_route``: global and detailed routing
``make eco-tile``         ``5_eco``: the routed tile checked in both modes,
                          with a repair only where a check fails
``make gds-tile``         ``6_final``: fill, netlist, parasitics and GDS
========================  ==============================================

Synthesis
---------

Synthesis reads the slow-corner libraries, LVT first and SLVT second, and
keeps every register of the RTL under its own name and polarity, so that
sign-off can pair them. Flops without a scan twin (``DFFHQx4``, falling
edge, set and reset) and latches are not used, nor are the scan flops
themselves. The clock gates that the RTL places are kept as they are.
Logic is optimised across module borders, but each cell keeps its module's
path in its name (``u_fma0._08208_``), which is how the floorplan finds a
unit's cells.

SLVT cells count as slightly larger than their LVT twins, so they stay on
late paths. Their share is checked after placement and must not exceed 28%
of the cells. Synthesis also puts a price on wire where many cells read
one word. That costs about 3.5% of cell area, and it is what lets the read
network route on M2 to M5 at the tile's density.

Floorplan
---------

The tile is drawn for the east half of the die, with every pin on its west
edge, which faces the centre, on M4. The clock pin is fixed at mid-height,
and the other pins are spread along the edge next to their cells after a
first placement. The west half mirrors the tile. The height is fixed at
115.02 um (426 rows), and the width follows from the cell area at 58%
utilization, with 1.08 um between die and core on each side. The numbers
of run ``2026-12-23_tile_final`` are:

=======================================  ======================
Item                                     Value
=======================================  ======================
Synthesized cell area                    2888.4 um2
Growth from scan flops (2662 flops)      194.1 um2
Core area at 58%                         5315 um2
Core height                              112.86 um
Core width                               47.09 um
Die, width rounded up to 0.432 um        49.680 x 115.020 um
=======================================  ======================

At 60% the same netlist fits a die of 47.952 x 115.02 um, which also
routed in a trial. A die of 42 x 115 um (a core of 39.84 x 112.86 um) would
be 69% full before repair. Placement and repair add about 7% to the cell
area.

FMA pipe 0 is fenced in a band across the bottom of the core and FMA pipe 1
in a band across the top. The register file is fenced in a column at the
centre of the band between them and touches both pipes' fences. The
operand registers, read ports, divide unit, sequencer and result unit take
the rest of the middle band, so the read network lies between the
registers that it reads and the pipes that it feeds. The pipes are packed
at 66%, which leaves the middle band at 51%, because the read network needs
more wire than the pipes. Each unit's cells are found by their module path
(``u_fma0.*``, ``u_regfile.*``, ``u_fma1.*``).

=============  ======  ====================  ===================
Fence          Cells   Size (um)             Lower left (um)
=============  ======  ====================  ===================
FMA pipe 0     6404    47.52 x 27.81         1.08, 1.08
Register file  1151    8.69 x 63.72          20.52, 28.89
FMA pipe 1     4763    47.52 x 21.33         1.08, 92.61
=============  ======  ====================  ===================

The run records in ``runs/`` show how this arrangement was reached. With
the fences stacked in a column along the east side, global routing fell
3,000 tracks short at the register file's west edge. With bands at the
mean density, a trial detailed route of the middle band did not close, and
it closed only now and then with the pipes packed tighter. With the wire
price it closed with no violation.

The supply grid has M1 and M2 rails on every row and M5 straps at a pitch
of 5.4 um. The M5 straps are the tile's supply pins, which the top joins on
M6 and M7. Signals route on M2 to M5.

Scan
----

After the floorplan every flop is rebuilt as its scan twin ``SDFH`` under
its own name, with SE on ``scan_en``. A first placement gives the flops'
positions, and the flow then orders them into four chains of equal length.
Each chain takes a horizontal band of the tile and runs through it in a
serpentine of 2.16 um rows. ``scan_in[k]`` feeds chain k, and a buffer from
the last flop drives ``scan_out[k]``. ``SDFH`` has only an inverted output,
so each link inverts the data, and a pattern must allow for the parity of
its chain's length. ``build/bpi_tile/scan_chains.txt`` gives the length and
the order of every chain. The tile has no synchronizer. At the top, the
flops of synchronizers are named in the settings and stay plain.

Placement and repair
--------------------

After the chains are stitched the ports get buffers, the design is placed
again for timing and routability, and repair fixes slew and load. Setup
repair runs only if placement leaves a miss, because it also trades the
slack of met paths for area, and that slack is kept for the clock tree and
routing. The reports give the slack before setup repair too, which is the
netlist's own figure and the one to quote to a unit's author. The
placement is legalized before the reports, so the DEF is legal.

Port budgets
------------

The spine reaches a tile over up to four tiles and channels from its
register, and the collector's slot logic lies between the tile and its
register, so the outside keeps most of the period. The budgets count from
the registers' mean clock arrival. The scan ports meet the neighbouring
tile's chain ends and need little.

====================================  ========  ========
Ports                                 Max (ps)  Min (ps)
====================================  ========  ========
spine inputs                          400       20
collector outputs                     750       0
``scan_en``, ``test_mode``, scan_in   150       20
scan_out                              150       0
====================================  ========  ========

The minimum input delay is the fastest clock to output of the launching
register. Shift mode keeps the same budgets at a 10 ns clock and holds
``scan_en`` and ``test_mode`` at 1. Functional mode leaves both free, so
that the flow also times and repairs the scan paths.

Checks
------

A step stops with an error where a pattern in the constraints matches no
object, where an endpoint or register is not timed, where an instance's
supply pin is on no net after the supplies are connected, where a macro is
not fixed inside the core or overlaps another, and where SLVT cells exceed
28% of the logic cells. The equivalence run holds ``scan_en`` at 0 and
leaves the scan outputs out of both designs, and passes only on a proof.

Clock tree
----------

``make cts-tile`` builds the tree on the placed tile and writes
``4_cts``. The tree starts at ``core_clk`` and runs through the root gate
(``u_root_gate``) to the leaf gates of the units and to the flops behind
them. The gates stay where synthesis put them, and the branches behind
them are balanced against each other. The tree uses LVT buffers (BUFx4,
BUFx8 and BUFx12, with a BUFx12 at the root), like the flops that it
clocks. The platform prices clock wire at 51 ohm/um, but the trunks route
on M5, which has 19, so the tree is built with the wire values of M5.

The port budgets count from the registers' mean clock arrival, which
exists only once the tree is built, so the constraints are read again
after it. Timing is then repaired at the slow (SS) and fast (FF) corners
in one session. Setup aims at 15 ps of slack, for the wires to come, and
hold at 10 ps, because flat timing at the top reads hold inside a tile a
few picoseconds worse than the tile's own run. Detailed placement then
legalizes the new buffers.

Input hold needs more than that. Sign-off times each corner in a session
of its own and counts the input budgets from that corner's mean arrival,
but a session with both corners counts them from one register that suits
both, whose arrival at SS lies up to 25 ps later. Repaired against the
constraints as they are, inputs into late registers missed hold at SS by
6 ps in sign-off. The flow therefore repairs input hold against -10 ps,
30 ps under the constraints' 20 ps. That costs about 900 hold buffers
(77 um2) and leaves the inputs' setup slack large.

The insertion delay is the mean clock arrival at the tile's flops, from
the clock pin. The top taps each tile's clock pin earlier by this much.
The timing views carry the earliest and latest arrival as the clock tree
paths of ``core_clk``. The figures of run ``2026-12-23_tile_route_3``, from
sign-off on extracted wires, are:

=======  ================
Corner   Insertion delay
=======  ================
SS       182 ps
TT       134 ps
FF       108 ps
=======  ================

The skew between registers on one path is 60 ps and the clock slew at the
flops 47 ps. The tree has 90 buffers (18 BUFx12, 50 BUFx8 and 22 BUFx4).

Routing
-------

``make route-tile`` routes the tile on M2 to M5 and writes ``5_route``.
Global routing holds back a quarter of each layer's tracks, which leaves
the detailed router room at the pins. Against that reserve, the middle
band asks for about 12,000 tracks more than it gets, although every gcell
edge still has free tracks. In trials on the tree of run
``2026-12-23_tile_route_1``, holding back a tenth read 7 ps less slack on
global routes, and holding back nothing read 49 ps less and started the
detailed route with 56,000 violations instead of 15,000. The detailed
route closes in five to seven rounds. The repair of setup and hold is run
again on the global routes, at both corners, and the nets that it touched
are routed again. Detailed routing runs on eight threads and stops after
40 rounds, since a route that has not closed by then will not.

The tile routes M2 to M5 only.

ASAP7's technology LEF has no antenna rules. The antenna check still runs
after global and detailed routing, and finds nothing.

ECO
---

``make eco-tile`` checks the routed tile as sign-off will see it and
writes ``5_eco``, which the finish step reads. The wires are extracted
with the platform's rules and read at SS and FF, and the functional and
shift constraints are then read, each as a mode of its own. Every mode is
checked at both corners for setup, hold, slew, capacitance and fanout.
When all of them pass, which is the usual case, the stage copies the
routed database and DEF as they are, so finish gets the same bytes as
without it. The log then ends with::

    eco: no violation, the routed database is kept: 0 cells resized, 0 buffers added, 0 nets routed again

When a check fails, only that kind of check is repaired, in the mode where
it failed. Slew, capacitance and fanout go to ``repair_design``. Setup is
repaired by sizing alone (sizes and threshold swaps) first, and with
buffers only where sizing leaves a miss. Hold can only be mended with
delay cells, so it has no sizing pass. Repair aims at the margins of the
earlier steps (15 ps setup, 10 ps hold). While the new and resized cells
are legalized, every other cell is locked, so nothing else moves. The
wires of each net on a changed cell, or whose pins changed, are destroyed,
and those nets are routed again by incremental global routing and a
detailed route. The wires are then extracted again and both modes checked
once more. The log counts the resized cells, added buffers, moved cells
and rerouted nets of each round.

A repair can break a limit that shows only on the new wires. In a trial
with 20 ps of hold uncertainty in shift mode, hold repair added 2,942
buffers, and four pins of one net then missed the slew limit by 55 ps
after the route. A second round (``ECO_ROUNDS``) mends such leftovers on
the extracted wires, here with two buffers and one resized cell. The
stage stops with an error if the router leaves a violation, or if any
check still fails at either corner in either mode after the last round.
It then writes no ``5_eco``, and the build stops before finish.

For example, the tile's functional constraints with the clock cut from
1111 to 1060 ps miss setup by 12 ps at SS. The stage resizes 82 cells,
routes 278 nets again and ends at +15.2 ps. Cut to 800 ps, sizing leaves
-204 ps, buffering finds nothing to gain, and the stage stops. Run
``2026-12-23_eco_stage`` gives the logs and the figures of both levels.

The wires are extracted before the constraints are read, as in sign-off,
because the port budgets count from the registers' arrival on them. Input
hold is checked against ``INPUT_HOLD_DELAY`` in both modes, as the clock
tree and routing steps repair it, since this session has both corners
(see Clock tree). On the tile every slack that the stage reads is lower
than sign-off's, by 13 to 18 ps in setup and 6 to 9 ps in hold.

``make eco-top`` does the same on the top. Its functional mode leaves
``scan_en`` and ``test_mode`` free, as the top's routing step does, so it
times every path that holding them at 0 would time and the scan paths as
well. Its shift mode holds them at 1, as sign-off does. Note that the
top's stage reads slack up to 10 ps better than sign-off in setup and up
to 1.5 ps better in hold. Its worst setup path (``job_valid`` into the job
queue) reads +112.6 ps against sign-off's +102.4 ps at SS, 7 ps of that in
the data path and 2 ps in the reference register of the port budget. A
miss of that size at the top can therefore pass the stage and still fail
sign-off.

Before its checks, the top's stage matches the padded clock taps again on
the extracted wires (see the floorplan's Clock tree and routing section).
On ``top-route-10`` it removed three of the centre tap's six pads, routed
the two nets that this touched, and then added 1,169 hold buffers at the
typical and fast corners, where the earlier centre registers had made
hold fail by up to 3.0 ps.

Finish and views
----------------

``make gds-tile`` fills the rows, checks the placement and the wires
again, writes ``6_final`` (database, DEF and netlist), extracts the wires
with the platform's rules and times the tile at both corners. The rows
hold LVT and SLVT cells, so fill comes in both flavours, and a gap takes
the fill of its own implant. KLayout then streams the DEF with the
platform's technology file and merges the cells' GDS into ``6_final.gds``.
The database and the DEF are written before extraction, which drops the
router's patches.

The top reads the tile through its abstract and timing views
(``make tile-views``). They are written from the placed tile until the
routed one exists, and from the routed tile, with its clock tree and the
parasitics that sign-off times, once it does. Each corner is written in a session of its
own, since a session with several corners gives the fast view the slow
clock-to-output. ``make top-views`` writes the top's own views the same
way, on the tile's views of each corner, for integration.

``make signoff-tile`` runs the sign-off command on the tile, from the
files under ``build/``.

Hand-off
--------

``make handoff`` fills ``build/handoff`` with each level's views for
integration and writes ``MANIFEST.tsv``, which gives every file's size,
sha256, level, layout run and commit. It stops before copying anything if a
view is missing.

==========================  ===============================================
File                        Contents
==========================  ===============================================
``LEVEL.gds``               the final layout
``LEVEL.lef``               the abstract
``LEVEL_ss.lib`` (tt, ff)   the timing model of each corner
``LEVEL.v``                 the final netlist
``LEVEL.spef``              the parasitics, for every corner
``LEVEL_MODE_CORNER.sdc``   plain constraints of each mode (func, shift)
                            and corner
``LEVEL_scan_chains.txt``   each chain's ports, length, clock, polarity
                            and flops in shift order
==========================  ===============================================

The parasitics are OpenROAD's extraction of the final DEF with the
platform's cut resistances, which is what sign-off times. The router's own
extraction reads about 8% more wire capacitance and puts the tile's setup
9 ps lower. ASAP7 has one set of extraction rules, so one SPEF serves every
corner.

The constraints of the project count port budgets from the registers' mean
clock arrival through a helper of the sign-off command, which an integrator
does not have. The plain SDC is written from the final layout in a session
of one corner, as sign-off reads the constraints, and each delay becomes a
number against the clock port. For example the tile's spine inputs have a
budget of 400 ps, and at SS the register that stands for the mean sees the
clock 199.4 ps late (164.0 ps early), so the SDC sets a maximum input delay
of 599.4 ps and a minimum of 184.0 ps. An output delay is reduced by the
arrival instead. The head of each file names the register and its arrival.
We write one file per corner because no single register stays at the mean
at every corner (2.2 ps off at SS on the tile) and because timers differ
on which side of a reference pin's arrival they count from.

``make sdc-check`` reads each SDC in a fresh OpenSTA session with only the
final netlist, the kit's Liberty, the tile's and the SRAM's Liberty at the
top, and the SPEF. It fails on any message while the SDC is read, and where
the slack of an endpoint that a port starts or ends differs from the
sign-off run's by more than 1 ps. In shift mode the kit's clock gates pass
no clock in OpenSTA, because their test enable is held at 1 and a
condition on the falling arc of ``CLK`` to ``GCLK`` then disables it.
Sign-off drops that condition, and the timing sessions here read a copy of
the sequential libraries without it (``build/liberty``). An integrator
needs the same copy to time shift mode.

``make model-check`` times each level's ports twice at SS and FF, routed
and as its timing model, under the functional SDC with every port delay at
zero, and fails where the model is off by more than 5 ps or 2% of the
routed figure, whichever is larger. Both sides drive every input with an
ideal ramp, at the slew that the SDC's driving cell gives into the model's
pin. A Liberty pin is a lumped capacitance, while the routed driving cell
sees the resistance of the pin's wire, so on the top's long input wires
the two part by more than the bound for a reason that no Liberty pin can
show. The check lists that difference from a second pair of sessions that
keep the driving cells, and does not judge it. The routed top's earliest
and latest insertion count each tile's registers at the tile's pin
arrival plus the tile model's clock tree path, as the top's model does.
The resets are bounded by a ``set_max_delay`` alone, which has no Liberty
form, so the top's views leave them untimed and the check fails where the
model holds a check on them. The scan chain lists are traced in the
final databases through any buffer that repair put into a link, and the
top's chains list the flops of every tile that they pass.

Results
-------

Slack of run ``2026-12-23_tile_route_3`` after each step, in ps. Placement
is timed with an ideal clock at SS alone, the later steps with the tree at
both corners, and the final step on extracted wires.

================================  =======  =======  =======  =======
Step                              SS WNS   SS hold  FF WNS   FF hold
================================  =======  =======  =======  =======
Placement                         +117.6   +28.8
Clock tree and repair             +81.8    +19.0    +229.1   +10.0
Global route, after repair        +27.6    +22.6    +219.4   +9.5
Detailed route, extracted         +38.8    +24.1    +227.4   +9.0
Sign-off                          +52.5    +23.9    +238.0   +8.5
================================  =======  =======  =======  =======

No step leaves a negative slack, so every TNS is 0. The detailed router
ends with no violation, and so does its check of the filled layout.

The run before it, ``2026-12-23_tile_route_2``, placed the tile with the
top's settings by mistake (M7 as highest layer for wire estimates, a
density of 0.60 and BUFx4 port buffers) and signed off with +72.6 ps. With
the tile's own settings setup at global route is 16 ps lower and at
sign-off 20 ps lower, and both still meet.

====================================  ======================
Figure                                Value
====================================  ======================
Cells, without fill and taps          25,254
Cell area                             3470 um2 (65.3%)
Wire                                  248,810 um on M2 to M5
Power at the bench's workload         3.37 mW
Supply drop                           0.19%
====================================  ======================
