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
