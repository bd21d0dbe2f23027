Stub Conversion
===============

Each input link has its own conversion unit (``stub_convert``) in the
processing domain, behind the link's crossing FIFO. For every stub it reads
the module's geometry entry, vectors the point (``r_mod``, ``local_x``) with
a CORDIC to get the global radius and the angle offset, and adds the module
angle and z position. The unit has no multiplier and accepts one item per
processing cycle with a fixed latency of 10 cycles. Items that are not stubs
pass through unchanged with the same latency, so the order is kept.

This document gives the integer arithmetic exactly. If you follow it step
by step, your model gives the same bits as the RTL for every input.

Geometry table
--------------

The table has 512 entries, one per ``module_id``, and is written by the host
through ``geo_wr`` in the configure state. Each entry is two 32-bit words at
word offset ``{module_id, word}`` (``geo_wr.addr[9:0]``).

====== ============ =========================================================
Word   Bits         Content
====== ============ =========================================================
0      31:30        ignored
0      29:14        ``phi_mod``, 16 bits signed, 2^-15 rad
0      13:0         ``r_mod``, 14 bits unsigned, 2^-7 cm
1      31:16        ignored
1      15           ``mtype``
1      14:0         ``z_mod``, 15 bits signed, 2^-6 cm
====== ============ =========================================================

The unit decodes ``geo_wr.addr[9:0]`` only. Word 0 and word 1 are held in
two block RAMs (512 x 30 and 512 x 16 bits), so each link's table takes two
block RAMs. A write takes effect on the next cycle. Because the table is
written only in the configure state, when no stubs flow, the result of a
read and a write of one entry in the same cycle is not defined. A write is
stored whether ``rst`` is asserted or not, and the table contents survive a
reset.

CORDIC arithmetic
-----------------

All values below are integers. ``>>`` is an arithmetic right shift, which
rounds toward minus infinity for negative values.

Start values
~~~~~~~~~~~~

The point is put on a common scale of 2^-15 cm, with the module radius on the
x axis and the strip coordinate on the y axis. The angle accumulator starts
at the module angle with 4 guard bits, plus half an output LSB for the final
rounding::

    x[0] = r_mod << 8                      23 bits unsigned
    y[0] = local_x << 6                    23 bits signed
    z[0] = (phi_mod << 4) + 8              20 bits, modulo 2^20

Iterations
~~~~~~~~~~

The unit runs 17 iterations, *i* = 0 to 16, in vectoring mode, which drives
*y* toward zero::

    d[i]   = +1 if y[i] >= 0, else -1
    x[i+1] = x[i] + d[i] * (y[i] >> i)     for i = 0 to 8
    x[i+1] = x[i]                          for i = 9 to 16
    y[i+1] = y[i] - d[i] * (x[i] >> i)
    z[i+1] = z[i] + d[i] * A[i]            modulo 2^20

A value of exactly zero counts as positive. The *x* update stops after
iteration 8, because the later iterations together would change *x* by less
than 2^-16 of its value. The remaining iterations refine the angle with a
constant *x*, and the gain correction can start while they run. Only the sign
of ``y[16]`` is used, and ``x[9]`` is the final *x*.

No intermediate value overflows, because ``x`` stays below 2^23 and ``|y|``
below 2^22 for every input. The RTL keeps only the bits of ``y[i+1]`` that
some input needs, 23, 22, 20 and 21 bits for *i* = 0 to 3 and ``24 - i``
from *i* = 4 on. ``tb/unit/convert/width_sweep.py`` runs the iterations for
every ``r_mod`` and ``local_x`` and checks these widths.

Arctangent table
~~~~~~~~~~~~~~~~

The angles are in units of 2^-19 rad::

    A[i] = floor(atan(2^-i) * 2^19 + 0.5)

== ========= == ========= == =========
i  A[i]      i  A[i]      i  A[i]
== ========= == ========= == =========
0  411775    6  8191      12 128
1  243085    7  4096      13 64
2  128439    8  2048      14 32
3  65198     9  1024      15 16
4  32725     10 512       16 8
5  16379     11 256
== ========= == ========= == =========

Radius and gain correction
~~~~~~~~~~~~~~~~~~~~~~~~~~

The CORDIC gain of the nine *x* updates is removed with the constant
``G = 39797``, which approximates ``2^16 * prod(1 / sqrt(1 + 2^-2i))`` over
*i* = 0 to 8 (0.6072545) to within 5 x 10^-7. The product is formed with
shifts and adds only::

    39797 * x = 17 * (4 * 9 * 65 * x + x)

The radius is rounded to 2^-7 cm and saturated::

    r = min(16383, (x[9] * 39797 + 2^23) >> 24)

The saturation is reached only when the exact radius rounds to 128 cm,
which needs ``r_mod`` above 127.7 cm.

Angle, z and pass-through fields
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Because ``z[0]`` holds the module angle and the rounding half, the global
angle is taken directly from the top 16 bits of the accumulator, and the
z position is a plain wrapped sum::

    phi = z[17][19:4]                           16 bits signed, 2^-15 rad
    z   = (z_mod + 2 * local_z) modulo 2^15     15 bits signed, 2^-6 cm

This equals ``phi_mod`` plus the rounded CORDIC angle, wrapped to 16 bits.
``layer`` and ``bend`` come from the link stub and ``mtype`` from the
geometry entry.

Output items
------------

=============== =============================================================
Input kind      Output payload
=============== =============================================================
``ITEM_STUB``   ``gstub_t`` {``layer``, ``mtype``, ``bend``, ``r``, ``phi``,
                ``z``}
``ITEM_HEADER`` input payload in bits 47:0, bits 53:48 zero
``ITEM_CAND``   input payload in bits 47:0, bits 53:48 zero
``ITEM_END``    input payload in bits 47:0, bits 53:48 zero
=============== =============================================================

The reserved bits of a stub are dropped. Neither the receiver nor the
conversion checks them.

Timing
------

An item accepted with ``in_valid`` in cycle *t* leaves with ``out_valid`` in
cycle *t* + 10. The unit never stalls and has no ready signal, so every cycle
can carry an item. ``rst`` clears the valid pipeline. Items presented while
``rst`` is asserted are dropped, ``out_valid`` stays low during the reset and
for 10 cycles after it, and an item presented in the first cycle after the
reset is converted normally.

===== ===================================================================
Cycle Step
===== ===================================================================
1     geometry read, item registered
2     table output registered
3     iterations 0 and 1, z position sum
4     iterations 2 and 3
5     iterations 4 and 5, first angle table added
6     iterations 6 and 7
7     iterations 8 and 9, ``x[9]`` final, second angle table added
8     iterations 10 to 12, ``9x`` and ``585x``
9     iterations 13 and 14, ``2341x`` and the product
10    iterations 15 and 16, radius rounding and saturation, output register
===== ===================================================================

The RTL does not add the angles one iteration at a time. It looks up the
sums of the first four and of the next three signed angles in two tables of
the direction bits and adds them to ``z[0]`` in cycles 5 and 7. The first
table also holds the rounding half, so the module angle is added to the
upper 16 bits only. From iteration 7 on, ``A[i]`` is exactly ``2^(19-i)``,
so the last ten directions are added as one binary number in cycle 10. The
result equals ``z[17]`` of the iteration above, modulo 2^20.

The radius keeps only the product bits from 23 up, ``q = (x[9] * 39797) >> 23``,
and rounds them as ``(q + 1) >> 1``. This equals the formula above for every
``x[9]``. When ``q`` is at least 32767 the result is saturated.

Organization and resources
--------------------------

The *x* and *y* steps are carry chains built by hand (``convert_add_sub``).
Each step computes ``(a ^ INVERT_A) + (b ^ (control ^ INVERT_B)) + control``,
where the control is the raw sign bit of the step's *y* input, so neither the
direction nor the operand inversion costs a LUT in front of the chain. This
form needs the carry-in to equal the sign bit, which holds when *y* is kept
inverted after every even iteration and *x* after the odd iterations 1 to 7
(``x[2]``, ``x[4]``, ``x[6]`` and ``x[8]`` are held inverted). The registers
between the iterations therefore do not hold the values of the arithmetic
above, but ``x[9]``, the angle and the outputs are the same. The direction
bits are registered in this raw form, and the angle tables and the last
angle sum undo the inversion.

The steps of one pipeline stage share one physical chain, in the order *y*,
*x* of each iteration. A segment after the first starts with a feed slot
that propagates nothing and generates the segment's own carry-in, so the
carries of the segments are independent. Where a segment ends in a free
half cell, that half holds the feed of the next segment. nextpnr adds a
feed-in and a feed-out cell to every chain, and sharing saves both for every
segment but the first. The other sums are built from the same kind of slots
(``convert_chain``) and continue the chains of the stages.

==================== =======================================================
Chain                Segments
==================== =======================================================
cycle 3              iterations 0 and 1, z position
cycle 4              iterations 2 and 3
cycle 5              iterations 4 and 5, first angle table
cycle 6              iterations 6 and 7
cycle 7              iterations 8 and 9, second angle table
cycle 8              iterations 10 to 12
cycle 9              iteration 13, ``9x`` and ``585x`` (cycle 8), iteration 14
cycle 10             iteration 15, last angle sum and radius rounding
gain                 ``2341x`` and the product (cycle 9)
==================== =======================================================

Note that nextpnr still times the carry path through a feed slot. A
segment is therefore placed only behind segments whose carry-out arrives no
later than its own inputs, which is why the gain adders of cycle 8 sit in
the short chain of cycle 9. The first three iterations skip the low bits in
which both operands are zero (6, 5 and 3 bits, from the 8 and 6 zero bits of
``x[0]`` and ``y[0]``), and those result bits are constants.

Items that are not stubs take their payload through the z position sum, the
last angle sum and the radius rounding. Their slots add when the stub flag
is high and pass the payload bit when it is low, and the stub operands (the
module z, the angle and the gain product) are cleared for these items, so
no output select is needed for bits 44 to 0. The radius chain ends the chain
of cycle 10, so its carry-out leaves through nextpnr's feed-out cell. That
carry, or a product of 2^15 or more, saturates the radius through the
synchronous set of the output register.

The geometry table is declared without a read-write check, because a read
and a write of one entry in the same cycle are not defined. Synthesis then
adds no bypass logic around the block RAMs.

================ ===== ===== ======= ============ ==== ==============================
Build            LUT4  CCU2C DPR16X4 TRELLIS_COMB FF   Out of context, seeds 1 to 3
================ ===== ===== ======= ============ ==== ==============================
``stub_convert`` 40    335   0       748          1066 158.4, 160.8, 158.1 MHz
================ ===== ===== ======= ============ ==== ==============================

The RTL model of a chain is plain arithmetic, so ``tb/unit/convert/run.sh``
also runs its vectors on the synthesized netlist with the yosys cell models
(``synth_ecp5 -nobram``). The run record is ``runs/ooc-rx-convert-area.md``.

Accuracy
--------

Legal geometry has ``r_mod`` of at least 16 cm (2048 LSB), and you should
load no smaller radius. For every legal
``r_mod`` and every ``local_x`` (117,440,512 input pairs) the script
``tb/unit/convert/sweep.py`` compares ``r`` and the CORDIC angle with
``sqrt(r_mod^2 + local_x^2)`` and ``atan(local_x / r_mod)`` in real
arithmetic. The result is recorded in ``runs/ooc-convert-sweep.md``.

================ ======== ====== ============================================
Output           Limit    Worst  Input of the worst case
================ ======== ====== ============================================
``r``            1 LSB    0.639  ``r_mod`` = 16052, ``local_x`` = 3969
``phi``          2 LSB    1.326  ``r_mod`` = 2102, ``local_x`` = 1442
================ ======== ====== ============================================

The errors do not depend on ``phi_mod``, ``z_mod`` or ``local_z``, which
enter only through exact integer sums. Below 16 cm the arithmetic is still
defined as above, but the accuracy is not guaranteed. At ``r_mod`` = 0 and
``local_x`` = 0 every iteration turns the same way and the angle comes out as
57124 LSB instead of zero.
