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
