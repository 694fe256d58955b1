Mutants on the top-level bench
==============================

The first run of the mutant check on the eleven bench runs failed both
bars. The arithmetic survivors sat in single tile instances, for example an
inverted leading-zero count bit in tile 6's second FMA pipe, and the random
and realistic jobs gave each tile only about 100 jobs with coordinates near
1, so few of them reached the paths. The control survivors included the
collector's round-robin holder choice and a ``fill_ready`` term.

=============  ============  ==============  ===========================
Run            all (>= 26)   control (>=14)  bench runs, wall time
=============  ============  ==============  ===========================
first          22 of 30      12 of 20        11 runs, 3.7 s
final          28 of 30      14 of 20        12 runs, 8.6 s
=============  ============  ==============  ===========================

The bench gained a stress run (5,752 jobs on a third patch image with each
axis scaled by its own power of two, exact zeros, deep cancellation and
rounding ties, about 360 jobs a tile), a fairness run that tests every
holder hand-over in both halves, and checks of ``fill_ready``'s low cycles
in every run. The RTL did not change.

Eight mutants survive. Each was run against all twelve runs on its mutated
build and none fails, for these reasons:

* square-root ``below`` without quotient bit 3: the case needs a zero
  remainder with the round bit set, which no exact root of a 24-bit
  radicand gives;
* the west spine's wake for tile 0 stuck at 0, the tile root gate always
  open, the divide unit's gate always open, and an operand word's gate
  without reset: power only, since every flop behind them holds or is
  loaded before it is read;
* the divide unit's ``force_infinity`` loaded every cycle but one: the
  operands are held for the whole operation and the value is read only at
  its last cycle;
* pipe 0 issuing during reset: the stray result is overwritten before the
  first write of the schedule;
* tile 0 picked as holder whatever the search start: needs tiles 0 and 7
  to become candidates in the same cycle, which two loads at least two
  cycles apart never give.

The check is part of ``make ci`` and took 796 s with six cores in the
clean-checkout run of this landing.

Tile survivors
--------------

The tile's mutant check runs the same bench, through the top, and in the
clean-checkout ``make signoff`` run of 7547118 it caught 26 of 30 mutants
and 16 of 20 control mutants (bars 85% and 70%). Eight survive, and none
of them can be shown at the ports:

* the read table's default row, for steps 128 to 255, with pipe 0's
  ``negate_addend`` set: only steps 128 to 134 occur, their issue bit is
  0, and ``negate_addend`` is captured only on an issue;
* the divide unit's rounding with ``least | below`` stuck at 1: it differs
  only on an exact tie, which no quotient or square root of binary32
  operands gives while the result is normal, and subnormal results are
  flushed;
* bit 54 of ``total_plus_one`` stuck at 0 on the FMA adder's branch for a
  positive difference: there the magnitude is at most the product term,
  which is below 2^49, so bits 49 and up are always 0. A Yosys ``sat``
  miter of the adder against the mutant over all operands and controls
  finds no difference, and the same miter finds one when bit 48 is
  forced instead. The twelve bench runs reach this branch 82,828 times;
* ``stage1_valid`` of pipe 0 stuck at 1, the reset term of pipe 1's first
  stage gate and of a register-file entry's gate removed, the tile's root
  gate always open: power only, since the register file takes a pipe's
  result only in the write cycle that the schedule gives, and every flop
  behind these gates is loaded before it is read;
* the divide unit's ``force_zero`` loaded in the wrong phase: the
  operands are held for the whole operation, and the value is read only
  in its last cycle.

The first three were checked by hand: each mutation was applied to a copy
of the RTL and the twelve bench runs, the tile's unit benches and, for the
adder, the FMA unit bench with 180,000 more vectors aimed at that branch
all passed on it.

Proofs of the survivors
-----------------------

``make proofs`` (``tests/proofs``, part of ``make signoff``) compares the
original and the mutated module at their outputs and passes only on a
decided outcome. Each proof has a nearby bad case that must fail, and all
of them do (409 s with at most four threads, on a shared machine).
``make test-unit-mutants`` shows each unit test that answers a survivor
failing on its mutant (5 s).

=============================================  =========================================
Survivor                                       Outcome
=============================================  =========================================
``force_infinity`` loaded in the other phase   proved (miter from reset, issues at least
                                               9 cycles apart, which a separate proof
                                               shows the sequencer keeps)
``force_zero`` loaded in the wrong phase       proved the same way
square-root ``below`` without quotient bit 3   proved by a sweep of all 2^24 square-root
                                               significands
rounding with ``least | below`` stuck at 1     square-root half proved by the same sweep,
                                               divide half by a sweep of all 76,236,820
                                               significand pairs with an exact quotient
                                               (``quotient_tie_always``, 94 s)
pipe 0 issuing during reset                    real difference, listed: after a load in
                                               the last reset cycle, a reset soon after
                                               changes the result fields while
                                               ``result_valid`` is 0
                                               (``issue_in_reset_fields``, 11 s), and no
                                               job result (``issue_after_reset``)
read table default row (steps 128 to 255)      real difference, listed: a reset in steps
                                               128 to 134 changes the result fields for a
                                               cycle while ``result_valid`` is 0
                                               (``default_addend_fields``, 14 s), and no
                                               job result (``default_addend_at_issue``)
tile 0 as holder whatever the search start     killed by the collector's unit test
                                               ``holder_after_tile_0``, still a survivor
                                               of the top-level bench
power-only survivors (clock gates)             caught by the own clock-gating check
                                               (below), outside the sign-off bench
=============================================  =========================================

The two sequencer mutants do show at the tile's ports, which corrects the
tile section above. The specification gives ``result_hit``, ``result_t``,
``result_u`` and ``result_v`` no value while ``result_valid`` is 0
(section Tile ports), and the mutant check counts every output in every
cycle, so both stay survivors of the check with no test that could fail.
The pipe 0 difference was found by a miter of the whole tile, run by hand,
that held every reset for at least 8 cycles and failed in its 16th cycle
(``dprove`` found it by simulation after 180 s). A replay of its inputs on
both tiles, in a scratch bench that is not kept, gives:

.. code-block:: text

   frame  9 req 0 wake 0 load 1 rst 0 | idle 1/1 valid 0/0 ... hit 0/0 t 00000000/00000000
   frame 15 req 0 wake 1 load 1 rst 1 | idle 1/1 valid 0/0 ... hit 0/1 t 00000000/3da5d30d DIFF

Loads in and right after the first reset change the read values, pipe 0
runs its stray operation on them, and the second reset copies its result
into the capture and result registers. The twin bench repeats this with
40-cycle resets. Without a load in the last reset cycle it finds no
difference for this mutant, because the stray operation then reads the
values that the pipe already worked on in reset. A miter of the whole tile
with the result fields masked by ``result_valid`` stayed undecided after
10 minutes for this mutant.

The holder mutant needs tiles 0 and 7 to become candidates in the same
cycle with the search starting after tile 0. The top bench cannot give
that, because its loads are at least two cycles apart, so the mutant check
still counts it as a survivor.

The sweeps rest on one step read from the RTL and not checked with a
tool: the rounding depends only on the low exponent bit and the fraction
for a square root, and only on the two fractions for a divide. The divide
sweep also rests on the divide unit's remainder being zero only for an
exact quotient, which its unit test and the bench check.

Checking the proofs again showed that the two ``force_*`` bad inputs with
issues one cycle early had failed only because the looser environment was
applied to the mutant alone. Applied to both sides they hold, so the bad
inputs now let issues through two cycles early, and fail.

Power-only survivors under the clock-gating check
-------------------------------------------------

The sign-off command's design check refuses a bench that looks inside the
design, so the clock-gate checker left the bench and became an own check,
``make gating-check`` (test plan, Clock gates). It builds the unchanged
bench in Verilator with a probe bound to every clock-gate cell and makes
the twelve runs. ``make gating-mutants`` then applies each power-only
survivor as a source patch from ``tests/gating/mutants`` to a copy of the
RTL and requires the check to fail. The top's survivors sat in one tile
instance, so their patches add a parameter that puts the change in that
tile alone. The tile's survivors go into every tile, as in the tile's own
mutant check.

The check passes on the unchanged RTL in all twelve runs, with 16 gates in
the top and 53 in each of the 16 tiles. The runs check 9,890 jobs against
the gates and see 234 core resets, 143 of them in ``reset_core`` and 80 in
``reset_both``. Every survivor fails the check in all twelve runs:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Survivor
     - Patch
     - First failure in the ``directed`` run
   * - west spine's wake for tile 0 stuck at 0
     - ``spine_wake_tile0``
     - ``tile 0 root gate closed in the cycle before the load`` at tile 0's first load (core cycle 2,597)
   * - tile 9's root gate always open
     - ``root_gate_open_tile9``
     - ``tile 9 root gate opened while idle, and no load followed`` right after the first reset
   * - tile 2's divide unit gate always open
     - ``divide_gate_open_tile2``
     - ``tile 2 divide unit gate open while the tile runs no job``
   * - operand word 12 of tile 13 without its reset term
     - ``word12_gate_reset_tile13``
     - ``tile 13 operand word 12 gate missed edges in a core reset of 45 cycles``
   * - register-file entry r1 without its reset term
     - ``entry1_gate_reset``
     - ``tile 0 register-file entry r1 gate missed edges in a core reset of 45 cycles``, and the same in every tile
   * - pipe 1's first-stage gate without its reset term
     - ``fma1_stage1_gate_reset``
     - ``tile 0 FMA pipe 1 stage 1 gate missed edges in a core reset of 45 cycles``, and the same in every tile
   * - pipe 0's ``stage1_valid`` stuck at 1
     - ``fma0_stage1_valid_high``
     - ``tile 0 FMA pipe 0 stage 2 gate open while the tile runs no job``, and the same in every tile

The reset-term survivors fail at every core reset, so the count of
failures equals the resets seen (234 for the single gate of tile 13, 3,744
for the gates in all 16 tiles).

=======================  ==============================================  ==========
Command                  Result                                          Wall time
=======================  ==============================================  ==========
``make gating-check``    ``GATING PASS 12 runs``                         130 to 134 s
``make gating-mutants``  ``GATING PASS all 7 mutants caught``, with      17.7 min
                         ``make gating-check`` first
=======================  ==============================================  ==========

The Verilator build takes 111 to 120 s of each check on 4 threads, and the
twelve runs 16 s together. The check was also seen to fail when it cannot
judge: on an empty RTL folder (``no RTL``) and on a copy of the RTL whose
``clock_gate`` holds a latch instead of the cell, where every run ends with
``BENCH PASS`` and ``GATING FAIL no tile clock gate found``.

The check runs on the RTL only, in ``make signoff`` and in CI. The
four-state simulator does not run it.
