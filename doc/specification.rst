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
into its register first. A job is then discarded with everything else,
and a fill beat is written to the patch buffer.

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
given in the section on the tile schedule. A divide never rounds up to
2^-126 from below, because the quotient of two 24-bit significands cannot
lie that close to a power of two, and a square root never overflows or
underflows.

Hit rule
~~~~~~~~

A root is valid when its rounded t lies in (0, t-max] and its rounded u
and v lie in [0, 1] (-0 counts as 0). If both roots are valid the one with
the smaller t is reported; if their t are equal, the first root (u1) is
reported. A hit returns the root's rounded words unchanged, so u or v can
be -0. A miss returns ``res_hit`` = 0 with t, u and v all +0.

Tile
----

A tile holds one job. ``load`` copies the 608 operand bits and the tag
into the operand registers; the schedule starts in the next cycle and the
result is offered L cycles after that.

Tile ports
~~~~~~~~~~

=============  =====  =====  =================================================
Port           Dir    Width  Meaning
=============  =====  =====  =================================================
core_clk       in     1      core clock, clocked early by the top (see below)
tile_rst_n     in     1      synchronous reset from the spine register
wake           in     1      one cycle before ``load``; opens the root gate
load           in     1      operands and tag are valid in this cycle
operands       in     608    ray words 0 to 6 in bits 223:0, patch words 0 to
                             11 in bits 607:224, word k of each at 32k
tag            in     8      the job's tag
idle           out    1      no job running and no result held
result_valid   out    1      a result is held until taken
result_take    in     1      the collector takes the result in this cycle
result_tag     out    8      tag of the held result
result_hit     out    1      hit flag
result_t       out    32     t, u and v of the held result
result_u       out    32
result_v       out    32
scan_en        in     1      scan shift enable
test_mode      in     1      opens every clock gate
scan_in        in     4      chain inputs
scan_out       out    4      chain outputs
=============  =====  =====  =================================================

``result_valid`` rises L = 134 cycles after the end of the load cycle.
``idle`` falls in the cycle after ``load`` and rises in the cycle after
``result_take``. The dispatcher loads only idle tiles. ``result_hit``,
``result_t``, ``result_u`` and ``result_v`` have no reset and mean nothing
while ``result_valid`` is 0.

The tile's port budgets count from the mean clock arrival at its
registers, which the top aligns with its own registers. The spine's launch
register at the centre and its re-timing register in the channel after
the fourth tile each drive at most about 210 um of M6 wire with repeaters
to the farthest tile they feed, about 150 ps at the slow corner on top of
about 60 ps of clock to output. We budget 400 ps outside the tile for the
spine inputs (``wake``, ``load``, ``operands``, ``tag``, ``tile_rst_n``)
and for ``result_take``, whose flop sits in the channel next to the tile.
The outputs drive the collector's slot multiplexers, which pass up to four
tile positions before the next register, so the tile must deliver them
from flops: the outside budget for every output is 750 ps, which leaves
361 ps for clock to output and the drive to the pin.

Units of the tile
~~~~~~~~~~~~~~~~~

Two FMA pipes, each a radix-4 Booth multiplier with a 3:2 compressor tree
and an aligned addend in stage 1, the wide add and leading-zero count in
stage 2, and normalization, rounding and packing in stage 3. Special
operands are decided in stage 1 and skip to the result flop.

The divide/square-root unit is a radix-4 SRT divider with digits -2 to 2,
a carry-save partial remainder and on-the-fly conversion of the quotient or
root. It retires two digits a cycle, selecting the second digit for all
five possible first digits at once, with an 8-bit remainder estimate (a
7-bit one cannot serve division and square root with one table). A square
root starts from a k/16 estimate of the root taken from the top five bits
of the radicand. Fourteen digits give the 24 bits, a guard bit and a round
bit, and the sign and zero test of the final remainder give the rest. The
cycle counter and ``result_valid`` run on the free clock, and the rest of
the unit sits behind a leaf gate opened by ``issue``, ``busy`` or reset.

The register file holds r0 to r15 in one module, whose cells are fenced in
one placement region that abuts both FMA pipes. Each entry and each
operand word has its own clock gate. The result unit keeps the six
captured root values, its own copies of t-max and the tag, and the result
register. The last capture is written at least one cycle before
``finish``, so the hit rule reads registers only.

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
operand register once the raw value is no longer needed. A write to any
other address is dropped and is not bypassed, so the constants never
change. There are three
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

Tile schedule
-------------

A tile finds where the ray meets the patch with the bilinear patch test of
Reshetov ("Cool Patches: A Geometric Approach to Ray/Bilinear Patch
Intersections", Ray Tracing Gems, chapter 8). Every job runs the same 117
operations, 110 on the FMA pipes and 7 on the divide/square-root unit, in
the same cycles, whatever its operands. The order of the operations fixes
every rounding, so the table below is the arithmetic that the model and the
RTL share.

Formulation
~~~~~~~~~~~

We take the corners relative to the ray origin, q00 = P00 - o and
q10 = P10 - o, and the edges e10 = P10 - P00, e11 = P11 - P10,
e00 = P01 - P00 and f01 = P01 - P11. The ray meets the patch where
a u^2 + b u + c = 0, with

* a = dot(cross(e10, f01), d)
* c = dot(cross(q00, d), e00)
* b = dot(cross(q10, d), e11) - c - a

The discriminant is D = b^2 - 4ac, and h = b + sign(b) sqrt(D) is formed by
one FMA with the copysign control. The two roots are u1 = h / m2a and
u2 = m2c / h with m2a = -2a and m2c = -2c. These are the usual q/a and c/q
with q = -h/2. We moved the factor -2 into the coefficients, so each root
costs one division and nothing else.

For each root we form the point pa = q00 + u e10 on the edge v = 0 and the
edge pb = e00 + u g from v = 0 to v = 1, with g = e11 - e00 computed once.
The hit o + t d = o + pa + v pb then gives, with n = cross(d, pb) and
m = cross(n, pa),

* t = dot(m, pb) / dot(n, n)
* v = dot(m, d) / dot(n, n)

which follows from crossing the hit equation with pb and with d. Both
roots are carried to the end, and the result unit applies the hit rule to
(u1, v1, t1) and (u2, v2, t2).

The operations are written out as follows:

* x - y is FMA(x, +1, y) with the addend negated.
* x * y is FMA(x, y, -0). The -0 addend keeps the sign of a zero product.
* Component i of cross(x, y), with (i, j, k) cyclic, first forms
  p = x_k * y_j and then FMA(x_j, y_k, p) with the addend negated.
* dot(x, y) is FMA(x_z, y_z, FMA(x_y, y_y, x_x * y_x)).
* b is (b1 - c) - a, and D is b*b + a*(-4c). Because of this order a is
  needed one FMA later than c, which saves a cycle in the setup.

Operations
~~~~~~~~~~

Inputs are named ox, oy, oz, dx, dy, dz and p00x to p11z, after the ray
and patch words. In the last column a, b and c are the operands, "-c" is
the negated addend, "-a*b" the negated product and "copysign(a*b, c)" the
product given the sign of c. A name ending in ".p" is the first product of
a cross product component, and ".1" and ".2" are the first two steps of a
dot product.

===  ======  ====  =====  ====  ======  ====================
#    Result  Unit  a      b     c       Operation
===  ======  ====  =====  ====  ======  ====================
1    q00x    FMA   p00x   +1    ox      a*b - c
2    q00y    FMA   p00y   +1    oy      a*b - c
3    q00z    FMA   p00z   +1    oz      a*b - c
4    q10x    FMA   p10x   +1    ox      a*b - c
5    q10y    FMA   p10y   +1    oy      a*b - c
6    q10z    FMA   p10z   +1    oz      a*b - c
7    e10x    FMA   p10x   +1    p00x    a*b - c
8    e10y    FMA   p10y   +1    p00y    a*b - c
9    e10z    FMA   p10z   +1    p00z    a*b - c
10   e11x    FMA   p11x   +1    p10x    a*b - c
11   e11y    FMA   p11y   +1    p10y    a*b - c
12   e11z    FMA   p11z   +1    p10z    a*b - c
13   e00x    FMA   p01x   +1    p00x    a*b - c
14   e00y    FMA   p01y   +1    p00y    a*b - c
15   e00z    FMA   p01z   +1    p00z    a*b - c
16   f01x    FMA   p01x   +1    p11x    a*b - c
17   f01y    FMA   p01y   +1    p11y    a*b - c
18   f01z    FMA   p01z   +1    p11z    a*b - c
19   qnx.p   FMA   e10z   f01y  -0      a*b + c
20   qnx     FMA   e10y   f01z  qnx.p   a*b - c
21   qny.p   FMA   e10x   f01z  -0      a*b + c
22   qny     FMA   e10z   f01x  qny.p   a*b - c
23   qnz.p   FMA   e10y   f01x  -0      a*b + c
24   qnz     FMA   e10x   f01y  qnz.p   a*b - c
25   s00x.p  FMA   q00z   dy    -0      a*b + c
26   s00x    FMA   q00y   dz    s00x.p  a*b - c
27   s00y.p  FMA   q00x   dz    -0      a*b + c
28   s00y    FMA   q00z   dx    s00y.p  a*b - c
29   s00z.p  FMA   q00y   dx    -0      a*b + c
30   s00z    FMA   q00x   dy    s00z.p  a*b - c
31   s10x.p  FMA   q10z   dy    -0      a*b + c
32   s10x    FMA   q10y   dz    s10x.p  a*b - c
33   s10y.p  FMA   q10x   dz    -0      a*b + c
34   s10y    FMA   q10z   dx    s10y.p  a*b - c
35   s10z.p  FMA   q10y   dx    -0      a*b + c
36   s10z    FMA   q10x   dy    s10z.p  a*b - c
37   a.1     FMA   qnx    dx    -0      a*b + c
38   a.2     FMA   qny    dy    a.1     a*b + c
39   a       FMA   qnz    dz    a.2     a*b + c
40   c.1     FMA   s00x   e00x  -0      a*b + c
41   c.2     FMA   s00y   e00y  c.1     a*b + c
42   c       FMA   s00z   e00z  c.2     a*b + c
43   b1.1    FMA   s10x   e11x  -0      a*b + c
44   b1.2    FMA   s10y   e11y  b1.1    a*b + c
45   b1      FMA   s10z   e11z  b1.2    a*b + c
46   b2      FMA   b1     +1    c       a*b - c
47   b       FMA   b2     +1    a       a*b - c
48   m4c     FMA   c      +4    -0      -a*b + c
49   m4ac    FMA   a      m4c   -0      a*b + c
50   D       FMA   b      b     m4ac    a*b + c
51   m2a     FMA   a      +2    -0      -a*b + c
52   m2c     FMA   c      +2    -0      -a*b + c
53   gx      FMA   e11x   +1    e00x    a*b - c
54   gy      FMA   e11y   +1    e00y    a*b - c
55   gz      FMA   e11z   +1    e00z    a*b - c
56   sqrtD   SQRT  D                    sqrt(a)
57   h       FMA   sqrtD  +1    b       copysign(a*b, c) + c
58   u1      DIV   h      m2a           a / b
59   u2      DIV   m2c    h             a / b
60   pa1x    FMA   u1     e10x  q00x    a*b + c
61   pa1y    FMA   u1     e10y  q00y    a*b + c
62   pa1z    FMA   u1     e10z  q00z    a*b + c
63   pb1x    FMA   u1     gx    e00x    a*b + c
64   pb1y    FMA   u1     gy    e00y    a*b + c
65   pb1z    FMA   u1     gz    e00z    a*b + c
66   n1x.p   FMA   dz     pb1y  -0      a*b + c
67   n1x     FMA   dy     pb1z  n1x.p   a*b - c
68   n1y.p   FMA   dx     pb1z  -0      a*b + c
69   n1y     FMA   dz     pb1x  n1y.p   a*b - c
70   n1z.p   FMA   dy     pb1x  -0      a*b + c
71   n1z     FMA   dx     pb1y  n1z.p   a*b - c
72   det1.1  FMA   n1x    n1x   -0      a*b + c
73   det1.2  FMA   n1y    n1y   det1.1  a*b + c
74   det1    FMA   n1z    n1z   det1.2  a*b + c
75   m1x.p   FMA   n1z    pa1y  -0      a*b + c
76   m1x     FMA   n1y    pa1z  m1x.p   a*b - c
77   m1y.p   FMA   n1x    pa1z  -0      a*b + c
78   m1y     FMA   n1z    pa1x  m1y.p   a*b - c
79   m1z.p   FMA   n1y    pa1x  -0      a*b + c
80   m1z     FMA   n1x    pa1y  m1z.p   a*b - c
81   tn1.1   FMA   m1x    pb1x  -0      a*b + c
82   tn1.2   FMA   m1y    pb1y  tn1.1   a*b + c
83   tn1     FMA   m1z    pb1z  tn1.2   a*b + c
84   vn1.1   FMA   m1x    dx    -0      a*b + c
85   vn1.2   FMA   m1y    dy    vn1.1   a*b + c
86   vn1     FMA   m1z    dz    vn1.2   a*b + c
87   t1      DIV   tn1    det1          a / b
88   v1      DIV   vn1    det1          a / b
89   pa2x    FMA   u2     e10x  q00x    a*b + c
90   pa2y    FMA   u2     e10y  q00y    a*b + c
91   pa2z    FMA   u2     e10z  q00z    a*b + c
92   pb2x    FMA   u2     gx    e00x    a*b + c
93   pb2y    FMA   u2     gy    e00y    a*b + c
94   pb2z    FMA   u2     gz    e00z    a*b + c
95   n2x.p   FMA   dz     pb2y  -0      a*b + c
96   n2x     FMA   dy     pb2z  n2x.p   a*b - c
97   n2y.p   FMA   dx     pb2z  -0      a*b + c
98   n2y     FMA   dz     pb2x  n2y.p   a*b - c
99   n2z.p   FMA   dy     pb2x  -0      a*b + c
100  n2z     FMA   dx     pb2y  n2z.p   a*b - c
101  det2.1  FMA   n2x    n2x   -0      a*b + c
102  det2.2  FMA   n2y    n2y   det2.1  a*b + c
103  det2    FMA   n2z    n2z   det2.2  a*b + c
104  m2x.p   FMA   n2z    pa2y  -0      a*b + c
105  m2x     FMA   n2y    pa2z  m2x.p   a*b - c
106  m2y.p   FMA   n2x    pa2z  -0      a*b + c
107  m2y     FMA   n2z    pa2x  m2y.p   a*b - c
108  m2z.p   FMA   n2y    pa2x  -0      a*b + c
109  m2z     FMA   n2x    pa2y  m2z.p   a*b - c
110  tn2.1   FMA   m2x    pb2x  -0      a*b + c
111  tn2.2   FMA   m2y    pb2y  tn2.1   a*b + c
112  tn2     FMA   m2z    pb2z  tn2.2   a*b + c
113  vn2.1   FMA   m2x    dx    -0      a*b + c
114  vn2.2   FMA   m2y    dy    vn2.1   a*b + c
115  vn2     FMA   m2z    dz    vn2.2   a*b + c
116  t2      DIV   tn2    det2          a / b
117  v2      DIV   vn2    det2          a / b
===  ======  ====  =====  ====  ======  ====================

Schedule
~~~~~~~~

The schedule comes from a list scheduler with critical-path priority,
followed by register allocation over addresses 0 to 34. Schedule cycle 0 is
the cycle after the load cycle. Each value holds its address from its write
cycle to its last read, and an address is written again only after the
cycle of that read, since a read in a write cycle sees the new value. The
results t1, v1, t2 and v2 are only captured by the result unit and never
written. Root 1 and root 2 are captured from W2 with codes 1 to 6.

================  ==========  ===========  ===========
Value             Read cycle  Write cycle  Unit
================  ==========  ===========  ===========
D                 35          39           FMA pipe 0
sqrt(D)           39          49           divide unit
h                 49          53           FMA pipe 0
u1                53          63           divide unit
u2                62          72           divide unit
t1                95          105          divide unit
v1                104         114          divide unit
t2                113         123          divide unit
v2                122         132          divide unit
================  ==========  ===========  ===========

The setup is limited by the two FMA pipes, not by its depth. The 50 FMAs
that D depends on take nine dependent steps (36 cycles), but more of
them must start in the first cycles than two pipes can issue, so D can be
read no earlier than cycle 35. The scheduler's report derives this bound by
counting, for every window of cycles, the operations that must both start
and finish in it.
After D the chain runs through the square root, h and u1 (24 cycles), then
through eight dependent FMAs of root 1 (pb, the two steps of n and of m and
the three steps of dot(m, pb), 32 cycles) to the first division in cycle 95.
The four divisions of t and v follow every 9 cycles, the last one writes v2
in cycle 132, and the result unit evaluates in cycle 133. Hence

  L = 39 + 10 + 4 + 10 + 32 + 3 * 9 + 10 + 2 = 134

cycles from the end of the load cycle to the edge at which result_valid
rises. The second root's chain runs nine cycles behind the first and fits
in the gaps.

==========================  ======================
Figure                      Value
==========================  ======================
L                           134 cycles
peak live words             25 of 35 addresses
FMA issue slots used        110 of 268 (41%)
divide unit busy            63 of 134 cycles (47%)
==========================  ======================

Special results
~~~~~~~~~~~~~~~

The tile has no special-case logic. Whatever the operands, the operations
above run and the hit rule decides, so a degenerate case shows up as NaN,
infinity or an out-of-range value in one of the roots.

=====================================  =============================================
Case                                   Outcome
=====================================  =============================================
D < 0                                  sqrt(D) is NaN, so every later value is NaN
                                       and the job misses.
a = 0 (parallelogram)                  u1 = h / 0 is infinite or NaN and root 1 is
                                       invalid. u2 = -2c / 2b is the linear root.
b = 0, D > 0                           h takes the sign of the zero b, so both roots
                                       are still found.
h = 0 (b = 0 and D = 0)                u1 = 0 / m2a is a signed zero or NaN, u2 is
                                       infinite or NaN. A ray tangent at u = 0 can
                                       hit with u = -0.
Two equal roots (D = 0, b not 0)       Both roots are computed. If they round to the
                                       same t, root 1 is reported.
Equal t                                Root 1 is reported. The folded patch in slot 0
                                       gives u = 0.75 and 0.25 at t = 1, and we report
                                       u = v = 0.75.
NaN in any input word                  Every ray and patch word reaches D, so D is NaN
                                       and the job misses. A NaN t-max fails every
                                       comparison.
Infinite input word                    Misses in every vector we ran (inf - inf and
                                       0 * inf give NaN early). t-max = +inf is valid
                                       and accepts every positive finite t.
Subnormal input word                   Read as a zero of the same sign.
Tiny or huge coordinates               Products flush to zero or overflow. Near 2^-60
                                       b*b flushes, D becomes 0 and u is wrong (slot 9),
                                       near 2^100 the job misses (slot 8).
t exactly 0 or negative                Invalid, because t must lie in (0, t-max].
t exactly t-max                        Valid.
u or v exactly 0 or 1                  Valid. A reported u or v may be -0.
Miss                                   hit 0 and t = u = v = +0.
=====================================  =============================================

Directed patches
~~~~~~~~~~~~~~~~

The low slots of the test patch image hold the patches of the directed
jobs. Each job and its case are listed next to the vectors.

========  ==========================================================
Slot      Patch
========  ==========================================================
0         Folded patch with P11 = P00: P00 = (0, 0, 0), P10 = (1, 0, 0),
          P01 = (0, 1, 0). Rays along -z meet it twice at equal t.
1         Unit square in z = 0, so a = 0.
2         Saddle z = uv over the unit square.
3         Slot 0 with P11 = (0, 0, 1), so the two roots have different t.
4         Unit square written with subnormal and -0 words.
5         Unit square with a quiet NaN in P11 z.
6         Unit square with a signaling NaN in P00 x.
7         Unit square with +inf in P10 y.
8         Square of side 2^100.
9         Square of side 2^-60.
10        All four corners equal.
11        Curved patch with moderate twist.
12 to 15  Random patches.
========  ==========================================================

The refill image scales slots 0 to 15 by 2 and lifts them by 0.5 in z, so
the x coordinate of P10 in slot 0 goes from 1.0 to 2.0.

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
in slots, with registers at the re-timing point and at the centre. A tile
with a result puts it into an empty slot as the slot passes. Outer tiles
see a slot first, so each tile counts the cycles its result has waited.
At PATIENCE = 2H cycles, where H = NUM_TILES/2 is the number of tiles in a
half, the tile becomes a candidate. One candidate at a time, chosen
round-robin after the previous one, becomes the holder, and no tile
outside the holder may take a slot until the holder's result is taken.
Once a result has waited PATIENCE cycles, at most 3H - 1 other results of
its half (23 with sixteen tiles) reach the centre ahead of it, however
``res_ready`` behaves. With ``res_ready`` held at 1 a result waits at most
4(H + 1) + 1 cycles (37) between ``result_valid`` and its take. Between
acceptance and delivery the block holds at most four queued jobs, one job
or result in each tile, two results in each collector and two in the
output buffer. The arbiter alternates between the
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

Release 1.2 adds TILE_BUSY at 0x00C, which tells software when a tile
that it has disabled has finished its last job. A tile is busy while the
dispatcher's registered claim on it is set or its idle status, as the
collector returns it, is not yet seen. The 16 busy bits are copied on the
same capture as the counters, into 16 more flops of the holding register
(80 bits in all), each of which loads only on a capture, so a core reset
while the APB side still reads a copy leaves the copy as it was. The APB
side reads them like the counters. The change was made as an ECO on the
routed top of release 1.1 (see the integration notes), so the RTL of
rtl/ is that of 1.1 and the RTL of 1.2 is that of 1.1 with the patches of
``eco/tile_busy`` applied.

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

Sizes and tile count
--------------------

The first synthesis of the full design at the slow corner gave 19,765
cells for the tile (2,662 flops, 2,790 um2) and 11,215 cells for the top's
own logic, the six SRAMs and sixteen tile instances included (4,715 flops).
NUM_TILES x tile + top comes to 327,455 cells at sixteen tiles and 248,395
at twelve, so every allowed count stays below the planned 479,000 and
sixteen comes nearest. NUM_TILES is therefore 16. The tile is smaller than
the estimate of 29,000 cells because the read network and the sequencer
came out small, and we add no logic to reach a size. Scan, clock trees,
buffering and taps add to these figures after layout.

Power and IR drop
-----------------

Static IR drop is at most 3% of the supply per rail, shared out as 1.0%
inside a tile and 2.0% in the top's grid, because the drops of the two
levels add. The top's IR analysis loads its grid with its own cells, 1.5 mW
for each SRAM, and every tile instance at the power measured in the tile's
own run under the sustained workload, drawn at the tile's M5 straps with all
tiles active. Without the tiles' current the top's grid would be judged at
a small fraction of its real load. The top is fed at 16 um bumps over its
M9 straps, each rail's bumps on a 50 um grid, as the floorplan
description places them.

Sign-off
--------

Each level is judged by the sign-off command against the limits of this
specification. Its timing counts coupling capacitance as capacitance to
ground, and none of its checks analyses crosstalk. The project's own
crosstalk estimate therefore joins sign-off as a bound. Each level, in
both modes, must meet setup at SS and hold at TT and FF when every net is
also slowed or sped up by the neighbours whose timing windows meet its
own, as the place-and-route tool reads them from the extracted coupling.
The tool's upper reading, which adds its further sign-off factors, is
recorded with its worst paths, and hold at FF under it is an aim, not a
bound. Noise on quiet nets, coupling onto the clock trees and coupling
between the top's wires and the tiles' wires are not estimated.

Every clock net has a routing rule with at least twice the minimum
spacing (in the tile's leaf nets on M4 and M5), so that switching data
never runs on the track next to a clock wire there.

RTL freeze
----------

The RTL is frozen. The runs through routing and sign-off at both levels
called for no RTL change, and coverage is held to 90% of lines and
branches in CI. The die outline is frozen with it: 1038.96 x 129.87 um
(134,930 um2), an 8:1 rectangle derived in the floorplan description from
the tile at 58% utilization (49.68 x 115.02 um), sixteen tiles with 10 um
channels, the APB strip and the centre region that the patch buffer needs.
From now on an RTL change needs a reason from a report, a review or a
failing test, and is recorded in the runs.
