Top clock: gates at one size, taps trimmed on extracted wires
=============================================================

The top built on the tile's views with joined gate inputs off
(``top-route-9``) failed sign-off's port-register skew, 97.5 ps against a
limit of 55.6 ps. A scratch build reproduced it byte for byte and showed
where the time went. Per tap, at SS, mean register arrival on the routed
and extracted wires (no derate):

=========  ==========  ===========  ============================================
Tap        Tap input   Registers    Registers' share
=========  ==========  ===========  ============================================
channels   242-246 ps  456-499 ps   spine, collectors, tile pins
centre     257 ps      561 ps       job queue, result arbiter, fill port
=========  ==========  ===========  ============================================

Two causes added up.

The clock step matches the taps on estimated wires. The estimate put the
channel taps' inputs at 322-328 ps, about 80 ps later than their
extraction (a 154 um trunk stage read 127 ps of slew against 71 ps), while
the centre tap, close to the pin, came out right. The centre tap then got
six pads of about 26 ps where three were enough. Setting the estimate's
layer resistance lower, or global routing before the matching, narrowed the
gap but did not close it (282 and 276 ps at the channel taps).

The top's clock gates had every size from ICGx1 to ICGx8DC, chosen by
synthesis and repair for their enables. The tree builder hung one level of
BUFx12 below an ICGx6p67DC and two levels of BUFx8 below an ICGx2p67DC, so
the job queue's 960 registers sat 90 ps behind their gates in
``top-route-8`` and 180 ps behind them in the scratch build.

Fix
---

* The clock step sets all 16 clock gates of the top to ICGx8DC and holds
  them (``CLOCK_GATE_CELL``).
* The ECO stage matches the padded taps again on the extracted wires
  before it checks timing. A tap whose registers trail those of the taps
  without pads by more than half a pad's delay loses that many pads,
  nearest the tap first, and the touched nets are routed again
  (``reports/5_eco_taps.txt``)::

      tap registers_ps target_ps pads removed
      clktap_0 451.0 441.2 6 0
      clktap_8 526.7 441.2 6 3

  The earlier centre registers then made hold fail by up to 3.0 ps at FF,
  and the same stage's repair added 1,169 hold buffers.

Result
------

``top-route-10`` is the build of commit c0c78f0 on the tile's views with
joined inputs off (``2026-12-23_tile_route_3`` unchanged).

=================================  ==============  ============  =============
Figure (sign-off)                  top-route-8     top-route-9   top-route-10
=================================  ==============  ============  =============
Port-register skew (<= 55.6)       32.3 ps,        97.5 ps SS    32.6 ps SS,
                                   worst corner                  46.4 ps FF
Clock skew                         87.9 ps         ..            77.0 ps
Mean register arrival, SS / FF     455.1 / 302.6   ..            455.9 / 313.1
Setup, SS                          +76.4 ps        +133.3 ps     +38.1 ps
Hold, FF                           +10.6 ps        +5.5 ps       +11.5 ps
Top cell area                      6,550 um2       6,754 um2     6,752 um2
Verdict                            PASS            FAIL          PASS
=================================  ==============  ============  =============

Sign-off of the top gave SIGNOFF PASS with all 29 checks (IR drop 0.96%,
power 83.2 mW, 50,352 placed cells, mutants 28 of 30 and 14 of 20, port
registers 32.6 ps from the mean at SS and 46.4 ps at FF, the worst at
``u_fill_port.write_data[92]``), and the tile's own run gave SIGNOFF PASS
again on the new views. Flat timing reads register hold +9.0 ps and
tile-edge hold +32.5 ps at FF, setup +38.8 ps at SS.

Each tile pin's lead on the top's registers, minus the model's clock tree
path (``reports/4_tile_leads_before.txt``, ``4_tile_leads.txt`` and
``6_tile_leads.txt``), in ps:

=======  ===========================  ======================  =================
Corner   Tree step, before pin pads   Tree step, after pads   Routed, extracted
=======  ===========================  ======================  =================
SS       +2.9 to +62.7                +2.7 to +32.9           -8.9 to +22.4
FF       -3.7 to +84.1                -3.7 to +69.9           -7.1 to +45.6
=======  ===========================  ======================  =================

Tiles 0 and 8 on the centre tap lead most (+22.4 ps at SS, +45.6 ps at FF
once routed), and tiles 5, 13 and 14 trail by up to 8.9 ps. Flat timing
covers both directions across their edges.

The tile's model check passes at SS and FF with these views (largest
differences 2.4 ps on the insertion delay, 1.1 ps on clock to output,
0.9 ps on input setup and hold), where the views of ``top-route-8`` read
13 to 18 ps pessimistic on input setup and hold.

The aim of a mean register arrival of 450 ps or less at SS is still not
met (455.9 ps). The trim brings the centre tap to the channel taps, and
the channel taps' registers are set by the trunk's five stages and the
tiles' 172 ps clock tree path, as in ``top-route-8``.

Not solved: the estimate of the trunk's wires at the tree step. The ECO
stage corrects its effect, so a change of plan that moves the trunk must
be judged after the ECO stage, not at the tree step.
