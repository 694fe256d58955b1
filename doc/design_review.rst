Design review
=============

The plan was reviewed before design work against the requirements, by
working concrete cases through it. A second review of the plan added the
cases R-1 to R-5, a read of the signed-off layouts as an integrator
would read them added C-1 to C-11, a read of release 1.0 for signal
integrity added C-12 to C-20, and the review of the TILE_BUSY ECO plan
for release 1.2 added ECO-1 to ECO-5. Each row gives the failing case, the fix and the test or
run that covers it. Bench runs are named by their plusargs
(``test=workload`` and so on, see the test plan).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A read cycle plus four FMA stages costs 5 cycles per dependent
       operation; with L near 150 and 12 cycles of handoff a tile needs 162
       cycles a job, so sixteen tiles miss one job per 10 cycles.
     - high
     - Three FMA stages after the read cycle (4 cycles a dependent
       operation), divide 9 cycles after its read, L capped at 146 with the
       handoff counted.
     - Schedule report of the model (L, handoff); ``test=workload``
       (``cycles_per_job``, ``tiles``); ``test=latency``.
   * - DR-2
     - Both roots in flight need about 26 live words plus 12 shared ones,
       more than 16 register-file entries.
     - high
     - The operand registers are write targets too; the model allocates
       registers and reports the peak of live words.
     - Schedule report (peak live words); ``test=random`` and
       ``test=directed`` bit-exact against the model.
   * - DR-3
     - A tile that powers up idle keeps its root gate closed, so its flops
       see no edge in reset and a result-valid flop that powered up at 1
       offers a phantom result.
     - high
     - The synchronized reset is ORed into every clock gate enable.
     - ``test=reset_both`` from a random start state; four-state reset
       simulation.
   * - DR-4
     - The platform SRAM model ORs a write into the old word (1.0 then 2.0
       reads back +inf) and gives X after an idle cycle.
     - high
     - The project's own model of the macro, in which a write replaces the
       word, is used by the bench and named in sign-off.
     - ``test=fill`` (refill with different patches).
   * - DR-5
     - A ready flop loaded from the current count takes a fifth job with
       ``job_valid`` held.
     - medium
     - ``job_ready`` is loaded from the next cycle's occupancy; the queue
       storage is the input register.
     - ``test=backpressure`` (full queue with ``job_valid`` held).
   * - DR-6
     - With a = 0, an early-terminating divide writes a register that the
       schedule still treats as live.
     - medium
     - Every divide and square root takes exactly 9 cycles after its read
       and writes only then.
     - ``test=directed`` (a = 0, q = 0, D < 0, NaN, infinity); the unit
       test of the divide unit checks the write cycle for every operand
       class.
   * - DR-7
     - Spine registers clocked at the tile's pin launch about 40 to 70 ps
       before the tile's flops are clocked, so hold fails on about 2,500
       nets.
     - medium
     - The top clocks each tile's pin early by the tile's insertion delay.
     - ``make flat-timing`` at FF: hold +28.7 ps on paths across a tile's
       edge, +7.2 ps between registers (``top-route-7``).
   * - DR-8
     - Rows in the 10 um channels get no taps from the stock tap insertion.
     - medium
     - The floorplan script places a tap cell in every channel row.
     - Early sign-off tap rule on the placed top; floorplan check in CI.
   * - DR-9
     - The SRAM Liberty is typical only and needs 50 ps of hold at every
       corner.
     - medium
     - 10% derate on the SRAM instances, room for hold buffers in the
       access channels, SRAM-based figures marked as estimates.
     - Early sign-off (SDC derates); the top's sign-off timing, which
       passes on ``top-route-7``.
   * - DR-10
     - A beat counter loses the fill framing after a core reset in mid-fill.
     - medium
     - Each beat carries ``fill_beat``; beat k writes SRAMs 2k and 2k+1.
     - ``test=fill`` (core reset in mid-fill, then jobs on refilled slots).
   * - DR-11
     - A transfer completes at the edge where the reset is asserted while
       the logic behind the port is already reset.
     - medium
     - Superseded by R-3: reset assertion is synchronized, ready and valid
       fall first and the logic is reset one cycle later.
     - ``test=reset_core``, ``test=reset_apb``.
   * - DR-12
     - Disabling every tile with jobs queued leaves them undispatched while
       ``job_ready`` stays high.
     - medium
     - Mask bits at or above NUM_TILES are ignored; a write that would
       disable every populated tile is refused with ``apb_pslverr``.
     - ``test=mask``.
   * - DR-13
     - A toggle handshake for counter snapshots returns a stale value after
       a core reset alone.
     - medium
     - Four-phase request and acknowledge that either reset returns to
       idle; a counter read during a core reset ends with
       ``apb_pslverr``.
     - ``test=reset_both`` (core reset in each cycle of a counter read),
       ``test=reset_apb`` (APB reset in each cycle of a counter read).
   * - DR-14
     - Inner and outer tiles leave reset one cycle apart.
     - medium
     - One extra register on the inner tiles' reset.
     - ``test=reset_both``; equal per-position latency after reset.
   * - R-1
     - With dispatch reads every cycle, the last beat of a fill waits
       behind the reads, and a job accepted after the fill reads two new
       beats and one old one.
     - high
     - A beat is written in the cycle after it is accepted, ahead of any
       dispatch read, and ``fill_ready`` falls for a cycle so the waiting
       read goes next. A job sees every beat accepted in its own cycle or
       earlier.
     - ``test=fill`` (job right after the last beat in a dispatch burst).
   * - R-2
     - Under slow ``res_ready`` the outer tiles of a half fill every
       collector slot and the innermost tile never returns its result.
     - high
     - A tile that has waited for a fixed number of cycles blocks the tiles
       outside it from inserting until it is served.
     - ``test=fairness``.
   * - R-3
     - Reset asserted asynchronously reaches ``fill_ready``, ``job_ready``,
       ``res_valid`` and ``apb_pready`` at any phase, inside the
       neighbour's setup window.
     - high
     - Assertion is synchronized as well as release; the port flops drop
       ready and valid first and the logic is reset one cycle later.
     - ``test=reset_core`` and ``test=reset_apb`` (outputs change only
       after clock edges).
   * - R-4
     - The top's IR-drop run loads the grid with its own cells and the
       SRAMs only, not the sixteen tiles.
     - high
     - The top's IR run gives every tile instance the power of the tile's
       own run under the workload, drawn at its M5 straps.
     - The top's sign-off ir check, which counts each tile with the power
       of the tile's own sign-off run (``runs/2026-12-23_top_ir.rst``).
   * - R-5
     - Both roots valid with the same rounded t: "smaller t" picks neither.
     - medium
     - Root 1 (u1) is reported when the t values are equal.
     - ``test=directed`` (folded flat patch with t = 1 for both roots).
   * - C-1
     - The frozen outline was not among the limits, so nothing judged it
       and the tile's goals read N/A.
     - low
     - Both outlines are goals on ``die_area_um2`` (tile at most 5714.2
       um2, top at most 134,930 um2).
     - The sign-off goals check at both levels.
   * - C-2
     - The top's core clock tree was the tree builder's choice: its mean
       register arrival moved from 439 to 530 ps at SS between two runs
       with no change of plan, and the tile pins led the registers by
       30 to 48 ps less than the tile model's clock tree path.
     - medium
     - A planned trunk from the north-centre pin, one tap per gap, the
       tree builder only below the taps, taps matched by pads and the
       tile leads written against the model at the tree step and after
       extraction.
     - The tile-lead reports and ``make tile-leads``; sign-off clocks
       check; flat timing; ``runs/2026-12-23_top_trunk.rst``.
   * - C-3
     - No ECO stage: the last violations of a routed level had no
       scripted repair, and later metal-only ECOs had no stage to start
       from.
     - medium
     - An ECO stage per level between routing and finish that checks
       both modes at SS, TT and FF on extracted wires, repairs only what
       fails and stops on any miss left.
     - The stage in every build; its stop on a tile with a cut period
       (``runs/2026-12-23_eco_stage.rst``).
   * - C-4
     - The clock tree step emptied the rows south of the tiles two
       stages after placement used them.
     - low
     - Placement blockages over those rows in the floorplan, taps
       spared.
     - Floorplan check ``south_strips`` in CI.
   * - C-5
     - The 608-bit spine and the result buses run up to 450 um on M6 over
       the tiles with the router's crosstalk repair off, and no sign-off
       check analyses crosstalk.
     - medium
     - None in sign-off. The place-and-route tool's estimate became an own
       check with bounds (C-13 to C-15).
     - ``make crosstalk``; ``runs/2026-12-23_crosstalk.rst``,
       ``runs/2026-12-24_signal_integrity.rst``.
   * - C-6
     - No test checks that a clock gate ever closes; seven mutant
       survivors were power-only.
     - medium
     - A checker that binds a probe to every clock-gate cell and judges
       each gate against the schedule, as an own check outside the
       sign-off bench, because the sign-off command's design check allows
       no bench to reach inside the design. The sign-off mutant check
       still counts the seven as survivors.
     - ``make gating-check`` (in ``make signoff`` and CI);
       ``make gating-mutants`` (each survivor fails it,
       ``runs/2026-12-22_mutants.rst``).
   * - C-7
     - The resets at their minimum length were not tested in each cycle
       of a counter read for ``presetn``, nor in each cycle of a CTRL or
       TILE_DISABLE write's crossing for either reset.
     - medium
     - Directed cases in the reset runs, from random traffic at a random
       phase.
     - ``test=reset_apb``, ``test=reset_core``.
   * - C-8
     - The timing views were written on cells alone, since the views
       session's extraction never reached the timer, and the hand-off SDC
       needed the sign-off command's helper.
     - high
     - Views on the parasitics that sign-off times; plain SDC per mode
       and corner written from the final layout.
     - ``make model-check``, ``make sdc-check``
       (``runs/2026-12-23_model_check.rst``).
   * - C-9
     - The views' fix raised the tile model's clock tree path at SS from
       126 to 172 ps, so the tiles must be clocked that much earlier than
       before.
     - medium
     - The trunk taps the tile pins by the corrected model.
     - The tile-lead reports; flat timing at FF.
   * - C-10
     - The top rebuilt on tile views with joined inputs off failed the
       port-register skew (97.5 ps against 55.6 ps). The taps were matched
       on estimated trunk wires, about 80 ps slower than extracted ones, so
       the centre tap, which holds most port registers, got three pads too
       many, and clock gates of every size put the job queue 50 to 180 ps
       behind its gates.
     - high
     - Every top clock gate is ICGx8DC; the ECO stage matches the padded
       taps again on the extracted wires and removes surplus pads.
     - Sign-off clocks check (``top-route-10``, 32.6 ps at SS, 46.4 ps at FF);
       ``reports/5_eco_taps.txt``; ``runs/2026-12-23_top_route_10.rst``.
   * - C-11
     - The top's model put the clock insertion into setup arcs on the
       resets, which only a ``set_max_delay`` bounds (405 ps apart from
       the layout), and read input hold up to 10.3 ps optimistic where a
       long port wire meets the driving cell.
     - medium
     - The top's views leave the resets untimed, the integration notes
       give their budget and a hold margin for the long input wires.
     - ``make model-check`` (both levels within 0.8 ps on an ideal ramp;
       the driving-cell difference listed).
   * - C-12
     - The clock nets below the tree's upper half had no routing rule, and
       the top's trunk ran about 1,000 um on M6 and M7 beside spine and
       result wires at minimum spacing.
     - medium
     - Rules on every clock net: the trunk and the top's tree at double
       spacing, the tile's upper tree at double spacing, its leaf nets at
       double spacing on M4 and M5. Double width on the trunk was written
       as default tapers by the router in three tries, and the tile did
       not route with double spacing on M3, so neither stands.
     - The routed DEFs' rules (``scripts/cut_tracks.py``); sign-off
       clocks check; ``runs/2026-12-24_signal_integrity.rst``.
   * - C-13
     - The estimate took the top's setup at SS to -36.4 ps (7 ends) with
       switching neighbours counted, on the spine, result and APB
       crossing paths; the router's crosstalk repair, once tried, added
       13,477 buffers and overflowed.
     - high
     - Both routing stages repair again on extracted routes timed with
       switching neighbours, and the ECO stages check and repair that
       reading. Double spacing on the buses would take 95% of M6 at the
       densest cut, so they keep default spacing.
     - ``make crosstalk`` (top +11.3 ps at SS, +5.4 ps hold at FF).
   * - C-14
     - The tile had no crosstalk estimate; on the 1.0 layout its windowed
       setup at SS was -94.6 ps on 243 ends, led by the divide unit's
       SDFHx1 outputs.
     - high
     - A 60 ps setup allowance in the tile's repairs before routing and
       the repair on extracted routes; the estimate covers the tile.
     - ``make crosstalk`` (tile +15.0 ps at SS, +5.2 ps hold at FF).
   * - C-15
     - The estimate covered the top at SS and FF in functional mode only
       and judged nothing.
     - medium
     - Both levels, both modes, SS, TT and FF, with setup at SS and hold
       at TT and FF as bounds, in ``make signoff``.
     - ``make crosstalk``; its failure on the 1.0 layouts.
   * - C-16
     - The ECO's three-corner session reads port budgets from another
       reference register than a session of one corner, and read the hold
       of ``res_t`` at FF 10.5 ps better than the estimate.
     - medium
     - The top's ECO holds its core outputs 12 ps early
       (``OUTPUT_HOLD_DELAY``) and keeps 12 ps of windowed setup.
     - ``make crosstalk`` (``res_t`` hold at FF).
   * - C-17
     - Coupling between the top's wires over the tiles and the tiles' own
       wires is in neither SPEF, and the tool gives no coupling on clock
       nets and no noise on quiet nets.
     - low
     - None. An estimate from the layer directions and the extraction
       rules (at most a fifth to a quarter more load on a spine stage's
       wire) is stated, and the rest is listed as unchecked.
     - ``runs/2026-12-24_signal_integrity.rst``; integration notes,
       section Limits of the checks.
   * - C-18
     - The top held 50,352 cells of its own against an estimate of about
       15,000, with no count by kind, and the closing repairs could add
       cells unseen.
     - low
     - The final DEF's cells are counted by kind (logic, registers,
       repeaters, hold buffers, clock cells) at both levels before and
       after: the top has 57,593 (6,874 more hold buffers from the
       windowed hold repair, 80 more clock cells). Both levels pass
       sign-off again with the ECO stage in the build.
     - ``scripts/cell_kinds.py``; both sign-off runs;
       ``runs/2026-12-24_signal_integrity.rst``.
   * - C-19
     - The README named release 1.0 by a tag, which a fresh clone of the
       landed repository does not carry.
     - low
     - Releases are named by commit in a table of releases in the README
       and in each release record.
     - ``runs/2026-12-24_release_1_1.rst`` (make signoff with the release
       flags and make handoff from a clean checkout of the commit).
   * - C-20
     - The top's pins were placed from the netlist at each build, so the
       first 1.1 layout (run ``top-route-11``), whose synthesis read the
       tile's new views, moved 552 of the 598 signal pins of 1.0's
       abstract, by up to 86.6 um.
     - high
     - Every signal pin is placed from ``flow/garfish_bpi/pins.csv``,
       written from release 1.0's routed top by ``scripts/pin_freeze.py``.
     - ``make check-floorplan`` (placed top) and ``make pin-check``
       (routed top, in the hand-off checks); the check fails on
       ``top-route-11``.
   * - ECO-1
     - The ECO's repair sizes cells and then legalizes with only unchanged
       masters and threshold twins held. The change adds 16 loads to the
       capture net, which also drives the copy's clock-gate enable, and a
       load to each claim and idle-seen output, so an upsized driver in an
       abutted channel row would be shifted, and the frozen placement
       check and the cells_moved goal would fail.
     - medium
     - Repair uses threshold twins, new buffers and only sizes that fit in
       place; a sized cell that legalization would move takes its old size
       back. New loads get cells of their own: a buffer each for the
       capture, hold and scan-enable nets, and a stub cell beside each
       claim and idle flop, on the buffered copy with the most slack.
       The script fails if a cell of the start moved.
     - ECO sign-off run (``frozen`` placement, goal ``cells_moved`` at 0);
       ``runs/2026-12-24_tile_busy_eco.rst``.
   * - ECO-2
     - TILE_DISABLE acts within 8 core cycles after its write completes,
       and a TILE_BUSY read may start at that edge, so the dispatcher
       could claim the tile after the copy and the read would return 0
       for a tile about to receive a job.
     - medium
     - The interface states that a TILE_BUSY read that starts after a
       TILE_DISABLE write has completed sees that write. The read's
       request needs at least three pclk cycles and a synchronizer to
       reach the core, against two core cycles for the mask.
     - Bench: a TILE_DISABLE write and a TILE_BUSY read back to back with
       a claim of the tile inside the window (see the test plan).
   * - ECO-3
     - A copy taken in the decision cycle reads 0 although the job is
       claimed, and the bit falls about two cycles after the collector
       takes the result, while the result may wait under ``res_ready`` =
       0, so no port event bounds either edge.
     - medium
     - The interface gives both edges in port terms: the bit rises at the
       claim, edge n+1 for a job accepted at edge n in an idle block, and
       is 0 from the edge at which ``res_valid`` first offers the result,
       or earlier. It says that the result may still be in the block.
     - Bench: both edges checked in port terms in mid-traffic, with the
       result held in the output buffer (see the test plan).
   * - ECO-4
     - On the copy's gate (enable capture or reset), a holding flop that
       loads the busy bits directly takes all ones when a core reset
       clears idle-seen while the APB side still reads a copy, and the
       read completes with 0xFFFF.
     - low
     - Each new flop loads only on a capture, through a hold gate like
       the counter bits' own.
     - Bench: a core reset in each cycle of a TILE_BUSY read; ECO
       sign-off ``equiv`` against the patched RTL's synthesis.
   * - ECO-5
     - With the interface change left inside the patch, the handed-over
       specification lists five registers and gives 0x00C as unmapped.
     - low
     - The interface, specification, top microarchitecture, integration
       notes (scan chain table among them) and README are edited in the
       tree and mark what is new in 1.2. Only RTL and bench changes are
       patches.
     - ``make eco-doc-check`` (in ``make signoff``): the interface's
       register table against the patched APB block's address constants,
       and the integration notes' chain table against the ECO's chain
       lists (chain 8 at 2,264 flops); seen to fail on 1.1's RTL, on a
       moved offset and on 1.1's chain list. ``make handoff`` compares
       the ECO's LEF with 1.1's byte for byte. Both passed on the views of
       the release run (Release 1.2 record).
