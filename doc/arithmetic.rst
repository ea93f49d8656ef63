Arithmetic
==========

This chapter fixes every operation, width and rounding of the search. The
reference model (``tb/txs_model_pkg.sv``) implements it line for line, and the
RTL must match the model bit for bit.

Notation
--------

All values are signed two's-complement integers unless stated otherwise.
``rs(x, n)`` is the round-half-up shift ``(x + 2**(n-1)) >> n``, with an
arithmetic right shift. ``btf(w0, a, w1, b)`` is ``rs(w0*a + w1*b, 12)``. The
constants ``c[i]`` are AV1's 12-bit cosines, ``round(4096 * cos(i*pi/128))``,
and ``s[i]`` AV1's 12-bit sines for the 4-point ADST.

====  =====  ====  =====  ====  =====  ====  =====
i     c[i]   i     c[i]   i     c[i]   i     s[i]
====  =====  ====  =====  ====  =====  ====  =====
4     4076   24    3406   44    1931   1     1321
8     4017   28    3166   48    1567   2     2482
12    3920   32    2896   52    1189   3     3344
16    3784   36    2598   56    799    4     3803
20    3612   40    2276   60    401
====  =====  ====  =====  ====  =====  ====  =====

One-dimensional kernels
-----------------------

The kernels are AV1's forward kernels with ``cos_bit`` 12, in AV1's order of
butterflies, so every intermediate rounding is AV1's. ``x`` is the input
vector and ``y`` the output.

DCT4::

  a0 = x0 + x3    a1 = x1 + x2    a2 = x1 - x2    a3 = x0 - x3
  y0 = btf(c32, a0,  c32, a1)
  y2 = btf(-c32, a1, c32, a0)
  y1 = btf(c48, a2,  c16, a3)
  y3 = btf(c48, a3, -c16, a2)

DCT8::

  a0 = x0 + x7   a1 = x1 + x6   a2 = x2 + x5   a3 = x3 + x4
  a4 = x3 - x4   a5 = x2 - x5   a6 = x1 - x6   a7 = x0 - x7
  b0 = a0 + a3   b1 = a1 + a2   b2 = a1 - a2   b3 = a0 - a3
  b4 = a4        b7 = a7
  b5 = btf(-c32, a5, c32, a6)
  b6 = btf(c32, a6,  c32, a5)
  y0 = btf(c32, b0,  c32, b1)
  y4 = btf(-c32, b1, c32, b0)
  y2 = btf(c48, b2,  c16, b3)
  y6 = btf(c48, b3, -c16, b2)
  d4 = b4 + b5   d5 = b4 - b5   d6 = b7 - b6   d7 = b7 + b6
  y1 = btf(c56, d4,  c8, d7)
  y5 = btf(c24, d5,  c40, d6)
  y3 = btf(c24, d6, -c40, d5)
  y7 = btf(c56, d7, -c8, d4)

With ``x4`` to ``x7`` at zero, DCT8 gives DCT4 of ``x0`` to ``x3`` on its even
outputs (``y0, y2, y4, y6`` of DCT8 are ``y0, y1, y2, y3`` of DCT4), with the
same roundings. The RTL may use this.

ADST4 (one rounding at the end)::

  p0 = s1*x0   p1 = s4*x0   p2 = s2*x1   p3 = s1*x1
  p4 = s3*x2   p5 = s4*x3   p6 = s2*x3   q = x0 + x1 - x3
  u0 = p0 + p2 + p5
  u1 = s3*q
  u2 = p1 - p3 + p6
  u3 = p4
  y0 = rs(u0 + u3, 12)
  y1 = rs(u1, 12)
  y2 = rs(u2 - u3, 12)
  y3 = rs(u2 - u0 + u3, 12)

ADST8::

  a0 = x0    a1 = -x7   a2 = -x3   a3 = x4
  a4 = -x1   a5 = x6    a6 = x2    a7 = -x5
  b0 = a0    b1 = a1    b4 = a4    b5 = a5
  b2 = btf(c32, a2, c32, a3)
  b3 = btf(c32, a2, -c32, a3)
  b6 = btf(c32, a6, c32, a7)
  b7 = btf(c32, a6, -c32, a7)
  d0 = b0 + b2   d1 = b1 + b3   d2 = b0 - b2   d3 = b1 - b3
  d4 = b4 + b6   d5 = b5 + b7   d6 = b4 - b6   d7 = b5 - b7
  e0 = d0   e1 = d1   e2 = d2   e3 = d3
  e4 = btf(c16, d4, c48, d5)
  e5 = btf(c48, d4, -c16, d5)
  e6 = btf(-c48, d6, c16, d7)
  e7 = btf(c16, d6, c48, d7)
  f0 = e0 + e4   f1 = e1 + e5   f2 = e2 + e6   f3 = e3 + e7
  f4 = e0 - e4   f5 = e1 - e5   f6 = e2 - e6   f7 = e3 - e7
  g0 = btf(c4, f0, c60, f1)
  g1 = btf(c60, f0, -c4, f1)
  g2 = btf(c20, f2, c44, f3)
  g3 = btf(c44, f2, -c20, f3)
  g4 = btf(c36, f4, c28, f5)
  g5 = btf(c28, f4, -c36, f5)
  g6 = btf(c52, f6, c12, f7)
  g7 = btf(c12, f6, -c52, f7)
  y0 = g1   y1 = g6   y2 = g3   y3 = g4
  y4 = g5   y5 = g2   y6 = g7   y7 = g0

Flipped ADST is ADST of the reversed input (``x[N-1-n]``). Identity is
``rs(x * 5793, 12)`` for four points and ``2 * x`` for eight.

Kernel codes are 0 DCT, 1 ADST, 2 flipped ADST and 3 identity, for row types
and column kernels alike.

Two-dimensional search
----------------------

A block has width ``w`` and height ``h`` (4 or 8 each) and residuals
``r[i][j]`` of 11 bits, row ``i``, column ``j``.

1. Rows. For each row ``i`` and row type ``t``, the ``w``-point kernel ``t``
   is applied to ``8 * r[i][j]``. Each result is saturated to
   ``[-32768, 32767]``, giving ``R_t[i][k]``.
2. Columns. For each row type ``t``, column ``k`` and column kernel ``c``, the
   ``h``-point kernel ``c`` is applied to ``R_t[0..h-1][k]``, and each result
   is shifted by ``rs(y, 3)``, giving the coefficient ``C_tc[m][k]``. No
   saturation is needed: the largest magnitude is 23,170, so a coefficient
   always fits 16 bits.
3. Scores. ``S_tc`` is the sum of ``|C_tc[m][k]|`` over the block's ``w*h``
   coefficients (19 bits unsigned, at most 262,277 as derived under Widths).
4. Pruning. Each combination has the AV1 transform type ``T(c, t)`` of the
   table below. The two survivors are the two smallest keys
   ``{S_tc, T(c, t)}``, compared as one unsigned number, so a tie in the sum
   goes to the lower AV1 type. Survivor 0 has the smaller key.

   ==================  =====  =====  ===========  ========
   column \\ row        DCT    ADST   flip ADST    identity
   ==================  =====  =====  ===========  ========
   DCT                 0      2      5            10
   ADST                1      3      7            12
   flip ADST           4      8      6            14
   identity            11     13     15           9
   ==================  =====  =====  ===========  ========

5. Quantization, for each coefficient ``x`` of a survivor, with the active
   settings ``QSTEP`` (12 bits), ``QSCALE`` (16 bits), ``QROUND`` (12 bits),
   ``LAMBDA`` (16 bits) and ``RATE[0..63]`` (8 bits each), all unsigned::

     a     = |x|                                   (15 bits)
     level = min(((a + QROUND) * QSCALE) >> 16, 4095)
     bits  = RATE[min(level, 63)]
     err   = a - level * QSTEP                     (signed)
     e     = min(|err|, 65535)
     dist  = e * e                                 (32 bits)

   With ``s`` the sign of ``x`` and the XOR taken on bits 14:0, ``a`` is
   ``(x XOR s) + s``, so the product in ``level`` equals
   ``(x XOR s) * QSCALE + s * QSCALE + QROUND * QSCALE``, whose last term
   depends on the settings alone. The RTL may use this.

6. Cost. ``D_s`` is the sum of ``dist`` and ``B_s`` the sum of ``bits`` over
   the survivor's ``w*h`` coefficients (38 and 14 bits). The cost is
   ``J_s = D_s + LAMBDA * B_s`` (39 bits).
7. Decision. The winner is the survivor with the smaller key ``{J_s, T_s}``,
   so equal costs go to the lower AV1 type. The other survivor is the
   runner-up.

Widths
------

Score
~~~~~

A bound on each coefficient gives 64 times 23,170, or 21 bits, but the
coefficients of one block cannot all be that large. The score is bounded
through the L2 norm of the block instead, written ``|v|`` below for a
vector or a whole block.

Every kernel as implemented is ``y = K x + e``, where ``K`` is the linear map
with each constant taken as its fraction of 4096 and ``e`` the error of the
roundings. Each ``rs`` adds at most 1/2, which the later stages of the
butterfly carry on with their own gains. The largest singular value of ``K``
and the bound on ``|e|`` for any input are:

=========  ==============  ===========  ==============
kernel     gain of ``K``   exact gain   ``|e|`` at most
=========  ==============  ===========  ==============
DCT4       1.414084        1.414214     1.00
ADST4      1.414168        1.414214     1.00
identity4  1.414307        1.414214     1.00
DCT8       2.000148        2            2.49
ADST8      2.000033        2            7.40
identity8  2               2            0
=========  ==============  ===========  ==============

Flipped ADST has the gain and error of ADST. Note that the 12-bit constants
put DCT8 and the four-point identity slightly above the exact gains, so a
factor of exactly 2 or the square root of 2 is not a bound. For each step
below, the largest gain ``g`` and error ``E`` among the kernels of the
step's length are taken.

1. Residuals lie in ``[-1024, 1023]``, so ``|r| <= 1024 * sqrt(w*h)``.
2. The rows transform ``8 * r``, so before saturation
   ``|R| <= g_w * 8 * |r| + sqrt(h) * E_w``. Saturation only lowers
   magnitudes, so the bound holds after it.
3. The columns give ``|Y| <= g_h * |R| + sqrt(w) * E_h``.
4. ``rs(y, 3)`` differs from ``y / 8`` by at most 1/2, so
   ``|C| <= |Y| / 8 + sqrt(w*h) / 2``.
5. A sum of ``w*h`` magnitudes is at most ``sqrt(w*h) * |C|``.

=====  ======  =======  =======  ======  ===========
size   ``r``   ``R``    ``Y``    ``C``   score
=====  ======  =======  =======  ======  ===========
4x4    4,096   46,346   65,550   8,196   32,782
4x8    5,793   65,544   131,111  16,392  92,725
8x4    5,793   92,704   131,115  16,393  92,727
8x8    8,192   131,103  262,246  32,785  262,277
=====  ======  =======  =======  ======  ===========

The table gives each bound of the steps above, rounded up, and the score
rounded down, since a score is an integer. Of the 8x8 bound, 262,182.7
comes from the gains and 94.8 from the roundings.

The bound is nearly reached. An 8x8 block of residuals -1024 with identity
rows and columns gives rows of -16,384, columns of -32,768, coefficients of
-4,096 and a score of 64 times 4,096, which is 262,144 or 2^18. The score
therefore needs 19 bits, and 19 bits are enough. The limit is ``SCORE_MAX``
(262,277) in ``txs_pkg``, and ``SCORE_W`` follows from it. The pruner's keys
``{S, T}`` are 23 bits.

Because magnitudes are never negative, no partial sum of a tile exceeds its
score, and one column adds at most 8 times 32,768, which fits 19 bits on its
own. The scorer checks every sum one bit wider than it keeps it, and the
pruner checks every key as it enters the held pair. Either check fails the
simulation on a score above ``SCORE_MAX``.

Distortion and cost
~~~~~~~~~~~~~~~~~~~

These widths follow from the settings, not from the block. ``e`` is at most
65,535 after the clamp, so ``dist`` is at most (2^16 - 1)^2 and fits 32
bits. The clamp can hold for every coefficient at once: with QSCALE 65,535
and QROUND 4,095 every level is at least 4,094, and with QSTEP 4,095 every
``level * QSTEP`` then exceeds ``a`` by far more than 65,535, whatever the
residuals. For 64 coefficients this gives:

=====  ====================  =============================  ====
value  largest               from                           bits
=====  ====================  =============================  ====
D      274,869,518,400       64 * (2^16 - 1)^2, below 2^38  38
B      16,320                64 * 255, RATE all 255          14
J      275,939,049,600       D + 65,535 * 16,320, above      39
                             2^38
=====  ====================  =============================  ====

The settings above, with LAMBDA 65,535 and every RATE at 255, reach all
three at once (the testbench's extremes run uses them), so none of the
widths can be narrowed. The record saturates the cost to 32 bits, but the
decision compares both costs at full width, and two costs above 2^32 can
still differ.

Decision record
---------------

=======  ======  ================================================
bits     name    content
=======  ======  ================================================
31:0     WCOST   winner's cost ``J``, saturated to 0xFFFFFFFF
63:32    RCOST   runner-up's cost, saturated the same way
67:64    WTYPE   winner's AV1 transform type
71:68    RTYPE   runner-up's AV1 transform type
73:72    SIZE    block size code, as ``res_size``
87:74    WBITS   winner's bit count ``B``
95:88    SEQ     record number modulo 256, 0 for the first record after
                 a core reset
=======  ======  ================================================
