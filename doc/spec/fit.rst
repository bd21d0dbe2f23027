Track Fit
=========

Each of the four fit engines (``fit_engine``) takes a track candidate of five
or six stubs from the scan, fits a weighted straight line in r-phi (phi
versus r) and in r-z (z versus r), removes the stub with the largest weighted
r-phi residual once, fits again and computes three chi-squares. It follows
the linear regression fitter of the seed filter and linear regression fitter
poster, with the r-z fit taken over the inner (PS) layers only, as in the
poster. An engine accepts one candidate every 16 processing cycles and gives
its ``fitres_t`` exactly 56 cycles after the candidate.

This section gives the integer arithmetic exactly. A model that follows it
step by step gives the same bits as the RTL for every input, including
inputs that no real track produces.

Notation
--------

All values are integers of unlimited width unless a width is given.

* ``v >> s`` is an arithmetic right shift (rounding toward minus infinity)
  when ``s >= 0`` and the exact left shift ``v << -s`` when ``s < 0``.
* ``sat_n(v)`` limits *v* to the *n*-bit two's complement range, -2^(n-1)
  to 2^(n-1) - 1.
* ``bitlen(v)`` of a positive *v* is the number of bits up to and including
  its leading one, so ``2^(bitlen(v)-1) <= v < 2^bitlen(v)``.
* ``|v|`` is the magnitude, and ``|-131072|`` is 131072.

Rounding is always by truncation through ``>>``. Where a step rounds half
up, the half is added explicitly in the formula.

Inputs
------

The candidate (``tcand_t``) carries up to six stubs, one per layer, indexed
by layer *L* (0 to 5), and ``mask`` tells which are present. The stub's own
``layer`` field is not used. A layer is *used* when its ``mask`` bit is set.
Layers 0 to 2 are inner and 3 to 5 outer.

============ ======== ===================
Stub field   Width    LSB
============ ======== ===================
``r``        14 u     2^-7 cm
``phi``      16 s     2^-15 rad
``z``        15 s     2^-6 cm
``bend``     5 s      half strip
``mtype``    1        module type
============ ======== ===================

The reference layer *Lc* is the lowest used layer, and ``phi_c`` and ``z_c``
are its ``phi`` and ``z``. Both are 0 when ``mask`` is 0. For every layer *L*,
used or not::

    x[L] = r[L] - 8192                     (14 s, r about R0 = 64 cm)
    y[L] = sat_16(phi[L] - phi_c)          (16 s, phi LSBs)
    u[L] = z[L] - z_c                      (16 s, z LSBs, never saturates)

Weights
-------

Each stub reads one weight word and one scale word from the weight table at
index::

    bucket  = min(|bend|, 15) >> 1                      (0 to 7)
    index   = {mtype, L[2:0], bucket[2:0]}              (7 bits)

============ ======== ======================= ==============================
Value        Width    Word                    Use
============ ======== ======================= ==============================
``w[L]``     16 u     weight word, 15:0       r-phi fit weight
``v[L]``     16 u     weight word, 31:16      r-z fit weight
``sp[L]``    16 u     scale word, 15:0        r-phi residual scale
``sz[L]``    16 u     scale word, 31:16       r-z residual scale
============ ======== ======================= ==============================

A scale is the inverse resolution, ``s = 2^16 / sigma`` with sigma in input
LSBs, and a weight is normally ``s^2 / 2^16``. The engine does not check that
relation, and both tables are used exactly as loaded.

Before the sums, the weights of each plane are shifted left by a common gain
so that the largest is at least 2^15. A common scale leaves the real-valued
fit unchanged, and it keeps the per-stub products precise for low-momentum
tracks whose weights are all small::

    gain_phi = 16 - bitlen(OR of w[L] over the used layers)      (0 if all are 0)
    gain_z   = 16 - bitlen(OR of v[L] over the used inner layers)    (0 if all are 0)

Both gains are set once from the input ``mask`` and kept for the refit.

Line fit
--------

The same procedure ``FIT`` solves every fit. Its inputs are a set of layers,
a weight per layer ``c[L]`` (``w`` or ``v``), the gain *g*, the abscissa
``x[L]``, the ordinate ``o[L]`` (``y`` or ``u``) and three exponents ``ex``,
``ey`` and ``ew``. It returns the slope *m* and the intercept *b* at r = 64 cm::

    o[L] ~ b / 4 + m * x[L] / 2^14

so *m* has an LSB of 2^-14 ordinate LSBs per r LSB and *b* an LSB of 1/4
ordinate LSB.

Exponents
~~~~~~~~~

The exponents count the magnitude bits of the largest abscissa and ordinate.
The weight exponent ``ew`` scales the weight sum. All three are set once per
plane and used by the first fit and the refit alike::

    ex = bitlen(OR of mb(x[L]))            (0 to 13)
    ey = bitlen(OR of mb(o[L]))            (0 to 15)
    ew = max(0, bitlen(S0) - 17)           (0 to 2)

    mb(v) = v for v >= 0, and ~v (that is -v - 1) for v < 0

For r-phi (``ex_phi``, ``ey_phi``, ``ew_phi``) the OR runs over the used
layers with the ordinate ``y``, and ``S0`` is the first fit's weight sum. For
r-z (``ex_z``, ``ey_z``, ``ew_z``) the OR runs over the used inner layers
with the ordinate ``u``, and ``S0`` is the sum of ``v << gain_z`` over the
used inner layers, before any removal. ``bitlen(0)`` is 0. Because the refit
drops at most one stub, its sums stay within the range of these exponents.

Sums
~~~~

Each abscissa and ordinate is first scaled up to a fixed range, so that the
sums can be normalized by fixed shifts. For every layer of the set::

    xs   = x[L] << (14 - ex)               (-2^14 <= xs < 2^14)
    os   = o[L] << (16 - ey)               (-2^16 <= os < 2^16)
    cw   = c[L] << g                       (16 u)
    a    = cw * xs                         (31 s)
    as   = a >> 13                         (18 s, |as| <= 131070)
    S0  += cw
    S1  += a
    S2  += as * xs
    Sy  += cw * os
    Sxy += as * os

The sums are exact. The RTL forms the first fit by accumulation and the refit
by subtracting the removed stub's own terms, which gives the same integers.

Normalization
~~~~~~~~~~~~~

::

    N0  = S0 >> ew
    N1  = S1 >> (ew + 14)
    N2  = sat_18(S2 >> (ew + 15))
    Ny  = Sy >> (ew + 16)
    Nxy = sat_18(Sxy >> (ew + 17))

``N0``, ``N1`` and ``Ny`` always fit 18 bits, because ``S0 < 2^(17+ew)``,
``|xs| <= 2^14`` and ``|os| <= 2^16``. ``N2`` and ``Nxy`` can exceed the
range by a few LSBs through the truncation of ``as`` and are saturated.

Determinant and numerators
~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    D = N0 * N2 - N1 * N1
    P = N0 * Nxy - N1 * Ny
    Q = N2 * Ny - N1 * Nxy

If ``D <= 0`` the fit is degenerate, and ``m = 0`` and ``b = 0``. Otherwise
the steps below follow.

Reciprocal, slope and intercept
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

*D* is normalized to 17 bits, and its reciprocal ``y0`` is read from a fixed
table of 1024 entries. The numerators are scaled by the same exponent,
multiplied by ``y0``, and then corrected by one Newton step ``t``, which is
the same as multiplying by the refined reciprocal ``y0 * t / 2^16``::

    e  = bitlen(D) - 1                     (0 to 33)
    dn = D >> (e - 16)                     (2^16 <= dn < 2^17)
    y0 = RECIP[dn[15:6]]
    t  = 131072 - ((dn * y0) >> 17)

    Ps = sat_18(P >> clamp(e + ex - ey - 14, 0, 31))
    Qs = sat_18(Q >> clamp(e - ey - 1, 0, 31))
    Pm = sat_18((Ps * y0 + 2^16) >> 17)
    Qm = sat_18((Qs * y0 + 2^16) >> 17)
    m  = sat_18((Pm * t + 2^15) >> 16)
    b  = sat_18((Qm * t + 2^14) >> 15)

    RECIP[i] = (2^33 + (M >> 1)) // M  with  M = 65568 + 64 i,  i = 0 .. 1023

``clamp(v, 0, 31)`` limits *v* to 0 to 31. Real tracks never reach either
limit, and the limits keep the shifters small. ``//`` is integer division.
The table holds ``2^33`` divided by the midpoint of each interval, rounded,
and lies in 65552 to 131008. It is a read-only memory in the image and is not
loaded by the host. The slope saturates near 2^16 (4 ordinate LSBs per r LSB)
and the intercept near 2^17.

Residuals
~~~~~~~~~

The residual and the weighted residual of layer *L* against a fit (*m*, *b*)
with scale *s* are::

    res(L) = sat_18(4 * o[L] - b - ((m * x[L]) >> 12))         (1/4 ordinate LSB)
    q(L)   = sat_18((res(L) * s[L]) >> 14)                      (1/16 sigma)

First fit and removal
---------------------

The first fit is the r-phi fit over the used layers::

    (m1, b1) = FIT(used layers, w, gain_phi, x, y, ex_phi, ey_phi, ew_phi)

``q1(L)`` is the weighted residual of each used layer against it with scale
``sp``. The worst layer *W* is the used layer with the largest ``|q1(L)|``,
and on equal magnitudes the lowest layer. Let *ni* be the number of used
inner layers.

* The removal is refused when *W* is inner and *ni* < 3, because two inner
  stubs must remain for the r-z fit.
* Otherwise the stub on *W* is removed when ``|q1(W)| >= T_rm``, the removal
  threshold from the constants table. The default of 0 removes the worst stub
  of every track, as the requirements ask.

The final layers are the used layers without *W* if it was removed. ``mask``
in the result holds the final layers and ``flags[0]`` is set on a removal.

Refit
-----

::

    (m2, b2) = FIT(final layers, w, gain_phi, x, y, ex_phi, ey_phi, ew_phi)
    (mz, bz) = FIT(final inner layers, v, gain_z, x, u, ex_z, ey_z, ew_z)

The r-z fit uses only the inner layers, because the outer 2S modules measure
z no better than their 5 cm strips. Its sums therefore have at most three
terms.

Chi-squares
-----------

::

    chi2_rphi = sum over final layers of q(L)^2        with (m2, b2), scale sp, ordinate y
    chi2_rz   = sum over final inner layers of q(L)^2  with (mz, bz), scale sz, ordinate u

Both have an LSB of 1/256, in units of the resolution squared.

The bend chi-square compares each final stub's bend with the bend that the
curvature predicts. It uses the curvature of the first fit, so it is computed
while the refit runs::

    rinv1   = sat_18(-m1)                                       (2^-22 rad/cm)
    pb(L)   = (k[mtype, L] * rinv1) >> 18                       (1/16 half strip)
    db(L)   = 16 * bend[L] - pb(L)                              (18 s, never saturates)
    chi2_bend = sum over final layers of db(L)^2               (1/256 half strip^2)

``k[mtype, L]`` is the 16-bit signed bend scale of the constants table, in
half strips per rad/cm of curvature.

Each chi-square becomes a 15-bit feature with an LSB of 1/16::

    f_rphi = min(chi2_rphi >> 4, 32767)
    f_rz   = min(chi2_rz >> 4, 32767)
    f_bend = min(chi2_bend >> 4, 32767)

and the 4-bit code counts the thresholds ``T[j]`` (j = 0 to 14) of the
constants table that the total reaches::

    total     = f_rphi + f_rz + f_bend
    chi2_code = number of j with total >= T[j]

Results
-------

The track parameters are taken from the refit. The curvature is minus the
r-phi slope, so a track that bends toward larger phi has a negative ``rinv``.

=============== ========= ================ =====================================================
Field           Width     LSB              Value
=============== ========= ================ =====================================================
``rinv``        15 s      2^-20 rad/cm     ``sat_15((sat_18(-m2) + 2) >> 2)``
``phi_ref``     15 s      2^-14 rad        ``sat_15((4 * phi_c + b2 + 4) >> 3)``, phi at r = 64 cm
``tanl``        13 s      2^-10            ``sat_13((mz + 4) >> 3)``
``z0``          12 s      2^-5 cm          ``sat_12((4 * z_c + bz - 2 * mz + 4) >> 3)``, z at r = 0
``chi2_code``   4                          as above
``mask``        6                          final layers
``flags``       3                          ``{truncated, capped, removed}``
=============== ========= ================ =====================================================

``slot_tag``, ``order``, ``sector`` and ``cls`` are copied from the
candidate, as are ``truncated`` and ``capped`` into ``flags[2:1]``.

The eight scorer features are 16-bit two's complement values, because the
scorer compares them as signed numbers. Every feature except the first four
is never negative.

========== ==================== ======================================================
Feature    LSB                  Value
========== ==================== ======================================================
0          2^-20 rad/cm         ``rinv``, sign extended
1          2^-14 rad            ``phi_ref``, sign extended
2          2^-10                ``tanl``, sign extended
3          2^-5 cm              ``z0``, sign extended
4          1/16                 ``f_rphi``
5          1/16                 ``f_rz``
6          1/16 half strip^2    ``f_bend``
7          fields               bits 14:13 ``cls``, 12:10 number of final layers,
                                9:8 number of final inner layers, 7 removed,
                                6 removal refused, 5:0 ``min(|q1(W)| >> 4, 63)``,
                                bit 15 zero
========== ==================== ======================================================

Bits 5:0 of feature 7 give the worst first-fit residual in units of the
resolution, whether or not the stub was removed.

Products
--------

Every product has operands of at most 18 bits signed and runs on one
MULT18X18D. A track needs 120 products, of which the engine's 12 multipliers
offer 192 in 16 cycles.

================================ ====================== ======== ==============
Product                          Operands               Count    Step
================================ ====================== ======== ==============
``cw * xs``, ``cw * os``         17 s (16 u) by 17 s    2 a stub sums
``as * xs``, ``as * os``         18 s by 17 s           2 a stub sums
``N0*N2``, ``N1*N1``             18 s by 18 s           2 a fit  determinant
``N0*Nxy``, ``N1*Ny``,           18 s by 18 s           4 a fit  numerators
``N2*Ny``, ``N1*Nxy``
``dn * y0``                      18 s (17 u) by 18 s    1 a fit  Newton step
``Ps * y0``, ``Qs * y0``         18 s by 18 s (17 u)    2 a fit  reciprocal
``Pm * t``, ``Qm * t``           18 s by 18 s (t > 0)   2 a fit  slope, intercept
``m * x``                        18 s by 14 s           1 a stub residual
``res * s``                      18 s by 17 s (16 u)    1 a stub weighted residual
``q * q``                        18 s by 18 s           1 a stub chi-square (refit)
``k * rinv1``                    16 s by 18 s           1 a stub bend prediction
``db * db``                      18 s by 18 s           1 a stub bend chi-square
================================ ====================== ======== ==============

The r-phi sums cover six stubs and the r-z sums three, there are three fits,
six first-fit residuals need two products each, and the refit needs three
products for each of six r-phi and three r-z residuals and two for each of
six bend terms.

Tables
------

The fit tables occupy bus word addresses 0x02100 to 0x023FF. Every engine
receives every write through ``cfg_wr``, whose ``addr`` is the offset from
0x02100. The register bus passes table writes only in the configure state,
when no candidates flow. A write takes effect on the next cycle, and it is
stored whether ``rst`` is asserted or not. Nothing in the tables is
cleared by a reset, so the host must load all of them before the first run.

=============== ======================= ===============================================
Offset          Content                 Word format
=============== ======================= ===============================================
0x000 + index   weight word             31:16 ``v`` (r-z), 15:0 ``w`` (r-phi)
0x080 + index   scale word              31:16 ``sz`` (r-z), 15:0 ``sp`` (r-phi)
0x100 + 8m + L  bend scale ``k[m, L]``  15:0, signed
0x110 + j       chi-square threshold    16:0 ``T[j]``, j = 0 to 14
0x11F           removal threshold       17:0 ``T_rm``
0x120 to 0x2FF  reserved                writes are ignored
=============== ======================= ===============================================

``index`` is ``{mtype, L, bucket}`` as above. Entries for layers 6 and 7 are
never read, and the r-z words of the outer layers are not used either.
Unlisted bits are ignored.

Default values
~~~~~~~~~~~~~~

The default tables follow from the barrel description in
``models/ff/detector.py`` (layer radius *r*, strip pitch *p*, sensor spacing
*d*, PS pixel length 0.15 cm). For layer *L* and bucket *B*, with all lengths
in cm::

    kappa     = (2B + 1) * p / (d * r)                     curvature of the bucket, 1/cm
    momentum  = 0.3 * 3.8 / (100 * kappa)                  GeV
    sigma_ms  = 0.0136 / momentum * sqrt(0.02) * (r - 20) / r
    sigma_hit = sqrt((p / 2)^2 + (2^-9)^2) / sqrt(12) / r
    sigma_phi = sqrt(sigma_hit^2 + sigma_ms^2) / 2^-15     phi LSBs
    sigma_z   = 0.15 / sqrt(12) / 2^-6                      z LSBs

    sp = min(65535, round(2^16 / sigma_phi))     w = min(65535, round(sp^2 / 2^16))
    sz = min(65535, round(2^16 / sigma_z))       v = min(65535, round(sz^2 / 2^16))
    k[m, L] = -round(2 * r * d / p)              for both module types
    T[j]    = round(16 * 2^((j + 1) / 2))         j = 0 to 14
    T_rm    = 0

``round`` rounds to the nearest integer, and no value falls half way.
Entries for layers 6 and 7 are zero.
The bucket's curvature takes the bucket's middle bend, and the scattering
term is a single effective scatterer 20 cm inside the layer. The thresholds
put the code on a logarithmic scale from a total chi-square of 1.4 to 181.
``default_writes()`` in ``tb/unit/fit/fit_ref.py`` produces exactly these
writes.

Engine organization
-------------------

The engine is one pipeline of 56 stages that is scheduled modulo 16. Every
step of a candidate runs at a fixed cycle after ``in_valid``, and its phase
is that cycle modulo 16. Candidates arrive on the 16-cycle grid, so all
candidates in flight, at most four, are at the same phase in every cycle. A
unit can therefore serve several steps, of one candidate or of different
candidates, as long as no two of them have the same phase. Each register is
enabled by a stage strobe (``in_valid`` delayed by one to 56 cycles) and is
read within 16 cycles of being written, before the candidate behind writes
it again. Values that are needed later are copied forward.

Schedule
~~~~~~~~

The table lists every step with the unit it runs on. For a multiplier the
cycle is the one in which its operands are selected into its operand
registers, and the product register follows one cycle later. The other cycles
are those in which the step's result register is written.

=========================================== ============================ ============== ================
Step                                        Unit                         Cycles         Phases
=========================================== ============================ ============== ================
Coordinates, table index, reference stub    capture registers            0              0
Gain codes, magnitude ORs                   gain code memories           1              1
Gains and exponents                         leading-one search           2              2
Weight words (r-phi, then r-z stubs)        block RAM port A             1 to 9         1 to 9
Scale words                                 block RAM port A             10 to 15       10 to 15
``cw * xs``, ``cw * os``                    M0, M1                       3 to 11        3 to 11
``as * xs``, ``as * os``                    M2, M3                       5 to 13        5 to 13
Sums, r-phi stubs then r-z stubs            sum adders                   6 to 15        6 to 15
First fit operands                          walk subtractor, normalizer  12, 13         12, 13
First fit determinant                       M0, M1                       14             14
First fit numerators                        M0 to M3                     15             15
Refit operands of every removal             walk subtractor, normalizer  16 to 27       0 to 11
First fit solve                             solve path                   16 to 24       0 to 8
First fit reciprocal, Newton products       M7 to M9                     20, 22         4, 6
First residuals ``m * x``                   M4 to M6                     25, 26         9, 10
First residuals ``res * s``                 M4 to M6                     27, 28         11, 12
Bend prediction ``k * rinv1``               M4 to M6                     29, 30         13, 14
Bend squares                                M4 to M6                     31, 32         15, 0
Bend scale reads                            bend scale memory            23 to 28       7 to 12
Worst stub and removal                      comparators                  30 to 32       14, 15, 0
Refit operand reads, r-phi then r-z         operand memory               32, 33         0, 1
Refit r-phi determinant, numerators         M0 to M3                     33, 34         1, 2
Refit r-z determinant, numerators           M7 to M10                    34, 35         2, 3
Refit r-phi solve                           solve path                   35 to 43       3 to 11
Refit r-z solve                             solve path                   36 to 44       4 to 12
Thresholds read                             block RAM port B             35 to 49       3 to 15, 0, 1
Thresholds minus bend feature               threshold chain              37 to 51       5 to 15, 0 to 3
Refit reciprocal products                   M7 to M9                     39, 40         7, 8
Refit Newton products                       M7, M8                       41, 42         9, 10
Refit residuals ``m * x``                   M7 to M11                    44, 45         12, 13
Refit residuals ``res * s``                 M7 to M11                    46, 47         14, 15
Refit squares                               M7 to M11                    48, 49         0, 1
Chi-square sums and features                chi-square adders            50 to 52       2 to 4
Chi-square comparisons                      comparators                  53 to 55       5 to 7
Chi-square code, result                     count, output register       55             7
=========================================== ============================ ============== ================

The multipliers carry the 120 products of a candidate as follows.

=========== ======== ==========================================
Multiplier  Products Phases
=========== ======== ==========================================
M0, M1      13 each  1 to 11, 14, 15
M2, M3      11 each  2, 5 to 13, 15
M4 to M6    8 each   0, 9 to 15
M7, M8      14 each  0 to 4, 6 to 10, 12 to 15
M9          10       0, 1, 3, 4, 7, 8, 12 to 15
M10         7        0, 1, 3, 12 to 15
M11         3        0, 12, 14
=========== ======== ==========================================

Every MULT18X18D holds its own product register. M0 to M3 also hold their
operand registers, while M4 to M11 take their operands from fabric registers.
Their residual, rounding and Newton operands come from carry chains on the
products, and with the operand registers inside the multipliers those paths
would end at the multiplier pins, which misses 120 MHz on some seeds. M0 and
M1 keep a fabric copy of the stub operands, because the second products of
the stub sums need them a cycle later.

Shared solve path
~~~~~~~~~~~~~~~~~

All three fits pass through one solve path, which holds the subtractors of
the determinant and numerators, the leading-one search, the two-step
normalizing shifts, the reciprocal table, the Newton step and the rounding.
The first fit enters it at cycle 16, the refit r-phi plane at 35 and the r-z
plane at 36. These are phases 0, 3 and 4, so the three fits never meet in a
stage. The numerators P and Q are formed side by side, because a serial P and Q
would give the r-phi Q and the r-z P the same phase. The exponent ``ex`` is kept
as ``ex - 14`` from the start, so the P shift adds ``ex - ey - 14`` to the top bit
of *D*, and the Q shift adds ``~ey`` (which is ``-ey - 1``) to the same top bit.
Each shift amount then needs one 8-bit adder. The first fit and the
refit r-phi plane read their operands from one register, written at cycles
13 and 32. Their determinant and numerators run on M0 to M3, which are free
of the stub sums at phases 14, 15, 1 and 2. The r-z plane runs on M7 to M10.
The reciprocal and Newton products of all three fits use M7 to M9. Every
barrel shift by a computed amount is split over two cycles, whole bytes
first, and the reciprocal table is one block RAM with one read port. Only bits
24 to 0 of a numerator pass the byte step, together with a flag that bits 35 to
24 of the shifted value equal its sign, which is found on the unshifted value.

Refit operands
~~~~~~~~~~~~~~

While the first fit runs, the refit operands for every possible removal, and
for no removal, are computed one entry per cycle by one subtractor and one
normalizer. The same subtractor and normalizer form the first fit's operands
at cycles 12 and 13, with nothing to subtract. The r-phi stubs and then the
r-z stubs are accumulated on one set of adders. In the cycle that adds the
last r-phi stub, the sum goes into holding registers and the accumulator is
cleared for the first r-z stub, so the adders need no gating of their
feedback. The r-z entries come first (cycles 17 to 20), while the r-z sums are
still in the accumulators, and the r-phi entries follow from the holding
registers (cycles 21 to 27). The subtractors select their minuend inside the
carry chain, so S0, S1 and Sy have no LUT in front of the chain. S2 and Sxy
have one, because the first fit takes them from the adders. Each stub's own
sum terms, 146 bits at their exact widths, wait in a free-running circular
buffer of 16 entries, which is read 4 cycles (r-z) or 14 cycles (r-phi) after
it is written. The first three terms are delayed a cycle to meet the product
terms, so one address serves the whole entry. Three DP16KD of 512 x 36 bits
hold 108 bits of each entry, and distributed memory holds the other 38. The
block RAM reads synchronously, so the read address is formed a cycle ahead,
and the distributed memory reads from the same registered address. The eleven
operand sets go into one distributed memory of 16 entries, the set written *p*
cycles after cycle 17 at entry *p*. The r-phi set is read at cycle 32 and the
r-z set at 33. The next candidate writes entry *p* at cycle 33 + *p*, and a
write takes effect at the end of its cycle, so no entry is overwritten before
it is read.

Widths
~~~~~~

The sums and the solve path are no wider than their ranges. Each stub adds
``cw < 2^16``, ``|a| < 2^30``, ``|cw * os| < 2^32``, ``0 <= as * xs < 2^31``
(``as`` has the sign of ``xs``) and ``|as * os| < 2^33``, which gives the widths
below for six stubs. A removal takes one of the terms away, so the walk stays
within them.

====== ================== =======
Sum    Range              Width
====== ================== =======
S0     below 6 * 2^16     19 u
S1     below 6 * 2^30     34 s
Sy     below 6 * 2^32     36 s
S2     0 to 6 * 2^31      35 s
Sxy    below 6 * 2^33     37 s
====== ================== =======

After normalization ``N0 < 2^17``, because ``S0 < 2^(17 + ew)`` before and after a
removal, and ``0 <= N2 < 2^17``, while ``N1``, ``Ny`` and ``Nxy`` lie in -2^17 to
2^17 - 1. Every product of *D*, *P* and *Q* is then at most 2^34 in magnitude, so
the magnitudes of *D*, *P* and *Q* stay below 2^35 and each is held in 36 bits.

Removal decision
~~~~~~~~~~~~~~~~

The worst stub is found in two steps, layers 0 to 2 one cycle ahead of
layers 3 to 5. The magnitudes are formed on a carry chain as ``(v ^ s) + s``
with the sign *s* as carry-in, and a saturated residual forces the chain to
131071 or 131072. Lane *k* writes the magnitude of layer *k* at cycle 29 and of
layer *k* + 3 at cycle 30 into the same register, so the three pairwise
comparators and the three threshold comparators of the lanes serve both groups.
At cycle 30 they decide the inner winner and record which inner layers reach the
removal threshold. At cycle 31 they compare the outer layers, and three more
comparators test each outer layer against the inner winner. The operand memory
address of the r-phi refit is registered with the decision at cycle 31, because
the memory read is the tail of that path. The r-z address follows at cycle 32.
Only bits 9 to 4 of the worst magnitude and a flag for 2^10 or more are kept,
because feature 7 needs no more.

Residuals and chi-squares
~~~~~~~~~~~~~~~~~~~~~~~~~

Each residual lane forms the offset of its ordinate by the intercept a cycle
before the residual, with the select between its two ordinates inside the
carry chain. The first fit has three lanes and the refit five. The refit
lanes take the five r-phi stubs 0 to 4 in the first cycle of each step and
then the r-z stubs on lanes 0 to 2, which keep their abscissa, and r-phi
stub 5 on lane 3. Lanes 0 to 2 read the r-phi and then the r-z intercept from
one register that follows the solve path a cycle behind. A removed layer
does not enter the refit chi-squares, because its square is not enabled at
the multiplier and is therefore zero. A square at or above 2^19 saturates its
feature by itself, so only its low 19 bits enter the sums and a flag marks
the overflow. The refit weighted residuals are squared without saturation.
A weighted residual beyond 18 bits saturates to a value whose square is 2^34
or more, so the unsaturated one only sets the same flag of its plane, two
cycles later with the square and only while its square is enabled.

The bend squares of layers 0 to 2 (cycle 33) and of layers 3 to 5 (cycle 34)
pass through the same three registers and are added a cycle later to one
sum, which is cleared at cycle 33. The refit squares of lanes 0 to 2 are
added on one set of adders at cycle 50 (r-phi) and again at cycle 51 (r-z),
so the r-z sum needs no adders of its own.

The slope and the intercept of both refit planes each pass through one register,
which takes the r-phi value at cycle 43 and the r-z value at 44. Lanes 0 to 2
read the r-phi slope at cycle 44 and the r-z slope at 45 from it without a
select.

The chi-square thresholds minus the bend feature are formed one per cycle
and shifted into a register chain of fifteen, in any order, because the code
only counts the thresholds that the total reaches. Each is clamped to 0 to
65535 on the way in. This changes no comparison, because ``f_rphi + f_rz``
is at most 65534, and it keeps the comparators at 16 bits. The sum
``f_rphi + f_rz`` is registered with the two features at cycle 52, so the
comparisons start from a register. Five comparators read chain positions 2,
5, 8, 11 and 14 at cycles 53, 54 and 55, and the chain shifts on at cycles 53
and 54, so the comparators see every threshold once. The candidate 16 cycles
behind shifts the chain at the same cycles, so the extra shifts never move its
thresholds. The results are counted as they arrive, and the last five are added
to the count of the first ten on the way into the output register.

Carry chains
~~~~~~~~~~~~

Most adders and subtractors of the engine are instantiated as CCU2C chains
(``fit_carry_add``, ``fit_select_sub``, ``fit_magnitude``) instead of being left
to synthesis. nextpnr adds a feed-in cell below every chain whose carry-in is
connected, constants included, and a feed-out cell above every chain whose last
carry-out has a net, which yosys always gives it. That is two CCU2C, or four
LUT positions, per chain. The hand-made chains avoid part of this in two ways.

* A chain at the bottom of its column takes its carry-in from the placer's
  feed-in cell and has no carry half of its own.
* Related chains are linked into one column. The lower chain's carry-out drives
  the upper chain's carry-in, and the upper chain's lowest half cell ignores it
  and generates its own carry-in, so one pair of feed cells serves both.

The timing analysis cannot tell that a linked carry is ignored, so it sees a
path through the whole column. Chains are therefore linked only in short groups
that end in registers.

=============================== ==================================================
Group                           Chains, from the bottom
=============================== ==================================================
reference differences           phi of layers 0 and 1, 2 and 3, 4 and 5, z of
                                layers 0 and 1
exponent differences            r-phi, then r-z
P and Q shifts                  P, then Q
slope and intercept             slope rounding, then intercept rounding
reciprocal products             ``Ps y0`` rounding, ``Qs y0`` rounding, Newton term
walk                            S0, S1, then Sy
first-fit residual of lane *k*  offset, then residual
first-fit magnitude of lane *k* magnitude, then bend difference
refit residual of lane *k*      offset, then residual
bend sum                        pair, group, then accumulator
chi-square of lanes 0 to 2      lanes 0 and 1, then lane 2
r-phi chi-square                both partial sums, then the sixth stub
track parameters                ``rinv``, ``phi_ref``, then ``tanl``
``z0``                          intercept and reference, then slope
=============================== ==================================================

Every other chain stands alone, among them the accumulators, because their
sums run on into the walk subtractors in the same cycle. The comparators of the
removal decision and of the chi-square code are left to synthesis. Built by
hand, with the carry-in from the feed-in cell and the result taken from a half
cell whose inputs are all constant, they passed the RTL simulations and failed
the netlist simulation.

Counts and sums of a few bits (the bend bucket, the gain minimum, the
exponent shifts, the pointers and the popcounts) are written as gates,
because each of them would otherwise take a carry chain and its two feed cells.

Table memories
~~~~~~~~~~~~~~

The weight words, scale words and chi-square thresholds share one block
memory of 32-bit words, which yosys maps to two DP16KD in true dual-port
mode. Port A takes the host writes and reads one word a cycle in the order
the stub stream needs them.

============ ============ ===========================================
Words        Entries      Read on port A or B
============ ============ ===========================================
weight word  256 + index  A, layer *L* at cycle 1 + *L*, inner layer
                          *L* again at 7 + *L* for the r-z stubs
scale word   index        A, layer *L* at cycle 10 + *L*
threshold    144 + *j*    B, threshold *j* at cycle 35 + *j*
============ ============ ===========================================

The gains are needed at cycle 2, before the weight words have been read.
Each layer therefore has a 16-entry distributed memory of gain codes, which
is written with every weight word and read for all six layers at cycle 1.
The code of a weight *w* is ``16 - bitlen(w)``, and 15 for a zero weight. The
gain of a plane is the smallest code of its used layers. A zero weight then
never makes the gain smaller than the other weights do, and a plane whose
weights are all zero has zero sums whatever its gain.

The bend scales are in one distributed memory, read one a cycle at cycles 23
to 28 in the order of layers 2, 5, 1, 4, 0 and 3 into a free-running shift
chain of six. At cycle 29 bend lane *k* finds layer *k* at position 2k + 1,
and a cycle later layer k + 3 at the same position, so the lanes need no
select. With the reciprocal table and the term buffer, an engine uses six
DP16KD.

Timing and special cases
------------------------

``out_valid`` is asserted for one cycle exactly 56 cycles after each
``in_valid``, with ``out_res`` valid in the same cycle.

A candidate must arrive either a multiple of 16 cycles after the previous
candidate or at least 56 cycles after it. The first candidate after ``rst``
may arrive at any time. The fit issue grid of the specification gives every
engine its grid slots exactly 16 cycles apart, and a change of the slot
timer's phase is accepted only in the configure state, after the last event
has left. A gap of 56 cycles or more leaves nothing in flight, so the next
candidate sets a new phase. Results of candidates that break the rule are
not defined. In simulation an assertion in the engine reports every
``in_valid`` that breaks it, and synthesis leaves the assertion out.

After ``rst`` no result is produced until a new candidate arrives, and a
candidate in flight during a reset is lost.

The arithmetic is defined for any ``mask``, so a candidate with fewer than
five stubs, or none, still gives a defined result. A fit over fewer than two
stubs, or over stubs at one radius, has no line. Truncation in the sums can
leave its ``D`` slightly positive, so its slope and intercept are defined but
meaningless. The same candidate always gives the same result, whatever the
engine and whatever the candidates before it.

Resources
---------

One engine, out of context at 120 MHz (nextpnr ``--out-of-context --placer
static``), uses the resources below. The run record gives the figures of
each seed.

================ ==========
Resource         Per engine
================ ==========
TRELLIS_COMB     6,355
TRELLIS_FF       4,484
TRELLIS_DPR16X4  46
DP16KD           6
MULT18X18D       12
================ ==========
