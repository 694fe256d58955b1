Garfish-BPI specification
=========================

Garfish-BPI intersects rays with bilinear patches for one ray-tracing core
of a GPU. It takes jobs from the traversal unit, looks the patch up in its
own patch buffer, hands ray and patch to one of its tiles and returns the
nearer valid hit. It runs at 900 MHz at the slow corner of ASAP7 (SS,
0.63 V, 100 C) and is built in two levels: the tile ``bpi_tile``, hardened
once and placed NUM_TILES times, and the top ``garfish_bpi``.

Clocks and resets
-----------------

=============  ==========  ========  =====================================
Clock          Port        Period    Domain
=============  ==========  ========  =====================================
core clock     core_clk    1.111 ns  everything but the APB registers
APB clock      pclk        10 ns     APB register block, asynchronous
=============  ==========  ========  =====================================

``core_rst_n`` and ``presetn`` are active low and asynchronous at the
pins. Each passes through a two-flop synchronizer in its own domain, for
assertion as well as release, so every flop of the block sees reset as a
synchronous input and every output changes only on a clock edge. ASAP7 has
no scan flop with an asynchronous reset, so control flops reset
synchronously and pure datapath flops have no reset.

A reset acts in two steps. In the first cycle of the synchronized reset the
port flops drop ``job_ready``, ``fill_ready`` and ``res_valid`` (or
``apb_pready``). One cycle later the logic behind them is reset. A
transfer that completed on the edge before ready or valid fell is taken
into its register first, and is then discarded with everything else.

The synchronized reset is ORed into the enable of every clock gate, root
and leaf, because flops behind a closed gate would otherwise never see a
reset edge. The core reset reaches the tiles through the job spine's
pipeline registers, with one extra register for the four inner tiles of
each half, so every tile leaves reset on the same cycle.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

=============  ======================  ===========================================
Reset          Minimum low time        Covers
=============  ======================  ===========================================
core_rst_n     40 core_clk cycles      synchronizer (2), port step (1), spine
               and 3 pclk cycles       registers (3), one gated edge (1), and the
                                       APB side seeing the core in reset (3 pclk)
presetn        4 pclk cycles           synchronizer (2), port step (1), handshake
                                       return to idle
=============  ======================  ===========================================

Modes
-----

``func`` is normal operation. In ``shift`` both clock ports run at 10 ns,
``scan_en`` and ``test_mode`` are 1, and scan chains shift. Chains never
mix the two clock domains. ``test_mode`` opens every clock gate.

Top-level ports
---------------

See the interface description for every port, its timing and every
collision rule. Field layout:

==================  ============  ==================================
Field               Bits          Contents
==================  ============  ==================================
job_ray[31:0]       origin x      FP32
job_ray[63:32]      origin y      FP32
job_ray[95:64]      origin z      FP32
job_ray[127:96]     direction x   FP32
job_ray[159:128]    direction y   FP32
job_ray[191:160]    direction z   FP32
job_ray[223:192]    t-max         FP32
==================  ============  ==================================

A patch is twelve FP32 words, in this order: P00 (x, y, z), P10 (x, y, z),
P01 (x, y, z), P11 (x, y, z). The patch is the surface
P(u, v) = (1-u)(1-v) P00 + u(1-v) P10 + (1-u)v P01 + uv P11.

A fill writes one slot in three beats. Beat k (``fill_beat`` = k, 0 to 2)
carries words 4k to 4k+3 of the patch, word 4k in ``fill_data[31:0]``.
``fill_data[63:0]`` is written to SRAM 2k and ``fill_data[127:64]`` to
SRAM 2k+1, at address ``fill_slot``. A beat with ``fill_beat`` = 3 is
accepted and discarded.

Arithmetic
----------

All arithmetic is IEEE 754 binary32 with round to nearest, ties to even,
with these rules, which the model and the RTL follow bit for bit:

* A subnormal input is read as a zero of the same sign.
* A result is rounded to 24 significant bits as if the exponent range were
  unbounded. If the rounded magnitude is below 2^-126 the result is a zero
  with the sign of the exact result. If it is 2^128 or more the result is
  an infinity of that sign.
* Every NaN result is the quiet NaN 0x7FC00000. NaN inputs give it too.
* FMA(x, y, z) = x*y + z with one rounding. A zero or subnormal x or y
  makes x*y a zero with the sign x XOR y (after the sign controls). An exact
  zero sum is +0, except that two zero terms that are both -0 give -0.
  Invalid cases (0 * inf, inf - inf) give NaN.
* DIV(x, y) = x / y correctly rounded. x/0 with finite non-zero x is an
  infinity with the XOR of the signs; 0/0 and inf/inf are NaN; x/inf is a
  signed zero.
* SQRT(x) is correctly rounded. SQRT(-0) = -0, SQRT(+inf) = +inf, and a
  negative non-zero x gives NaN.

The FMA pipes take sign controls with each operation: the product may be
negated, the addend may be negated, or the product may take the sign of
the addend (copysign), which forms b + sign(b)*sqrt(D) in one operation.
The addend is negated first, and copysign then copies the sign of the
negated addend. The controls set the sign of zero and infinite products
too.

The order of every operation, from the job's words to t, u and v, is
given in the section on the tile schedule.

Hit rule
~~~~~~~~

A root is valid when its rounded t lies in (0, t-max] and its rounded u
and v lie in [0, 1] (-0 counts as 0). If both roots are valid the one with
the smaller t is reported; if their t are equal, the first root (u1) is
reported. A miss returns ``res_hit`` = 0 with t, u and v all +0.

Tile
----

A tile holds one job. ``load`` copies the 608 operand bits and the tag
into the operand registers; the schedule starts in the next cycle and the
result is offered L cycles after that.

Register space
~~~~~~~~~~~~~~

Every operand of the FMA pipes and the divide unit is read by a 6-bit
address:

=========  ====================================================
Address    Word
=========  ====================================================
0 to 15    register file entries r0 to r15
16 to 22   ray: origin x, y, z, direction x, y, z, t-max
23 to 34   patch words 0 to 11 (P00 x ... P11 z)
40         +0.0 (0x00000000)
41         -0.0 (0x80000000)
42         +1.0 (0x3F800000)
43         +2.0 (0x40000000)
44         +4.0 (0x40800000)
45         +0.5 (0x3F000000)
others     read as +0.0, never used by the schedule
=========  ====================================================

Addresses 0 to 34 are also write targets, so the schedule can reuse an
operand register once the raw value is no longer needed. There are three
write ports: W0 (FMA pipe 0), W1 (FMA pipe 1) and W2 (divide unit). The
schedule never writes one address from two ports in the same cycle; if it
did, W2 would win over W1 and W1 over W0. A read in the cycle of a write
to the same address returns the written value (bypass). ``load`` writes
addresses 16 to 34 and wins over any port.

Timing of operations
~~~~~~~~~~~~~~~~~~~~

An operation issued to an FMA pipe reads its operands in its read cycle R,
whose end loads the pipe's operand flops. The pipe has three stages
(R+1 to R+3); its result flop is loaded at the end of R+3 and written on
its port in cycle R+4, so a dependent operation can read it in R+4.

The divide/square-root unit reads its operands in R, works in R+1 to R+9
whatever the operands, loads its result flop at the end of R+9 and writes
in R+10. Its next operation may be read in R+9 at the earliest.

Latency of a dependent operation, read cycle included: FMA 4 cycles,
divide or square root 10.

Top level
---------

Job path
~~~~~~~~

An accepted job waits in a four-entry queue whose storage is also the
input register. ``job_ready`` is a flop loaded from the occupancy of the
next cycle, with this cycle's accept and dispatch counted, so the queue
never takes a fifth job. The dispatcher gives the head job to the
lowest-numbered idle tile that is not disabled. It reads the six SRAMs of
the patch buffer at ``job_slot``, wakes the tile one cycle ahead, and sends
the ray and patch words (608 bits), the tag and the tile's load strobe out
on the job spine.

The spine is one broadcast bus per half of the row of tiles. It has a
launch register at the centre and one re-timing register between the
fourth and fifth tile of each half. The synchronized core reset travels
with it, and the four inner tiles of each half take their reset through
one extra register, so every tile leaves reset in the same cycle.

Results
~~~~~~~

Each half has a pipelined collector that carries results toward the centre
in slots. A tile with a result puts it into an empty slot as the slot
passes. A tile that has waited for a fixed number of cycles stops the
tiles outside it from using slots until its own result is taken, so no
tile can be starved by its neighbours. The arbiter alternates between the
halves into a two-entry output buffer, so ``res_ready`` drives only local
flops. A result is never dropped: a tile whose result is not taken keeps
it and takes no new job.

Patch buffer
~~~~~~~~~~~~

Six ``fakeram_256x64`` macros behind the ``patch_ram`` wrapper hold 256
patches of 384 bits. SRAM k holds patch words 2k (bits 31:0) and 2k+1
(bits 63:32). The SRAMs are single-ported, so a fill beat and a dispatch
read cannot share a cycle. A beat accepted in cycle n is written in cycle
n+1 ahead of any read, and ``fill_ready`` falls for a cycle after a beat
has made a read wait, so the read goes next. A job therefore sees every
beat accepted in its own cycle or earlier.

The platform's simulation model of the macro ORs a write into the old
word and returns X after an idle cycle. The project has its own model, in
which a write replaces the word and the output holds between reads. The
bench and sign-off use it. The macro's Liberty is a typical view only, so
its instances get a 10% timing derate and every figure that rests on it is
an estimate.

APB register block
~~~~~~~~~~~~~~~~~~

The register block runs on ``pclk`` at the west end of the row. ENABLE and
the per-tile disable mask reach the core domain through two-flop
synchronizers, bit by bit, because a transient mix of old and new bits only
delays a dispatch. Counter reads use a four-phase request and acknowledge
handshake into a holding register in the core domain, which the APB side
reads as qualified data once it sees the acknowledge. Either reset returns
the handshake to idle. The register map is in the interface description.

Cycle budget
------------

=========================================  ======================
Step                                       Cycles
=========================================  ======================
tile schedule L                            see the tile schedule
handoff: collection, free status,          at most 14
dispatch, SRAM read, spine, load
tile interval, L plus handoff              at most 160
acceptance to result without contention    at most 176
=========================================  ======================

Sixteen tiles accept a job every 10 cycles when a tile finishes one every
160 cycles, and twelve tiles every 14 cycles.

Scan and clock gating
---------------------

Every flop but the reset synchronizers is a scan flop. ASAP7's scan flop
(SDFH) has only an inverted output, so the chains invert from flop to flop,
and no scan flop has an asynchronous reset, which is why every reset here
is synchronous. Each tile has four chains. The top strings chain k of
every tile of a half into one chain, and stitches its own core_clk flops
into two chains and its pclk flops into one. Chains stay inside one clock
domain and never end on a synchronizer's first stage.

Clock gates are ICG cells behind the ``clock_gate`` wrapper, opened by
``test_mode``. Each tile has a root gate, which opens one cycle before a
load and closes when the tile is idle with no result held, and leaf gates
for the FMA stages, the divide unit, each register-file entry and each
operand word. The synchronized reset is ORed into every enable.

Power and IR drop
-----------------

Static IR drop is at most 3% of the supply per rail, shared out as 1.0%
inside a tile and 2.0% in the top's grid, because the drops of the two
levels add. The top's IR analysis loads its grid with its own cells, 1.5 mW
for each SRAM, and every tile instance at the power measured in the tile's
own run under the sustained workload, drawn at the tile's M5 straps with all
tiles active. Without the tiles' current the top's grid would be judged at
a small fraction of its real load. The top is fed at bump sites on its M9
straps, modelled on a 50 um grid.
