Garfish-BPI test plan
=====================

The top is verified by one self-checking testbench, ``garfish_bpi_tb``,
written from the specification and the interface description alone. It
sees only the ports, like the traversal unit, the L1 and system software
do, and it reads the tile count from INFO. Expected results come from the
model's vectors in ``tests/cases``: ``jobs_directed``, ``jobs_random`` and
``jobs_realistic`` are computed on the first patch set (``patches_a``),
``jobs_refill`` on the second (``patches_b``) and ``jobs_stress`` on the
third (``patches_c``). The sign-off command runs
the bench once for each run below, on the RTL and on the netlists. The
tile has no bench of its own. Its sign-off configuration tests it where it
stands in the top, with the same twelve runs and tile 0 as the named
instance, and a mutant of the tile is present in all of its instances.

Checks in every run
-------------------

Every run keeps a scoreboard by tag. A result must carry the tag of a job
in flight and match the model in every bit of ``res_hit``, ``res_t``,
``res_u`` and ``res_v``. Every accepted job must return exactly once,
except the jobs in flight at a core reset, which are dropped from the
scoreboard at the fourth rising edge after ``core_rst_n`` falls. The bench
sends a job only to a slot whose three beats it has written with the
vector's patch set, counting a beat accepted on the same edge as the job,
and it never refills a slot while a job on it is in flight.

The following port rules are checked all the time:

* ``job_ready``, ``fill_ready``, ``res_valid`` and the result fields change
  only at a rising edge of ``core_clk``; ``apb_pready``, ``apb_pslverr``
  and ``apb_prdata`` only at a rising edge of ``pclk``.
* An offered result and ``res_valid`` hold until the result is taken.
* The three core flags are never unknown once the first reset has acted,
  and are low from the fourth rising edge after ``core_rst_n`` falls
  until the third edge after it rises. ``fill_ready``, and ``job_ready``
  when ENABLE is set, are high at the fifth edge after it rises. The same
  window holds for ``apb_pready`` and ``presetn``.
* Every APB access has at least one wait state. A read that ends with
  ``apb_pslverr`` returns 0.
* A counter read returns a value between the bench's count at the start of
  the read and at its end. With no traffic it returns the count exactly.
* ``fill_ready`` falls only in the cycle after a beat that made a dispatch
  read wait. Outside a reset it is therefore never low for two cycles in a
  row, and never low when no job has been in the block for three cycles.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 38 14 36

   * - Run
     - Covers
     - Review item
     - Pass criterion
   * - ``directed``
     - Every directed vector: a = 0, q = 0, D < 0, NaN and infinite
       inputs, equal roots. Register map: reset values, CTRL bit 0 only,
       TILE_DISABLE bits above NUM_TILES, refused mask writes, writes to
       read-only registers, eight unmapped addresses (some of them aliases
       of CTRL and TILE_DISABLE).
     - DR-6, R-5, DR-12
     - Bit-exact results; every register as the interface description
       gives it; ``apb_pslverr`` exactly where it is due; INFO bits other
       than 4:0 and 8 read 0.
   * - ``random``
     - 600 random and 200 realistic vectors with random ``job_valid`` and
       ``res_ready`` rates that change every 400 cycles, jobs taken back
       while ``job_ready`` is low, counter reads in traffic.
     - DR-2
     - Bit-exact results; at least one job taken back.
   * - ``backpressure``
     - ``res_ready`` low for 500 cycles with ``job_valid`` held, then one
       result at a time, random toggling, a second stretch low.
     - DR-5
     - At least NUM_TILES + 4 jobs taken while ``res_ready`` is low; none
       taken for 200 cycles once full; never more in flight than when
       first full; every tag returns once.
   * - ``fill``
     - First fill with a beat every cycle and a job every cycle, each job
       as soon as its slot is complete; beats out of order and beat 3
       with random data. Refill of twelve slots with the second set, each
       started with the tiles idle together with a burst of jobs on other
       slots, so the jobs on the slot follow its last beat in the middle
       of dispatch reads; the other refill slots at a random beat rate. A
       core reset after beat 0 of a refill, then beats 2 and 1 and jobs on
       that slot.
     - DR-4, DR-10, R-1
     - Bit-exact results (an SRAM model that ORs a write fails the
       refill); at least one job of the bursts accepted on the edge of the
       last beat of its slot.
   * - ``mask``
     - Saturated traffic with one tile enabled (the outermost and tile 0),
       two tiles, alternate tiles and all tiles; refused writes of the
       full mask; ENABLE cleared with the queue full and ``job_valid``
       held, then set again.
     - DR-12
     - With one tile enabled the results come at a constant interval P of
       at most 160 cycles. With k tiles enabled, the results in a window W
       number k W / P within k. No job is taken later than 8 core cycles
       after the write that clears ENABLE, and every accepted job returns.
   * - ``reset_core``
     - Three core resets in traffic at random phases, one of 20 pclk cycles
       with an INFO read and two counter reads inside it; a job and a beat
       offered from the first cycle after each reset; for tiles 0,
       NUM_TILES/2 - 1, NUM_TILES/2 and NUM_TILES - 1 alone, a job offered
       in the first cycle after a reset. Then a core reset of minimum
       length falling in each core cycle of a control write and its
       crossing (see Reset windows), after random traffic, for a CTRL
       write that clears ENABLE, one that sets it with a job on offer, and
       a TILE_DISABLE write that changes the number of enabled tiles
       (1 to 4), followed by a burst of one job more than that number.
     - DR-11, R-3, DR-14
     - INFO bit 8 reads 1 and counter reads end with ``apb_pslverr`` during
       the reset; CTRL and TILE_DISABLE keep their values; counters
       restart from 0; no result of a dropped job appears; each tile's
       latency after the reset equals its latency from idle. Every write
       across a minimum-length reset completes without ``apb_pslverr`` and
       reads back. After a write that sets ENABLE a job is taken no later
       than 8 core cycles after the write completes or the fifth edge after
       ``core_rst_n`` rises, whichever is later; after one that clears it
       no job is taken later than 8 core cycles after it completes. The
       burst after a mask write returns exactly one result per enabled
       tile in its first wave. Every write meets the reset both before and
       after its completion.
   * - ``reset_apb``
     - Three APB resets in traffic, each in the middle of a counter read,
       then a read as the first access; a reset falling inside the cycle
       in which ``apb_pready`` is high; a write of CTRL as the first access
       after a fifth reset. Then ``presetn`` of minimum length falling in
       each pclk cycle of a counter read, of a CTRL write that sets ENABLE
       and of a TILE_DISABLE write, and of the cycles after each in which
       the handshake or the value crosses (see Reset windows), each after
       random traffic. Before each mask write one tile is enabled and the
       queue is full behind it, and the write enables another single tile.
     - DR-11, R-3, DR-13
     - The dropped access ends without a hang; the access whose
       ``apb_pready`` was already high completes with its data; CTRL and
       TILE_DISABLE read 0; no job is taken later than 5 pclk and 8 core
       cycles after ``presetn`` falls; accepted jobs still return; the
       counters keep counting. In the minimum-length cases, a counter read
       that completes returns a count in range, and the first access after
       the reset, in the next pclk cycle, is a counter read that does too.
       Writes that complete do so without ``apb_pslverr``. The jobs queued
       behind the single tile return within 272 core cycles of the fall.
       Each case list has both completed and dropped accesses.
   * - ``reset_both``
     - Both resets together at their minimum lengths (40 core cycles and 3
       pclk cycles, 4 pclk cycles) at random phases, four times, from a
       random start state, each followed by one job per tile; then a core
       reset of minimum length starting in each core cycle of a counter
       read.
     - DR-3, DR-13, DR-14
     - Bit-exact results after every reset; the latency of each job of the
       per-tile burst equals that after the first reset; each counter read
       ends with ``apb_pslverr`` or the count at its start, and with
       ``apb_pslverr`` if it completes more than 2 core cycles and 4 pclk
       cycles after ``core_rst_n`` falls.
   * - ``workload``
     - Realistic vectors (mostly hits), patches filled first, then 3,200
       cycles with ``job_valid`` and ``res_ready`` always high.
     - DR-1
     - Prints ``FIGURE cycles_per_job`` (mean interval between accepted
       jobs over whole rounds of NUM_TILES jobs, from the second round) and
       ``FIGURE tiles`` (NUM_TILES from INFO), and the steady state's
       window for the power analysis as ``FIGURE steady_start_ns`` and
       ``FIGURE steady_end_ns``. Passes when cycles_per_job
       is at most 160 / NUM_TILES and exactly NUM_TILES of the first jobs
       return within 1.5 times the first latency, so every tile worked.
   * - ``latency``
     - Jobs one at a time after gaps of 0, 1, 2, 7, 40 and 300 cycles, then
       one job on each tile alone.
     - DR-1
     - Prints ``FIGURE latency_cycles`` (largest latency from the edge that
       accepts the job to the edge that delivers its result). Passes at
       176 cycles or less, with the same latency after every gap, and with
       the job of an idle block taking tile 0's latency.
   * - ``fairness``
     - ``res_ready`` high one cycle in 40 for 4,500 cycles with jobs always
       offered. Then a hand-over of the holder for every ordered pair of
       positions in a half, in both halves at once, as described below.
     - R-2
     - No job waits longer than 176 + (NUM_TILES + 11) x 40 cycles from
       acceptance to result (1,256 cycles for 16 tiles). Every hand-over
       drains within 400 cycles of ``res_ready`` rising, and the result
       at the next position comes before the one at the outermost.
   * - ``stress``
     - The 5,752 stress jobs on the third patch set, streamed with every
       handshake ready, so every tile runs about 360 of them.
     - DR-2
     - Bit-exact results.

Bounds
------

The fairness bound follows a job through the block while one result
leaves every 40 cycles. At most four jobs are queued ahead of it, so a
tile is free for it after at most five deliveries. It then needs at most
the 176 cycles of an uncontended job. Once its result is offered, at most
NUM_TILES + 6 results can be ahead of it (the other tiles, two collector
stages in each half and the two-entry output buffer), provided that no
tile overtakes the same waiting result twice. That is the reading of the
specification's rule that the bench checks: a tile that has waited must
not be starved by tiles that are served again and again, from either side.

The hand-over test places results on chosen tiles. An idle block gives
jobs to the lowest-numbered enabled tiles, so the bench enables a few tiles
at a time through TILE_DISABLE. With ``res_ready`` low, six results fill
the two entries of the output buffer and the centre and re-timing slots
of both halves. The result at the holder position h of each half then
waits PATIENCE cycles and becomes the holder. Results at the next position
n, and at the outermost position where h < n < H - 1, wait behind it. When
``res_ready`` rises, h is served and n, the first candidate after h in
round-robin order, becomes the holder. The outermost tile sees every slot
first, but it lies outside the holder, so its result must come after that
of n.

The mask windows rest on the single-tile interval P. A tile that is fed
without a break returns a result every P cycles, so k tiles return k W / P
results in a window of W cycles, give or take one per tile for the phase
at which each tile enters the window. One tile more or fewer than the mask
allows moves the count by W / P, which is more than k for the windows of
the run (four intervals with two tiles, three intervals with one tile).
With half or all of the tiles enabled the windows are too short to tell a
single tile, so those cases show that the enabled tiles keep working.

ENABLE and the mask act "a few core cycles" after the write completes.
The bench allows 8 core cycles after the completion edge: 2 for the
synchronizer, 1 for ``job_ready`` and some margin. After ``presetn`` falls
it allows 5 pclk cycles for the reset to clear CTRL and 8 core cycles for
the synchronized ENABLE to close ``job_ready``.

The stress vectors come from ``model/vectors.py``. Each slot of the third
patch set scales its x, y and z axes by its own powers of two, which keeps
t, u and v but moves every product across the exponent range, up to one
axis near 2^-125. Coordinates are small integers, powers of two, values
such as 1 + 3 x 2^-12 whose products end in a tie, values a few units above
a power of two, and tiny offsets. The first 64 slots put P00 at zero, and
most rays on them pass through it, so d is parallel to q00 and every
component of their cross product is the rounding error of one product.
Ten more rays on each of these slots make q00y * dz end exactly in a tie
that the tiny q00z * dy decides through the sticky bit alone. Rays are
drawn again, a few times, until they hit, which leaves 4,379 hits among
the 5,752 jobs.

Reset windows
~~~~~~~~~~~~~

The minimum-length cases place one reset in every cycle of a crossing,
starting at the setup phase of the access. The bench first measures the
access undisturbed: a counter read takes 8 pclk cycles from its setup
phase to the completing edge, and a write 4. After a counter read the
request falls through a two-flop synchronizer in the core, and the
acknowledge falls back through one on the APB side, which takes about
three pclk cycles and three core cycles. The counter-read window is
therefore the read plus 4 pclk cycles (12 cases). A written value is in use
in the core at most 8 core cycles after the write, less than one pclk
cycle, so the write window is the write plus 2 pclk cycles (6 cases each).
For the core reset the window is counted in core cycles, from the setup
phase to 8 core cycles after the completing edge and one more for the
phase, which is 45 cycles at 1.111 ns. The reset falls at a random point
inside its cycle. Nine core cycles take 9.999 ns against 10 ns of pclk, so
the phase between the clocks moves by 1 ps every pclk cycle and passes
through a whole core cycle in about 11 us. The cases of each run last
longer than that, so they meet the crossing at every phase.

When ``presetn`` clears TILE_DISABLE, the bench expects the cleared mask to
act in the core like a write of 0, within 5 pclk cycles (46 core cycles)
and 8 core cycles of the fall, as for ENABLE. The four jobs queued behind
the single enabled tile then find idle tiles. The first returns within 176
cycles, and the last is dispatched within three handoffs of 14 cycles after
the first, which gives 46 + 8 + 176 + 42 = 272 core cycles from the fall.
With the old mask kept, the fourth queued job alone would need four
schedules of 134 cycles.

After a core reset every tile is idle. A job of the burst that finds an
enabled tile returns within 176 cycles of its acceptance, while a second
job on the same tile cannot return before two schedules, 268 cycles after
the first acceptance. The bench counts the results that arrive within 222
cycles of the first acceptance, midway between the two, and expects one
for each enabled tile. Counts of old and new mask always differ, so the
check fails if the core keeps the old mask or drops the mask altogether.

The specification does not say whether a CTRL or TILE_DISABLE write that
``presetn`` drops (no ``apb_pready`` seen) may still act in the core before
the reset clears the register. The bench therefore only bounds the last
job taken after the fall, and prints how many dropped CTRL writes let jobs
in.

A counter read cannot know of a core reset before the reset has passed
the core's synchronizer (2 core cycles) and the APB side's (up to 4 pclk
cycles with the completing edge). A read that completes within that time
of the reset's falling edge may still return the count; any later one
must end with ``apb_pslverr``.

Clock gates
-----------

Whether a clock gate closes does not show at the ports, and the sign-off
command's design check refuses a bench that looks inside the design. Clock
gating is therefore judged by an own check outside the sign-off bench, run
by ``make gating-check``. It builds the unchanged bench in Verilator together
with ``tests/gating``, which binds a probe to every ``ICGx2_ASAP7_75t_L``
cell and a checker to the bench. Each probe records the edges that its gated
clock passes, and the checker reads the bench's cycle and reset counts
through its ports. The bench still drives the design through its ports
only. The gates of a tile are told apart by their instance names
(``u_root_gate``, ``u_divsqrt``, ``u_fma0.u_stage1_gate``,
``u_regfile.g_entry[5]`` and so on). The check makes all twelve runs above
at 1.111 ns.

The checker follows each tile through its gates from the first core reset
that has reached the tiles, since a random start state can open gates
before it. A reset shows as more than three register-file gates open on one
edge, and a load as all 19 operand word gates open on one edge. Counting the
load edge as edge 0, edge e ends schedule cycle e - 1. From these edges and
the specification's schedule the following must hold in every run:

===========================  ================================================
Gate                         Passes an edge
===========================  ================================================
root                         on the edge before each load (the wake), on
                             every edge of the schedule and while the result
                             is held. An idle tile opens it only on the edge
                             before a load, unless ``core_rst_n`` falls
                             within 8 edges and cancels that load.
divide unit                  at the end of read cycle R and of R + 1 to R + 9
                             of each divide and square root, with R = 39, 53,
                             62, 95, 104, 113 and 122 (66 edges a job), and
                             at no other time
FMA stage k (1, 2, result)   exactly k cycles after its pipe's operand gate
FMA operand, both pipes      110 times a job
register-file entries and    on each edge of a job, as many as there are
operand words together       writes due: one for each FMA operand load four
                             cycles earlier, and one in cycles 49, 63 and 72
                             for sqrt(D), u1 and u2. At the load edge all 19
                             operand words and no entry.
result unit                  the job gate on the load edge only, each capture
                             gate once a job in cycle 63, 72, 105, 114, 123
                             or 132, the result register gate in cycle 133
any gate but the root        never while the tile holds no job or holds its
                             result
every gate, tile and top     every edge of a core reset from the eighth edge
                             with ``core_rst_n`` low until it rises (DR-3).
                             The reset needs seven edges to reach the gates.
===========================  ================================================

A run also fails if a tile has only some of its 53 gates, if a gate belongs
to no known unit, if no tile gate is found, if a tile never shows a reset or
if no job was checked. Each run prints a ``clock gates:`` line with the
gates found, the jobs checked and the core resets, then ``GATING PASS`` or
``GATING FAIL`` with the reason. The check passes only if every run ends
with ``BENCH PASS`` and ``GATING PASS`` and prints no ``GATING FAIL`` line. A
failed build, a crash or a run that takes more than 900 s fails it.

``make gating-mutants`` shows that the check catches a bad design. It
applies each patch in ``tests/gating/mutants`` to its own copy of the RTL,
one for each power-only survivor of the mutant check, builds the check on
that copy and requires at least one run to print ``GATING FAIL``. It first
runs ``make gating-check`` on the unchanged RTL, which must pass.

TILE_BUSY (release 1.2)
-----------------------

Release 1.2's bench is the 1.1 bench with the patch ``eco/tile_busy/tb.patch``,
which ``make eco-sources`` applies to a copy. It keeps the twelve runs and
adds TILE_BUSY cases to seven of them, listed in the patched
``tb/README.rst``, which also gives the rule by which every TILE_BUSY read
is judged. The review items of the ECO map to them as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Review item
     - Case
     - Run
   * - ECO-2
     - TILE_DISABLE written and TILE_BUSY read back to back, with a job
       offered in each core cycle of the write's last two pclk cycles.
       Both outcomes occur; a tile that reads 0 receives no job later.
     - ``mask``
   * - ECO-3
     - The bit read just after a claim (1) and while the result waits at
       the port under ``res_ready`` = 0 (0), in mid-traffic; every read
       of every run judged over its copy window.
     - ``mask``, all runs
   * - ECO-4
     - A TILE_BUSY read starting in each pclk cycle around a core reset
       of minimum length and of an APB reset, and in the first cycle after
       each; never a value but the copy from before the reset or 0.
     - ``reset_core``, ``reset_apb``, ``reset_both``
   * - (interface)
     - Writes to 0x00C end with ``apb_pslverr``; bits at and above
       NUM_TILES read 0; a full block reads every tile busy.
     - ``directed``, ``backpressure``

The clock-gating check runs the patched bench on the patched RTL
(``make eco-gating-check``), and the patched design's mutant and coverage
checks run in CI (``make ci-bench-eco``).

Layout checks
-------------

These cases are judged on the routed layout, by the sign-off command's ir
check on the top and by ``make flat-timing``. Both are steps of
``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Check
     - Case
     - Pass criterion
   * - Top-level IR drop
     - The top's grid is loaded with its own cells, 1.5 mW for each SRAM,
       and every tile instance at the power of the tile's own run under
       the sustained workload, drawn at its M5 straps with all tiles
       active, fed at 16 um bumps over M9, each rail's bumps on a 50 um
       grid (R-4).
     - Static drop at most 2.0% in the top, and at most 3% with the tile's
       own drop added.
   * - Flat timing at the fast corner
     - Each tile instance with its own parasitics, the spine registers
       clocked early by the tile's insertion delay (DR-7).
     - No hold miss between registers, and none on the paths that cross
       a tile's edge.
