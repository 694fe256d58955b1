Garfish-BPI integration
=======================

Garfish-BPI goes into the ray-tracing core as one hard block,
``garfish_bpi``, of 1038.96 x 129.87 um. The traversal unit talks to it
across its north edge, the L1 data cache across its south edge and the APB
across its west edge. The block is fed from bumps over its M9 straps.
Inside it sit sixteen copies of the hardened tile ``bpi_tile``, six SRAMs
and the logic of the top, and the core sees none of them apart from the
views. Each figure below names the run that made it. Release 1.2 hands
off the layout of run ``tile-busy-eco``, the TILE_BUSY ECO made on the
routed top of release 1.1 (run ``top-route-12``), built on the tile of run
``2026-12-24_tile_route_si``; figures that name an earlier run were not
measured again on it.

Releases and the TILE_BUSY ECO
------------------------------

=======  ==================================================================
Release  What the core sees
=======  ==================================================================
1.0      first signed-off block
1.1      same function, pins and outline; clock routing rules and repair
         for crosstalk
1.2      TILE_BUSY (0x00C, read-only): bit i is 1 while tile i holds a
         job. Pins, outline, placement and the tile are those of 1.1.
=======  ==================================================================

Software that takes a tile out of service writes its bit of TILE_DISABLE
and then reads TILE_BUSY until the tile's bit is 0, after which the tile
holds no job and receives none while it stays disabled. The register and
its timing are in the interface description (section Registers).

Release 1.2 was made as a functional ECO on the routed top of 1.1, not by
a new implementation. The RTL and testbench changes are patches
(``eco/tile_busy``), and ``eco/tile_busy/eco.tcl`` adds 180 cells to the
1.1 database in free sites: a busy gate beside each tile's claim and idle
flops in the channels, 66 repeaters on the 16 busy wires to the APB strip,
16 holding flops on the counter copy's gated clock, and the APB block's
decode and read select. No cell of 1.1 moved or changed size, and the
pins, their order and the outline are those of 1.1, so the abstract LEF
is byte for byte that of 1.1 and the tile's views are unchanged. The new
flops join scan chain 8, which grows from 2,248 to 2,264 flops. The run
record ``runs/2026-12-24_tile_busy_eco.rst`` gives the change and its
timing before and after.

The block carries no spare cells. Every cell of 1.1 serves the function,
so a change can only be made with new cells in free sites, which means new
base layers, and a metal-only ECO is not possible on this block. A spare
cluster in each of the 16 channels and in the centre region and APB strip,
sized to a change like this one (two scan flops, two OAI22, two NOR2, two
AO22, one AND4, two INVx2 and eight BUFx4, with a tie cell of each
value), would take about 2.6 um2 a cluster and 47 um2 for the 18
clusters, 0.7% of the area of the top's own cells (7,139 um2) and 0.05%
of the block's placed area. The next full implementation should place
them.

Outline
-------

The block's origin is its lower-left corner, and the views describe it
placed R0 with the traversal unit to its north. The outline is 19,240
placement sites (0.054 um) wide and 481 rows (0.27 um) high, and it is an
8:1 rectangle, derived in the top floorplan (section Outline).

==================  ==================  ==========================================
Region              x (um)              Contents
==================  ==================  ==========================================
APB strip           0 to 12.04          APB registers, pclk reset synchronizer
West tiles          12.04 to 479.79     tiles 7 (outermost) to 0
Centre region       479.79 to 571.21    patch buffer, job queue, dispatcher,
                                        collectors' last stages, fill port
East tiles          571.21 to 1038.96   tiles 8 (innermost) to 15
==================  ==================  ==========================================

Pins
----

The abstract LEF is the reference for the pins. Pins on the north and
south edges are on M5 and those on the west edge on M4. Each is 0.024 um
wide and reaches 0.084 um into the block. The east edge has no pins. The
table groups the signal pins by bus, edge and layer, and splits a bus
where its pins lie more than 50 um apart. The span is the position of the
pin centres along the edge, x on the north and south edges and y on the
west edge.

=================  ======  =====  =====  =====  ==================
Pins               Dir     Edge   Layer  Count  Span (um)
=================  ======  =====  =====  =====  ==================
res_valid          output  north  M5     1      482.028
res_v[31:0]        output  north  M5     32     482.124 to 568.332
res_u[31:0]        output  north  M5     32     482.892 to 567.180
res_tag[7:0]       output  north  M5     8      484.428 to 566.700
res_t[31:0]        output  north  M5     32     484.620 to 566.508
core_rst_n         input   north  M5     1      484.812
res_hit            output  north  M5     1      486.156
res_ready          input   north  M5     1      486.348
job_valid          input   north  M5     1      486.636
job_ready          output  north  M5     1      486.732
job_ray[223:0]     input   north  M5     224    486.828 to 566.316
job_tag[7:0]       input   north  M5     8      490.668 to 535.692
job_slot[7:0]      input   north  M5     8      496.716 to 497.676
core_clk           input   north  M5     1      519.468
scan_in[10]        input   south  M5     1      0.780
scan_out[3:0, 10]  output  south  M5     5      61.260 to 61.644
scan_in[3:0, 9:8]  input   south  M5     6      481.068 to 481.740
scan_out[9:8]      output  south  M5     2      481.452 to 481.548
test_mode          input   south  M5     1      493.164
scan_en            input   south  M5     1      495.852
fill_valid         input   south  M5     1      495.948
fill_ready         output  south  M5     1      496.044
fill_slot[7:0]     input   south  M5     8      496.140 to 496.812
fill_beat[1:0]     input   south  M5     2      496.908 to 497.292
fill_data[127:0]   input   south  M5     128    497.868 to 537.132
scan_in[7:4]       input   south  M5     4      569.772 to 570.060
scan_out[7:4]      output  south  M5     4      989.196 to 989.484
apb_pwdata[31:25]  input   west   M4     7      0.780 to 1.356
apb_prdata[31:0]   output  west   M4     32     43.692 to 59.052
pclk               input   west   M4     1      57.228
apb_pwdata[15:0]   input   west   M4     16     57.804 to 60.588
apb_pwrite         input   west   M4     1      61.260
apb_paddr[11:0]    input   west   M4     12     61.356 to 63.756
apb_pready         output  west   M4     1      62.220
apb_penable        input   west   M4     1      62.412
apb_psel           input   west   M4     1      62.508
apb_pslverr        output  west   M4     1      62.604
presetn            input   west   M4     1      63.372
apb_pwdata[24:16]  input   west   M4     9      127.404 to 129.036
=================  ======  =====  =====  =====  ==================

``make pin-map`` writes this table from the LEF of each level into
``build/integration`` (``scripts/pin_map.py``), and fails if a pin of the
final DEF differs from the LEF in name, layer or shape. The table above is
its output on run ``top-route-10`` of release 1.0, whose pins stay frozen
in later layouts (top floorplan, section Pins). The meaning and timing of each port are
in the interface description (section Ports).

The job and result buses are spread over the north edge of the centre
region, 483 to 568 um, with ``core_clk`` near their middle. The fill bus
lies under them on the south edge. The outputs of scan chains 0 to 7 sit
at the ends of the row, because those chains leave the tiles at the
outermost tile.

Supply
------

VDD and VSS are the only supplies. The block has no power domains and no
power switches. The supply is fed through the M9 straps, which run the full
height of the block:

====  ======  =================  ===========================
Net   Straps  Width (um)         Strap centres, x (um)
====  ======  =================  ===========================
VDD   60      1.6                39.5 to 999.5
VSS   63      1.6                14.5 to 1024.5
====  ======  =================  ===========================

The straps stand in groups of three, 5 um apart, one group under each
column of bumps. The abstract also lists small shapes of both nets on M1,
M2, M6 and M8 at the east and west edges, which are the ends of the rails
and straps there. The IR analysis feeds the block at its bumps only, so
the supply must not be brought in through these ends.

=======  ========  =============
Corner   Supply    Temperature
=======  ========  =============
SS       0.63 V    100 C
TT       0.70 V    25 C
FF       0.77 V    0 C
=======  ========  =============

Sign-off times both modes at all three corners. Setup is worst at SS and
hold at FF, and power and IR drop are analysed at TT.

Bumps and IR drop
~~~~~~~~~~~~~~~~~

The block carries no bumps. The core places them over the M9 straps on
the grid below, and the IR figures hold only for this grid. Each bump is a
16 um pad centred on the middle strap of its group, so it covers all three
straps and, across the row, the M8 pair whose centre lies under it. A VDD
and a VSS pad stand 25 um apart centre to centre, which leaves 9 um between
them.

====  ============================  ==============  =====
Net   Column centres, x (um)        Rows, y (um)    Bumps
====  ============================  ==============  =====
VSS   19.5 + 50k, k = 0 to 20       15, 65, 115     63
VDD   44.5 + 50k, k = 0 to 19       15, 65, 115     60
====  ============================  ==============  =====

The sign-off IR analysis holds each pad at the ideal supply at nine points,
three along each of its straps (``scripts/bumps.py`` writes them). The
static drop of each rail may be 3% of the 0.70 V supply in all, shared out
as 1.0% inside a tile and 2.0% in the top's grid, because a tile's drop is
measured from the tile's M5 straps and adds to the drop of the grid that
feeds them. Whatever drops ahead of the bumps is outside these figures.

=========  =====  ======================  ======================  ============================
Level      Share  VDD                     VSS                     Run
=========  =====  ======================  ======================  ============================
Tile       1.0%   0.19% (1.32 mV)         0.21% (1.48 mV)         ``2026-12-24_tile_route_si``
Top grid   2.0%   0.96% (6.69 mV)         0.80% (5.58 mV)         ``top-route-12``
Sum        3%     1.15%                   1.01%
=========  =====  ======================  ======================  ============================

The worst top drops lie at the SRAMs ``u_patch_ram.u_ram2`` (VDD) and
``u_patch_ram.u_ram4`` (VSS) in the centre region. Both analyses run at the
power of the bench's sustained workload (``test=workload``) at TT, with
all tiles busy:

=============================  ==========  ==================================
Part                           Power (mW)  Source
=============================  ==========  ==================================
16 tiles                       55.00       3.438 mW each, tile sign-off run
                                           (``2026-12-24_tile_route_si``)
6 SRAMs                        24.33       4.06 mW each, see below
Top's cells                    5.01        top sign-off (``top-route-12``)
Block                          84.34       top sign-off (``top-route-12``)
=============================  ==========  ==================================

Each SRAM is counted with the specification's 1.5 mW and with the 2.56 mW
that its Liberty gives, so its share of the drop is pessimistic.

Layers
------

The block uses all metal layers from M1 to M9. The tiles route on M1 to
M5, and the top routes its signals on M2 to M7, with the job spine on M6
over the tiles. M8 and M9 carry only the supply grid, whose widths and
pitches are given in the top floorplan (section Power grid). The abstract
obstructs M1 to M9 over the whole outline, so no wire of the core may cross
the block below the Pad layer, which holds the core's bumps. A wire between
the traversal unit and the L1 therefore goes round one end of the block.

Clocks
------

``core_clk`` enters at the middle of the north edge (x = 519.468 um, M5)
and runs as a balanced trunk east and west along the row. The tree taps
each tile's clock pin earlier than the top's registers by the insertion
delay that the tile's timing model gives, so that the spine registers and
the tiles' registers see nearly the same edge. ``pclk`` enters on the west
edge (y = 57.228 um, M4) and drives a tree of five buffers in the APB strip
(run ``top-route-7``). The two clocks are asynchronous, and each crossing
between them passes a two-flop synchronizer whose delay the constraints
bound to one core period.

Every clock net has a routing rule. The trunk, from the pin to the taps,
and the top's tree below the taps keep twice the minimum spacing to their
neighbours at default width. In the tile the upper tree keeps twice the
spacing on every layer and the leaf nets on M4 and M5, where most of their
length runs. A wire of the core routed near the block's edge sees none of
these nets, since the abstract obstructs every layer.

The input and output budgets of the block count from the mean clock
arrival at its port registers, the registers that the ports' paths start
or end at. That mean is the block's insertion delay as the core sees it.
The clock figures are kept in this one table, and ``make clock-arrivals``
prints each of them again from the routed builds and the sign-off reports
of both levels.

==========================================  ================  ================  ============================
Figure (ps)                                 SS                FF                Run
==========================================  ================  ================  ============================
core_clk, mean at the registers             446.3             299.0             ``top-route-12``, sign-off
core_clk, port registers' largest distance  29.1              43.5              ``top-route-12``, sign-off
from that mean (limit 55.55)
core_clk, top's registers                   399.3 to 493.7    260.2 to 343.2    ``top-route-12``
core_clk, tiles' registers                  373.0 to 489.0    245.1 to 339.6    ``top-route-12``
core_clk, SRAM clock pins                   359.7 to 497.8    218.4 to 300.6    ``top-route-12``
core_clk, tiles' clock pins                 238.0 to 284.5    164.2 to 210.1    ``top-route-12``
Tile insertion delay, mean                  178.1             106.3             ``2026-12-24_tile_route_si``,
                                                                                sign-off
pclk, mean (flat session)                   56.9              36.1              ``top-route-12``
pclk, APB registers                         54.6 to 59.6      34.5 to 38.3      ``top-route-12``
==========================================  ================  ================  ============================

Arrivals are of the rising edge and count from the block's clock pin
(the tile's pin for its insertion delay). The ranges run from the earliest
to the latest arrival, without the constraints' 5% derates, in a session
that links the top with each tile's routed netlist and parasitics. The
tiles' registers lie about 12 ps earlier on average than the top's (424.7
against 436.9 ps at SS), which the block's timing includes. A core path into or out of the block meets
only its port registers.

Port budgets
~~~~~~~~~~~~

In normal operation (mode ``func``) the constraints give the outside of the
block these shares of the period. A maximum input delay is the time that
the core may take to bring a signal to the pin, counted from the mean
arrival at the port registers, and a maximum output delay is the time that
the core needs after the pin. The minimum delays are 0, so a signal from
the core may change no earlier than that mean arrival.

===================================================  =========  ========  ========
Ports                                                Clock      Max (ps)  Min (ps)
===================================================  =========  ========  ========
``job_valid``, ``job_ray``, ``job_tag``,             core_clk   500       0
``job_slot``, ``res_ready``
``job_ready``, ``res_valid``, ``res_tag``,           core_clk   500       0
``res_hit``, ``res_t``, ``res_u``, ``res_v``
``fill_valid``, ``fill_slot``, ``fill_beat``,        core_clk   555       0
``fill_data``, ``fill_ready``
``scan_in[9:0]``, ``scan_out[9:0]``                  core_clk   500       0
``apb_*``, ``scan_in[10]``, ``scan_out[10]``         pclk       4000      0
===================================================  =========  ========  ========

``core_rst_n`` and ``presetn`` are asynchronous. Only their delay to the
first synchronizer stage is bounded, to 1111 ps, and they have no hold
requirement. In mode ``shift`` both clocks run at 10 ns and each port has
4000 ps each way. Clock uncertainty is 33 ps for setup and 8 ps for hold.

As an example, take ``job_valid`` at SS. The job queue's registers see the
core_clk edge about 446 ps after it reaches the pin. If the traversal unit
clocks its output register at that moment, it may spend up to 500 ps
from that edge to the pin, and the block keeps the rest of the 1111 ps
period. The block's worst setup path in sign-off starts at this pin and
ends at the job queue's ready flop, with 46.9 ps of slack (run
``top-route-12``). The plain way to meet the budgets is the one that the top
uses for its tiles: the core taps the block's ``core_clk`` pin earlier than
the core's registers on these buses by the block's insertion delay.

Clock insertion in the Liberty
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing models carry the insertion delay in the ``core_clk`` and
``pclk`` pin groups, as two clock tree path arcs indexed by the slew at the
pin:

.. code-block:: text

   pin("core_clk") {
     ...
     timing() {
       timing_sense : positive_unate;
       timing_type : min_clock_tree_path;
       cell_rise(template_9) { values(...); }
     }
     timing() {
       timing_sense : positive_unate;
       timing_type : max_clock_tree_path;
       cell_rise(template_9) { values(...); }
     }
   }

The ``min_clock_tree_path`` table gives the earliest arrival at the
block's registers and ``max_clock_tree_path`` the latest, at the slew that
the core delivers to the pin. A clock tree builder that reads macro
insertion delays takes them from here, as the top's builder does for the
tiles. The model's setup, hold and clock-to-output arcs count from the
clock pin and so include the insertion delay, which is why the core's
constraints need no delays on the block's ports once the block is linked
as a cell of its Liberty.

What the Liberty leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing models hold no check on ``core_rst_n`` and ``presetn``. Their
bound of 1111 ps ignores the clock's insertion delay, and a setup arc in
the Liberty would count from the clock pin and so hold that delay, where a
``set_max_delay -ignore_clock_latency`` at the block's pin could no longer
take it out. The core should therefore bound each reset to the pin and
leave the block the following part of the 1111 ps, which is the arrival at
the first synchronizer stage plus its setup time, with the constraints'
derates (run ``top-route-12``, ``make model-check``):

==========  =======  =======
Reset       SS (ps)  FF (ps)
==========  =======  =======
core_rst_n  53.4     26.8
presetn     31.0     15.2
==========  =======  =======

Each input pin carries the whole capacitance of its wire to the first
buffer, which a driving cell sees only through the wire's resistance, so
with the constraints' BUFx4 driver the data of some pins reaches the
registers sooner than the model says: the model is pessimistic there for
setup and optimistic for hold. In run ``top-route-12`` this difference
stays within 5 ps (or 2%) at every input at SS and FF (``make
model-check`` lists the pins beyond that and found none; in
``top-route-11`` it reached 7.2 ps of hold at SS on ``apb_pwdata``), so
the core should keep 5 ps of hold margin at the block's inputs. With an
ideal ramp at the pins the models match the routed block within 1.0 ps.

Resets
------

``core_rst_n`` resets the core_clk domain and ``presetn`` the APB
registers. Both are active low and asynchronous at the pins, and each is
synchronized in its own domain for assertion as well as release, so a
reset may fall or rise at any phase of either clock. Either reset may be
applied alone, and the specification sets no order between them. The
flops of the block reset synchronously, so both clocks must run while a
reset is low.

=============  ========================================  ==========================================
Reset          Minimum low time                          Alone, it
=============  ========================================  ==========================================
core_rst_n     40 core_clk cycles, and at least          discards all accepted jobs and results, and
               3 pclk cycles                             clears the counters. Beats already accepted
                                                         are still written. CTRL, TILE_DISABLE and
                                                         the patch buffer keep their contents, but an
                                                         interrupted fill must be sent again.
presetn        4 pclk cycles                             clears CTRL and TILE_DISABLE, so jobs stop
                                                         being accepted and those accepted complete.
                                                         An APB access in progress is dropped.
=============  ========================================  ==========================================

A reset reaches ``job_ready``, ``fill_ready`` and ``res_valid`` (or
``apb_pready``) at the third rising edge after the pin falls, and the logic
behind them one edge later. After ``core_rst_n`` rises, ``job_ready`` and
``fill_ready`` rise within four core cycles, and after ``presetn`` rises the
first APB access may start in the next pclk cycle. The interface
description (section Resets) gives the edge at which such an access counts
as starting and the outcome of each case, including a counter read that
meets a core reset.

Note that after ``presetn``, and so after power-up, the block takes no job
until software sets ENABLE (CTRL bit 0), and that the patch buffer holds
nothing defined after power-up. A start from power-up therefore goes like
this:

#. Hold both resets low with both clocks running, ``core_rst_n`` for at
   least 40 core cycles and 3 pclk cycles, ``presetn`` for at least 4 pclk
   cycles. ``scan_en`` and ``test_mode`` stay 0.
#. Release both resets.
#. Fill the patch slots that jobs will use, three beats a slot.
#. Write 1 to CTRL over the APB.
#. Send jobs once ``job_ready`` is 1.

Scan
----

Every flop of the block is a scan flop, apart from the two reset
synchronizers. The layout flow stitches them into 11 chains, each in one
clock domain. Chains 0 to 7 run through the tiles. Chain k strings chain
k mod 4 of each tile of its half, from the innermost tile to the
outermost, and chains 8 to 10 hold the top's flops.

=======  =========  ==============================================  ======  =========
Chain    Clock      Flops                                           Length  Inverts
=======  =========  ==============================================  ======  =========
0, 2     core_clk   tile chains 0 and 2 of the west tiles           5,320   no
1, 3     core_clk   tile chains 1 and 3 of the west tiles           5,328   no
4, 6     core_clk   tile chains 0 and 2 of the east tiles           5,320   no
5, 7     core_clk   tile chains 1 and 3 of the east tiles           5,328   no
8        core_clk   top's flops west of the die's middle            2,264   no
9        core_clk   top's flops east of the die's middle            2,373   yes
10       pclk       APB strip                                       90      no
=======  =========  ==============================================  ======  =========

The lengths are those of the chain lists of run ``tile-busy-eco`` and its
tile (665 and 666 flops a tile chain), as ``make signoff`` shifted them.
Release 1.2 adds the 16 TILE_BUSY holding flops to chain 8 (2,248 flops in
1.1), after ``u_counters.snapshot[63]``, so the chain keeps its sense. The
scan flop (SDFH) has only an inverted output, so every link inverts, and a
chain of odd length returns its input inverted.

==========  =========  ===========  ============================================
Mode        scan_en    test_mode    Clocks
==========  =========  ===========  ============================================
func        0          0            core_clk at 1.111 ns, pclk at 10 ns
shift       1          1            both at 10 ns
==========  =========  ===========  ============================================

``test_mode`` opens all clock gates, so each flop sees each edge while the
chains shift. Sign-off times mode ``shift`` on the routed layout at all
three corners.

Views
-----

``make handoff`` builds the views of both levels under ``build/handoff``
and writes a manifest that gives each file's size, checksum, run and
commit. It fails if any view is missing. The tile's views are part of the
set because the top's netlist, GDS and flat timing refer to the tile.

=================  =========================================================
View               Contents
=================  =========================================================
GDS                the final layout of each level. The top's GDS holds the
                   tile's layout and the standard cells.
LEF                abstract of each level (the reference for pins)
Liberty            timing model of each level at SS, TT and FF, written from
                   the routed level with its clock tree, one corner a session
Netlist            final netlist of each level. The top instantiates
                   ``bpi_tile`` sixteen times and ``fakeram_256x64`` six times.
SPEF               parasitics of each level, extracted with the platform's
                   rules. ASAP7 has one set of rules, which serves all
                   corners.
SDC                standalone constraints of each level for each mode
                   (``func``, ``shift``), with the port delays as plain
                   numbers
Scan chain list    each chain's ports, clock, length and flops in order
=================  =========================================================

The SRAM ``fakeram_256x64`` has no layout in the platform, so its cell in
the top's GDS is empty, and the core must merge the SRAM's layout or treat
the cell as a black box. The SRAM also has no netlist. For simulation we
use our own model of the macro (``tb/models/fakeram_256x64.sv``), because
the platform's model ORs a write into the old word (specification, section
Patch buffer).

The standalone SDC reads in a timing session with the netlist, the
parasitics and the Liberty of the kit's cells, the SRAM and the tile. For
example, at SS in mode ``func``:

.. code-block:: tcl

   foreach lib $kit_ss_libraries {
     read_liberty $lib
   }
   read_liberty fakeram_256x64.lib
   read_liberty bpi_tile_ss.lib
   read_verilog garfish_bpi.v
   link_design garfish_bpi
   read_spef garfish_bpi.spef
   read_sdc $func_sdc
   set_propagated_clock [all_clocks]
   report_checks -path_delay min_max

The tiles then time through their Liberty model. To time them from their
own netlist instead, read ``bpi_tile.v`` ahead of the top's netlist and
``bpi_tile.spef`` once for each tile with ``read_spef -path``, as
``make flat-timing`` does.

Limits of the checks
--------------------

These parts of the block are not checked, or rest on estimates:

* Crosstalk. No sign-off check analyses it. The project's own estimate
  (``make crosstalk``, part of ``make signoff``) times both levels in both
  modes at SS, TT and FF with the neighbours that switch within a net's
  timing window, and fails unless setup holds at SS and hold at TT and FF.
  On the hand-off layouts that reading gives setup +15.0 ps (tile) and
  +11.3 ps (top) at SS, and hold +5.2 ps and +5.4 ps at FF. With the
  tool's further sign-off factors, which rest on no wire, hold at FF reads
  -4.6 ps and -1.5 ps. Noise on quiet nets (glitches on resets, enables
  and clock pins), coupling onto the clock trees, which the tool does not
  give, and coupling between the top's wires and the tiles' wires under
  them are not analysed. For the last, the extraction rules give at most
  0.027 fF/um more on an M6 wire over the tile's M5 (run record Signal
  integrity at both levels).
* The SRAM. Its Liberty is a typical view only, which serves all corners
  with a 10% derate, so each figure that rests on the SRAM's timing is an
  estimate. Its power is the specification's 1.5 mW plus the Liberty's
  2.56 mW, and its inside is empty in the GDS.
* Power and IR drop. The drop is static, at ideal bumps, and the activity
  comes from a simulation without cell delays, so glitch power is left out.
  Each tile counts with the power of the tile's sign-off run. No check
  analyses dynamic drop or electromigration.
* Scan. We check that each chain shifts in the final netlists, and
  sign-off times the shift mode. Capture and fault coverage are not
  checked, and no test patterns exist.
* Antennas. The kit's technology LEF has no antenna rules, so the antenna
  checks find nothing to judge.
