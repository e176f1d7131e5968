Bitterroot-QRD specification
============================

Bitterroot-QRD is the QR-decomposition MIMO detector of a massive-MIMO radio
SoC. For every subcarrier it takes the 16 x 4 complex channel matrix H and the
received vector y of a 16-receiver, 4-layer link, triangularizes [H | y] by
Givens rotations into R (4 x 4, upper triangular, real non-negative diagonal)
and z = Q^H y, and solves R x = z by back-substitution. The four detected
layers x go to the soft demapper. One instance serves one 100 MHz carrier.

The design is implemented in the ASAP7 predictive kit at 800 MHz (SS corner,
0.63 V, 100 C). It is built as three levels: four copies of one hardened lane
partition (``qrd_lane``, instances ``u_lane0`` to ``u_lane3``), one staging
partition (``qrd_staging``, instance ``u_staging``), and the top
(``qrd_top``). The reference model in ``model/`` is bit-exact and cycle-exact
at the ports and fixes every schedule in this document.

Levels and memories
-------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - SRAMs
   * - top
     - ``qrd_top``
     - 1
     - none
   * - lane
     - ``qrd_lane``
     - ``u_lane0`` to ``u_lane3``
     - 2 x ``fakeregfile_128x64`` (factor buffers), 1 x ``fakeram7_256x32`` (seed table)
   * - staging
     - ``qrd_staging``
     - ``u_staging``
     - 16 x ``fakeram_256x64`` (banks)

All SRAMs are the ASAP7 platform's abstracts behind wrapper modules
(``qrd_factor_ram``, ``qrd_seed_ram``, ``qrd_bank_ram``). The shipped model
of ``fakeregfile_128x64`` does not have the pins of its LEF, so the project
keeps its own model in ``rtl/models/``. The SRAM views are typical-only, so
every timing figure through an SRAM is an estimate.

Number format
-------------

Every sample is a complex pair of 16-bit two's complement integers, real part
in bits 15:0 and imaginary part in bits 31:16 of a 32-bit element. A record
carries one signed 8-bit exponent ``est_exp`` shared by H and y, so the
represented value of an element is its integer times 2^est_exp.

Rounding is to nearest with ties away from zero (RN) in every operation, and
every result is saturated to its word. An arithmetic result is correctly
rounded when it equals RN of the exact value of its operation on its exact
operands. The detector's primitive operations and their rounding points are
given in `Arithmetic`_; the reference model computes each one exactly with
integers and checks the hardware algorithm against it.

Inputs are shifted right by 3 bits with rounding on entry, h' = (h + 4) >> 3
(arithmetic shift), so that R00 of a full-scale record, up to sqrt(32) times
the largest element, fits in 16 bits. The result exponent ``dm_exp`` is the
record's ``est_exp`` + 3, saturated to 127, which is the exponent of R and z.
The layers x = R^-1 z do not depend on the exponent and are given in Q3.12
(value = integer x 2^-12).

Record and beat format
----------------------

A record is 40 beats of ``est_data[63:0]``, two elements a beat (element 2k in
bits 31:0, element 2k+1 in bits 63:32). Beats 0 to 31 carry H in row order:
beat 2i holds (h[i][0], h[i][1]) and beat 2i+1 holds (h[i][2], h[i][3]) for
row i = 0 to 15. Beats 32 to 39 carry y, beat 32+k holding (y[2k], y[2k+1]).
``est_sop`` and ``est_exp`` are valid on beat 0. ``est_last`` on beat 39 of a
record closes the open batch.

A result is one beat of ``dm_data[127:0]`` holding the four layers of one
record, layer j in bits 32j+31 to 32j. Results leave in the order in which
their records arrived.

Data flow
---------

Batches
~~~~~~~

Records are grouped into batches of up to 16 records. Batch k goes to lane
(k mod 4). A batch is closed when its 16th record is complete or when a beat
with ``est_last`` is accepted. A pause in ``est_valid`` without ``est_last``
closes nothing. Record r of a batch is processed as subcarrier r of its lane.
A batch of n < 16 records runs with slots n to 15 idle: their operands are
forced to zero, nothing of theirs is written to the result buffer, and they
give no output.

Staging write
~~~~~~~~~~~~~

The sixteen banks hold one row each: bank i holds row i of H and y[i] of every
staged record, three 64-bit words a row.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 31:0
     - Bits 63:32
     - Written by beat
   * - 0
     - h[i][0]
     - h[i][1]
     - 2i
   * - 1
     - h[i][2]
     - h[i][3]
     - 2i+1
   * - 2
     - y[i]
     - bank 0: ``est_exp`` in bits 39:32, rest zero; other banks: zero
     - 32 + i/2

Beat 32+k writes word 2 of banks 2k and 2k+1 in the same cycle. The banks are
divided into five regions of 16 records (48 words each, 240 of 256 words).
The word address is 48 x region + 3 x record + word. The writer fills one
region at a time. Four regions can be active (one a lane) while the fifth
fills, which takes 3,840 of the 4,096 words. Two regions for every lane would
need 6,144 words, so each lane is double-buffered through this rotation.

A region is free, filling, complete (waiting for its lane), or active (read by
its lane). A complete region becomes active when its lane starts the batch,
and the region that the same lane held until then becomes free in that cycle.

A write that meets a lane read on the same bank waits in a one-entry write
buffer of that bank and is written in the next cycle without a read. Reads of
one bank are at least four cycles apart (see `Lane schedule`_), so the buffer
never holds two writes. An assertion in ``qrd_bank_ram`` fails any cycle with
a read and a write on one bank, and one in the write buffer fails on overflow.

Batch start rule
~~~~~~~~~~~~~~~~

The top's scheduler starts the lane at the rotation pointer when all of these
hold: its batch is complete, the lane reports ``lane_ready`` (enabled, not
running, and its other factor buffer free), and at least Q = 1,396 cycles have
passed since the previous start of any lane. Q is a quarter of the batch
length L = 5,584. The rule keeps the lanes at least four rows apart, so no two
lanes read one bank together.

A lane's round is L + 2 cycles, because the start register and the lane's
``lane_ready`` register each take one edge. The block therefore sustains one
record every (L + 2)/64 = 87.28 cycles when the estimator keeps up, which is
3.0% under the required 90.

Lane
~~~~

A lane runs row-recursive QR over the 16 subcarriers of its batch. Row i of
every subcarrier meets R rows j = 0 to 3 in turn. Subcarrier s owns cycle s of
every 16, and an element that leaves the 16-stage loop comes back to stage 1
exactly 16 cycles later. See `Rotation loop`_ and `Lane schedule`_.

R and z of a batch (14 complex elements a subcarrier, 7 words, 112 of 128)
live in one factor buffer, and the results of back-substitution replace z in
place. The other factor buffer holds the previous batch while its results are
read out. Each subcarrier's incoming row travels round the loop with it in
the loop's stage registers, about 2,000 bits for 16 subcarriers.

Collection
~~~~~~~~~~

The collector in the staging partition takes the results of batch k from lane
(k mod 4), one record at a time, through a two-entry output queue whose head
drives ``dm_*``. A lane waits only at a batch boundary, when its results have
not been taken, and back-pressure then reaches ``est_ready`` through the
region rotation. Nothing is lost.

Arithmetic
----------

The arithmetic of a lane is defined by ``model/lane_math.py``, which computes
every operation with integers exactly as the hardware does. Each call also
computes the exact result independently (with ``isqrt`` and rationals) and
raises an assertion error if the two differ, so every vector that the model
produces is a proof of the algorithm for that operand.

Rotation
~~~~~~~~

For row element b = x[j] (complex) against the pivot a = R[j][j] (real,
0 to 32,767) the generator forms S = a^2 + Re(b)^2 + Im(b)^2 exactly, in 32
bits. It computes rho = 1/sqrt(S) correctly rounded to 18 significant bits and
then

- c = RN(2^15 a rho), 0 to 32,768
- s = RN(2^15 b rho), each part saturated to 32,767
- r = RN(S rho), saturated to 32,767

Each of c, s and r is the product of its exact operand and the rounded rho,
rounded once. Note that c reaches 32,768 (1.0) whenever b is small against a,
so ``out_c`` is an unsigned 16-bit value and the array multiplies it as such.
S = 0 raises the zero flag, and the generator then gives c = 32,768, s = 0
and r = 0, so the row passes the array unchanged without a special case.

The array forms each rotated element as two complex products and their sum,
rounded once and saturated:

- R'[j][k] = RN((c R[j][k] + conj(s) x[k]) / 2^15)
- x'[k] = RN((c x[k] - s R[j][k]) / 2^15)
- R'[j][j] = r

for k = j+1 to 4, where column 4 is z and x[4] is y[i]. x'[4] after j = 3 is
the final residual and is not kept.

Reciprocal
~~~~~~~~~~

Back-substitution uses the same generator with op 1, a = R[j][j] and b = 0.
Then S = R[j][j]^2 and 1/sqrt(S) = 1/R[j][j], so no separate reciprocal
segments are needed and all 256 table words hold reciprocal square root
segments. Op 1 rounds at 16 significant bits instead of 18. The result is a
mantissa ``rho`` in [2^15, 2^16) and a shift in 3 to 18 such that rho
2^-shift is 2^12/R[j][j] correctly rounded to 16 significant bits.
R[j][j] = 0 raises ``out_sat`` and gives rho = 65,535 and shift = 3.

Generator algorithm
~~~~~~~~~~~~~~~~~~~

The method is the one of Fast bit-accurate reciprocal square root, Section 3:
a seed from a piecewise quadratic approximation, one Newton-Raphson step, and
a result that equals the correctly rounded value, which the paper calls bit
accurate in Section 2.1. The Newton step is the first-order iteration of A Fast Divider
Implementation Based on the Newton-Raphson Method Using Parallel Computation
Units, Section 2, in its reciprocal square root form. That paper's higher-order
terms on squaring and cubing units (Sections 3 to 5) are not used. Correct
rounding comes from a residual check on the midpoint, not from extra
iterations.

In the table below every quantity is a non-negative integer unless stated,
and floor() is an arithmetic shift.

.. list-table::
   :header-rows: 1

   * - Stage
     - Step
     - Definition
   * - 2 to 3
     - sum of squares
     - S = a^2 + Re(b)^2 + Im(b)^2, zero flag = (S = 0)
   * - 4
     - normalize
     - e = the largest of 0 to 15 with S 4^e < 2^32, Sn = S 4^e in [2^30, 2^32)
   * - 4
     - table index
     - Sn[31] = 1: index = 128 + Sn[30:24], d = Sn[23:8]; else index = Sn[29:23], d = Sn[22:7]
   * - 5
     - table read
     - word = table[index]
   * - 6
     - seed, first term
     - t = 8 slope - floor(d curve / 2^16)
   * - 7
     - seed
     - y0 = 2^17 + base - floor(d t / 2^18), about 2^33 / sqrt(Sn)
   * - 8
     - Newton, first product
     - u = floor(floor(Sn / 2^8) y0 / 2^15), about 2^26 sqrt(Sn / 2^32)
   * - 9
     - Newton, error
     - eps = floor((2^43 - u y0) / 2^19), signed, about 2^24 (1 - Sn y0^2 / 2^66)
   * - 10
     - Newton, update
     - y1 = 8 y0 + floor(floor(y0 / 2^8) eps / 2^14), about 2^36 / sqrt(Sn)
   * - 11
     - candidate and midpoint
     - op 0: T = floor(y1 / 8), h = 1. op 1: T = 4 floor(y1 / 32), h = 4. M = 2T + h, B = Sn M
   * - 12
     - residual check
     - P = (B M) mod 2^56, inc = P[55], Y = T + h inc
   * - 13
     - outputs
     - see `Generator outputs`_

The table gives each quantity the stage in which the model defines it. The
RTL keeps every product in carry-save form (a sum row and a carry row) across
its stage boundary and adds the rows at the start of the next stage. It
finishes the top bits of y1 in stage 11, forms eps modulo 2^30, forms the
residual product and the c and s products in stage 12, and resolves the
residual's sign in stage 13 together with the increment and the rounding.
Only the outputs of stage 13 are specified, and they are unchanged.

Y is 2^33/sqrt(Sn) correctly rounded to an integer (op 0) or to a multiple of
4 (op 1), in (2^17, 2^18], and rho = Y 2^(e-33). The exponent of S,
floor(log2 S) = 30 - 2e + Sn[31], is known from stage 3 flops at the start of
stage 4 (Sn[31] is the leading bit of the leading nonzero bit pair of S).

The residual check decides whether the exact value y = 2^33/sqrt(Sn) lies
above the midpoint M/2 between T and T + h, which is the case exactly when
Sn M^2 < 2^68. Because y1/8 differs from y by less than 1/2 for every Sn,
M/2 is within 2.5 of y in either op, and Sn M^2 differs from 2^68 by less
than 2^54. The low 56 bits of the product
therefore decide the sign, and bit 55 of P is set exactly when the result
must be incremented. The product is never exactly 2^68 because 1/sqrt(Sn) is either
irrational or a power of two, so no tie occurs. The wide product is split into
B = Sn M (32 x 19 bits) in stage 11 and B M mod 2^56 (51 x 19 bits) in stage
12.

The update of stage 10 uses only the top ten bits of y0, because eps stays
below 2^10 in magnitude. For the table in ``model/lane_math.py`` the seed is
within 2^-16 (relative) of the exact value and y1/8 is within 0.133 of it
over all 3 x 2^30 values of Sn. ``tests/unit/rotgen/check_seed.py`` proves
the bound and the widths above exhaustively for a given table, and every
table that is loaded must pass it.

Seed table
~~~~~~~~~~

Word ``index`` covers x = Sn/2^32 from x0 to x0 + w, with x0 = 1/2 +
(index - 128)/256 and w = 1/256 for index 128 to 255, and x0 = 1/4 + index/512
and w = 1/512 for index 0 to 127. With u = d/2^16 in [0, 1) the seed is
about 2^17 (1 + base/2^17 - 2 u slope/2^17 + u^2 curve/2^19).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:15
     - ``base``
     - 2^17/sqrt(x0) - 2^17 at the segment start, 0 to 131,071
   * - 14:5
     - ``slope``
     - minus the first-order coefficient, in units of 2^-16
   * - 4:0
     - ``curve``
     - second-order coefficient, in units of 2^-19

The coefficients interpolate 2^17/sqrt(x) at the three Chebyshev nodes of
the segment. ``model/seed_table.py`` prints the table as hex, one word a line.

Generator outputs
~~~~~~~~~~~~~~~~~

The generator accepts one operation in every cycle and shows its results 12
cycles later, from flops (stages 2 to 13 of `Rotation loop`_). The table is
written through ``seed_we``, ``seed_addr`` and ``seed_wdata`` only while no
operation is in flight, and an assertion fails a write that meets a table
read. With a_n = a 2^e and b_n = b 2^e (both below 2^16 in magnitude):

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Format
     - Value for S > 0
   * - ``out_c``
     - 16
     - unsigned Q1.15, 0 to 32,768
     - floor((a_n Y + 2^17) / 2^18)
   * - ``out_s_re``, ``out_s_im``
     - 16
     - signed Q1.15
     - RN(b_n Y / 2^18), ties away from zero, saturated to 32,767
   * - ``out_r``
     - 16
     - unsigned, scale of R, 0 to 32,767
     - RN(Sn Y / 2^(e+33)), saturated
   * - ``out_zero``
     - 1
     -
     - S = 0
   * - ``out_rho``
     - 16
     - unsigned, [2^15, 2^16)
     - floor(Y/4), or 2^15 when Y = 2^18
   * - ``out_rho_shift``
     - 5
     - unsigned, 3 to 19
     - 19 - e, or 18 - e when Y = 2^18
   * - ``out_sat``
     - 1
     -
     - op 1 and S = 0

Every output is computed for both ops from the op's own Y. The rotation
outputs of a reciprocal and the reciprocal outputs of a rotation are well
defined but not used. In particular ``out_rho`` of a rotation is the 18-bit
rho truncated to 16 bits and its shift can be 19. For S = 0 the outputs are
c = 32,768, s = 0, r = 0, rho = 65,535 and shift = 3 in both ops.

r is formed without a multiplier. With inc and h from the residual check,
2 Sn Y = B + (2 inc - 1) h Sn, and r = floor((floor((B + (2 inc - 1) h Sn) /
2^(e+33)) + 1) / 2) is an add, a shift by e and an increment.

Back-substitution
~~~~~~~~~~~~~~~~~

rho_j and its shift come from the generator with op 1 on R[j][j]. The
sequence, each line one array operation rounded once and saturated to 16
bits, is:

.. list-table::
   :header-rows: 1

   * - Step
     - Operation
   * - 1
     - x3 = RN(z3 rho3 2^-shift3), in Q3.12
   * - 2
     - t2 = RN(z2 - R23 x3 / 2^12)
   * - 3
     - x2 = RN(t2 rho2 2^-shift2)
   * - 4
     - u1 = RN(z1 - R13 x3 / 2^12)
   * - 5
     - t1 = RN(u1 - R12 x2 / 2^12)
   * - 6
     - x1 = RN(t1 rho1 2^-shift1)
   * - 7
     - u0 = RN(z0 - R03 x3 / 2^12)
   * - 8
     - v0 = RN(u0 - R02 x2 / 2^12)
   * - 9
     - t0 = RN(v0 - R01 x1 / 2^12)
   * - 10
     - x0 = RN(t0 rho0 2^-shift0)

t, u and v are on the scale of z. In steps 2, 4, 5 and 7 to 9 the complex
product is formed exactly and the difference is rounded once. For layer 3,
t is z3.

After each step that forms a layer (1, 3, 6 and 10), a correction pass forms
the remainder e = 2^12 t - x R[j][j] exactly for each component and moves x
by one LSB in the direction of e where 2e exceeds R[j][j] in magnitude, or
where it equals R[j][j] in magnitude and the move is away from zero (x >= 0
for e > 0, x <= 0 for e < 0).
The 16-bit reciprocal is within 2^-16 of 2^12/R[j][j], so the product is
within one LSB of the quotient and one pass makes each layer the correctly
rounded quotient RN(2^12 t / R[j][j]), saturated. The fourteen passes fit in
the sixteen of the back-substitution phase. A layer with R[j][j] = 0 keeps
its saturated product and gets no correction pass.

Flag j of ``dm_flags`` is raised when R[j][j] = 0, when the correction of
layer j would move a component beyond the 16-bit range, or when any of the
steps that form t, u or v of layer j saturates. A flag says only that the
layer's own arithmetic was limited. A layer computed from a flagged layer
does not raise its own flag for that reason.

Model functions
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Function
     - Result
   * - ``entry(v)``
     - (v + 4) >> 3
   * - ``seed_table()``
     - the 256 table words
   * - ``rotgen(op, a, b_re, b_im, table)``
     - dict of ``c``, ``s_re``, ``s_im``, ``r``, ``zero``, ``rho``, ``rho_shift``, ``sat`` (the generator ports)
   * - ``array_rot(c, s, R, x)``
     - (R', x'), complex values as (re, im)
   * - ``qr_row(R, row, table)``
     - one row of five elements rotated into R (4 x 5, column 4 is z)
   * - ``bs_step(acc, r, x)``
     - (RN(acc - r x / 2^12), saturated)
   * - ``bs_layer(t, rho, shift)``
     - RN(t rho 2^-shift), saturated
   * - ``bs_correct(t, x, pivot)``
     - (corrected x, saturated)
   * - ``back_substitute(R, table)``
     - ([x0, x1, x2, x3], flags)
   * - ``process_batch(records, count, table)``
     - the ``count`` results of a batch, each with ``x``, ``flags`` and ``exp``

Rotation loop
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - operand select (array bypass, factor buffer word, or incoming element from staging)
   * - 2 to 3
     - squares, sum, leading-zero count, zero flag
   * - 4
     - normalize, exponent, table index (the ECO's floor goes here)
   * - 5
     - seed table read, output registered at the macro
   * - 6 to 7
     - quadratic seed from the segment's coefficients
   * - 8 to 10
     - one Newton step
   * - 11 to 12
     - rounding, with a residual check for correct rounding
   * - 13
     - c, s and r (or rho)
   * - 14 to 15
     - array multiply, then add and round
   * - 16
     - write-back, and bypass to stage 1

The loop is exactly 16 cycles. Closure may move logic between stages but may
not add one.

Context store
~~~~~~~~~~~~~

Each slot's 208-bit context travels with it round the loop. Stages 2 to 11
do no work on it, so the context is not copied from one stage to the next
there. It is written from ``ctx[1]`` into a store of ten entries, one entry a
cycle in turn, and read into ``ctx[12]`` from the entry that is written at the
same edge. That entry was last written ten cycles before, so ``ctx[12]``
holds ``ctx[1]`` eleven cycles late, exactly as a shift register of ten
stages would, and the schedule and the loop's 16 cycles are unchanged.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Clocked
     - Function
   * - ``ctx[1]``
     - 208
     - every cycle
     - context after operand select
   * - ``ctx_store[0]`` to ``ctx_store[9]``
     - 208 each
     - when its turn comes, once in ten cycles
     - complement of ``ctx[1]``
   * - ``store_turn``
     - 10
     - every cycle
     - one-hot turn, entry 0 after reset, rotating by one a cycle
   * - ``ctx[12]``
     - 208
     - every cycle
     - the turn's entry, through a one-hot AND-OR select

Each entry is written under its own clock gate, inferred from its turn bit,
so 208 of the store's 2,080 flops are clocked in a cycle, where the ten
stages clocked all of them. The entries hold the complement, so that an
entry's D pin takes ``ctx[1]``'s QN output and its QN output feeds the
select without an inverter either side. ``ctx[12]`` stays a register, so
stage 13's operand select keeps its timing and the select adds its delay to
the stage 12 path only.

The entries' clock gates and their branches put the entries behind the
ungated ``ctx[1]`` flops that write them. The clock tree stage therefore feeds
each store gate from higher in the tree until its entries' mean arrival is no
later than ``ctx[1]``'s, rather than leaving the hop to hold repair (floorplan
document, Clock tree and routing).

Generator operands
~~~~~~~~~~~~~~~~~~

The rotation generator is used by the slots that carry a rotation or a
reciprocal, 12,256 of the 67,033 cycles of the workload's steady state in lane
0. Its operand registers ``generator_op_1``, ``generator_a_1`` and
``generator_b_1`` load only in those slots and hold their value otherwise, so
the generator's twelve stages see no new data between them. The generator's
valid bit ``generator_valid_1`` still loads every cycle. Its outputs are read
only in the slots that used it (``rotation_13``, ``reciprocal_13``, the write
of r and the layer flag), so the port traces are unchanged. The stage
registers inside the generator are clocked every cycle, as before, because the
ECO's floor reads the normalize stage's registers as next-state registers.

Lane schedule
-------------

A lane's batch takes exactly L = 5,584 cycles from the cycle after its start,
counted as batch cycles 0 to 5,583.

.. list-table::
   :header-rows: 1

   * - Batch cycles
     - Phase
   * - 0 to 191
     - preload of row 0: 48 reads of bank 0, read k at cycle 4k (record k/3, word k mod 3)
   * - 192 to 5,311
     - QR: rows 0 to 15, 320 cycles (20 passes of 16 cycles) each
   * - 5,312 to 5,567
     - back-substitution: 16 passes
   * - 5,568 to 5,583
     - drain of the loop

During row i (i = 0 to 14), the lane reads the 48 words of row i+1 from bank
i+1 at batch cycles 192 + 320i + 112 + 4k, k = 0 to 47, into its row buffer.
Reads of one bank are thus four cycles apart, and a lane reads only the bank
of the row that it will work on next.

A row's 20 passes, for every subcarrier, are (rot j is the rotation of R row
j, G marks the generator's pass):

.. list-table::
   :header-rows: 1

   * - Passes
     - Work
   * - 1 to 8
     - G rot0 with x1' in pass 1, then R01', x2', R02', x3', R03', x4', R04'
   * - 9 to 14
     - G rot1 with x2'' in pass 9, then R12', x3'', R13', x4'', R14'
   * - 15 to 18
     - G rot2 with x3''' in pass 15, then R23', x4''', R24'
   * - 19 to 20
     - G rot3 in pass 19 (residual not kept), R34' in pass 20

The pass order inside a row and the use of the 16 back-substitution passes
are the lane's own, as long as each element is computed as in
`Arithmetic`_.

Size
----

``ARRAY_WIDTH`` is 2, two complex multiply-adds a lane, which give one rotated
element a cycle. Width 1 would take about 520 cycles a record and miss the
90-cycle goal, and width 3 only adds cells, so 2 is the smallest width that
meets the throughput. The model and the RTL take the width as a parameter, and
the RTL builds width 2 only. The first estimate of 132,000 cells is therefore
corrected to the measured size below, with no logic added or removed to
approach it. The SRAM count is unchanged at 28.

.. list-table::
   :header-rows: 1

   * - Level
     - First estimate
     - Corrected plan, synthesized (``98dc1c5``)
     - Routed (run r3)
   * - ``qrd_lane``, each
     - 26,000
     - 64,944
     - 74,810
   * - ``qrd_lane``, four instances
     - 104,000
     - 259,776
     - 299,240
   * - ``qrd_staging``
     - 19,000
     - 11,662
     - 24,555
   * - ``qrd_top`` (own logic)
     - 9,000
     - 831
     - 2,666
   * - Total
     - 132,000
     - 272,269
     - 326,461

The synthesized figures are the flat netlists of ``flow/synth/synth.tcl``
with the Makefile's settings at commit ``98dc1c5``. The partitions' netlists
are cell for cell those that run r3 placed. The routed figures are those of
``make report-routed`` on run r3 (flow scripts of ``c6ed188``), and the lane's
one layout is placed four times. Fillers, taps and decaps are not counted.

Where the cells go
~~~~~~~~~~~~~~~~~~

The breakdown was obtained by running ``flow/synth/synth.tcl`` on commit
``98dc1c5`` with ``--keep-hierarchy`` added to ``read_slang`` and ``flatten``
left out, counting every unit with ``stat -top``, and scaling each unit's cells
by the ratio of the flat count to the hierarchical one (0.984 for the
partitions, 0.899 for the top). The hierarchical netlists are larger because
constants and equal registers are not merged across unit boundaries. Flops
and inverters are counted in the hierarchical netlists without scaling, and
the total rows give the flat figures. Unit cells are rounded to tens.

ASAP7's scan flop ``SDFH`` has only a QN output, so synthesis maps every flop
to ``DFFHQN``, which the scan swap can replace one for one. Where the logic
needs the true output, an inverter follows QN. ABC merges that inverter into
the next gate for some flops, and the last column counts the inverters that
remain directly on a QN output. They are part of the synthesized count.

.. list-table:: ``qrd_lane``
   :header-rows: 1

   * - Unit
     - Instance
     - Cells
     - Flops
     - Inverters on QN
   * - Loop context, control and operand select
     - ``u_loop`` (own logic)
     - 9,950
     - 3,888
     - 3,399
   * - Rotation generator with residual check
     - ``u_loop.u_rotgen``
     - 29,210
     - 1,943
     - 1,269
   * - Multiply-add array
     - ``u_loop.u_array``
     - 17,880
     - 305
     - 235
   * - Row buffer
     - ``u_row_buffer``
     - 4,540
     - 2,240
     - 2,240
   * - Result presenter
     - ``u_presenter``
     - 2,200
     - 620
     - 247
   * - Register block and ring stop
     - ``u_regs``, ``u_ring_stop``
     - 700
     - 189
     - 145
   * - Schedule
     - ``u_schedule``
     - 270
     - 64
     - 59
   * - Partition glue
     - ``qrd_lane`` (own logic)
     - 190
     - 2
     - 2
   * - Total, flat
     -
     - 64,944
     - 9,207
     - 7,316

The loop context is 208 bits a slot in each of the 16 stages, 3,324 flops
after synthesis removes four constant bits, and 176 more flops carry each
slot's control. The rotation generator is the largest unit because its
reciprocal square root is correctly rounded. After the Newton step it forms
both root candidates and their residual products (``u_product`` and
``u_residual``, about 5,300 cells) and selects by the residual's sign in stage
13. The row buffer keeps its 2,240 bits in flops, and every one of them has an
inverter on QN. Of the lane's 13,444 inverters, 7,316 sit directly on a flop
output.

.. list-table:: ``qrd_staging``
   :header-rows: 1

   * - Unit
     - Instance
     - Cells
     - Flops
     - Inverters on QN
   * - Writer
     - ``u_writer``
     - 660
     - 211
     - 156
   * - Bank glue (16 write queues and SRAM wrappers)
     - ``g_bank[*].u_buffer``, ``g_bank[*].u_ram``
     - 3,810
     - 1,168
     - 16
   * - Bank-to-lane crossbar
     - ``u_crossbar``
     - 4,680
     - 416
     - 416
   * - Collector and result queue
     - ``u_collector``
     - 1,260
     - 291
     - 149
   * - Region rotation
     - ``u_rotation``
     - 290
     - 64
     - 27
   * - Register block and ring stop
     - ``u_regs``, ``u_ring_stop``
     - 950
     - 187
     - 143
   * - Partition glue
     - ``qrd_staging`` (own logic)
     - 10
     - 1
     - 1
   * - Total, flat
     -
     - 11,662
     - 2,337
     - 860

.. list-table:: ``qrd_top`` (own logic)
   :header-rows: 1

   * - Unit
     - Instance
     - Cells
     - Flops
     - Inverters on QN
   * - Ring stop
     - ``u_ring_stop``
     - 380
     - 122
     - 81
   * - Register block
     - ``u_regs``
     - 160
     - 32
     - 32
   * - Lane schedule
     - ``u_schedule``
     - 270
     - 49
     - 43
   * - Reset synchronizers and glue
     - ``u_core_rst_sync``, ``u_ring_rst_sync``, ``qrd_top``
     - 20
     - 8
     - 5
   * - Total, flat
     -
     - 831
     - 209
     - 142

From synthesis to routing
~~~~~~~~~~~~~~~~~~~~~~~~~

The partitions' growth was counted by instance name and master in the run r3
databases after the floorplan, detailed placement, global routing and the
final stage.

.. list-table::
   :header-rows: 1

   * - Step
     - ``qrd_lane``
     - ``qrd_staging``
   * - Synthesized
     - 64,944
     - 11,662
   * - Scan swap
     - 0
     - 0
   * - Placement repair (buffers inserted less those of synthesis removed)
     - +4,000
     - +2,173
   * - Clock tree, with its load cells
     - +2,144
     - +618
   * - Hold buffers, clock tree and global routing
     - +2,438
     - +9,735
   * - Hold buffers, ECO stage
     - +1,299
     - +322
   * - Other repair
     - -15
     - +45
   * - Routed
     - 74,810
     - 24,555

The scan swap replaces 9,197 of the lane's 9,207 flops and 2,327 of the
staging partition's 2,337 with ``SDFH`` of the same drive, and leaves the
synchronizer stages as they are. It adds no cell, because the inverters behind
QN are already in the synthesized netlist. Each hold buffer was traced to the
first flop or SRAM pin that it feeds. In the lane about 2,960 of the 3,737
delay scan-in paths between chain neighbours. In the staging partition about
6,450 of the 10,057 sit ahead of the banks' input pins, and these account for
most of that partition's growth.

The top grows from 831 to 2,666 cells. Run r3 inserted 1,093 hold buffers
there (190 after the clock tree, 856 after global routing and 47 in the ECO
stage). The other 742 are port buffers, clock tree and repair buffers, which
were not counted apart because the top's run r3 database has since been
rebuilt.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Holds
   * - ``clk``
     - ``clk``
     - 1.25 ns
     - 10 ns
     - datapath, SRAMs, schedule, staging, registers
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns
     - 10 ns
     - register ring stops

The two clocks are asynchronous. Setup uncertainty is 35 ps and hold
uncertainty 8 ps in both modes, with 5% on-chip variation. ``func`` holds
``scan_en`` at 0 and ``shift`` holds it at 1.

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are active low and asserted asynchronously with the clocks
running. Each goes through a two-flop synchronizer in the top (asserted
asynchronously, released on the second clock edge), and the top then drives
a registered reset (``core_rst``, ``ring_rst``, active high) into each
partition, which registers it once more before use. All other flops reset
synchronously or not at all, because the ASAP7 scan flops have no
asynchronous reset.

A domain's logic is in reset at every edge at which its partition-level reset
register is high. ``est_ready``, ``dm_valid``, ``ring_in_ready`` and
``ring_out_valid`` are gated at the port by a copy of that register, so no
port accepts or offers a transfer at an edge where the logic behind it is in
reset. With ``rst_n`` falling between edges n and n+1, the top's register
rises at edge n+1, the partitions' at edge n+2, the logic is in reset from
edge n+3, and no transfer happens from edge n+3 on. With ``rst_n`` rising
between edges m and m+1, the first edge out of reset is m+5. The lanes are
then disabled, so ``est_ready`` rises only after the host has enabled lane 0.

A ``clk`` reset returns registers, lanes, regions and results to their reset
state. The seed tables keep their contents. A ring access that meets a
``clk`` reset completes with an error status, so the ring never hangs. A
``ring_clk`` reset clears only the ring stops. Registers and datapath run
on.

Crossings
---------

Every configuration and status register lives in the ``clk`` domain behind
its partition's ring stop. A ring stop reaches its registers through a request
toggle and a two-flop synchronizer, and an acknowledge toggle back, with the
address and data held stable by the sender (scheme ``qualified``). Read data
returns with the acknowledge in the same way.

Both toggles and their synchronizers are cleared whenever either domain is in
reset, because each domain's reset is also synchronized into the other domain.
Neither side starts an access until both resets have been released, and the
ring stop answers every access in that time with an error status. A reset of
either domain therefore neither invents nor replays a transfer. An access that
the ``clk`` side applied before a ring reset reached it stays applied, and its
response is lost with the ring's state.

A lane applies a new configuration at a batch boundary, and a batch carries
the configuration it started with through its back-substitution.

Lane enable
~~~~~~~~~~~

A lane is enabled, draining or idle, as its status register shows. All lanes
are idle after a ``clk`` reset. Clearing the enable lets the current batch,
its back-substitution and its read-out finish, and the lane is then idle.
Seed-table writes are accepted only while the lane is idle. Otherwise the
write is dropped, its response carries an error status, and a sticky error
bit is set. Staging stops at the first beat of the first record of a batch
whose lane is not enabled, and resumes with nothing lost when it is enabled.

Floorplan
---------

The top is a rectangle of about 2:1 with the estimator stream on the west
edge, the demapper stream on the east and the ring on the north.

::

    north: ring, clk, resets
    +---------------+--------------+---------------+
    | top strip     |              | top strip     |
    +---------------+              +---------------+
    | lane0 (MY)    |   staging    | lane2 (R0)    |
    |        pins ->|  16 banks in |<- pins        |
    est ==channel===>  4 columns   ====channel==> dm
    | lane1 (MY)    |              | lane3 (R0)    |
    +---------------+--------------+---------------+
    south: scan

The lane and staging outlines are set from their measured cell area at 55% and
52% utilization, nearest 1.5:1 that holds their SRAMs legally. Channels
between partitions are 12 um at most. An SRAM's pins all lie on its west edge
on M4, so each pin edge faces a clear channel of about 10 um, with 2 um halos.
SRAMs are placed R0 or MY. Inside the lane the two factor buffers stand
stacked on the outer edge, pins facing the array, and the seed table stands in
its own column about 10 um inboard. Inside staging the banks stand in four
columns with their pin edges towards a central spine that holds the write
path, crossbar and collector.

Partitions route on M1 to M6, with M1 and M2 rails, M5 and M6 straps and power
pins on the M6 straps. The top routes on M1 to M7, and its M7 straps cross the
partitions' M6 pins. Static IR drop is shared as 1.5% to each partition and
1.5% to the top, with 5 mW for each ``fakeregfile_128x64``, 3 mW for each
``fakeram7_256x32`` and 6 mW for each ``fakeram_256x64``. The top's drop is
analysed with every partition instance drawing its own total power (cells and
SRAMs, from the workload run at its level) at its M6 supply pins, because the
top's M7 straps carry that current. The SRAMs alone draw 148 mW, about 235 mA
at 0.63 V, so a top analysed with its own 9,000 cells only would pass while the
sum of the two drops exceeded 3%.

Test
----

All flops but the synchronizer stages are mux-scan (``SDFH``, QN only). Each
partition has one chain for each clock domain, and clock gates take
``scan_en`` as their test enable. The top's ``scan_in[11:0]`` and
``scan_out[11:0]`` carry the chains: bits 2l and 2l+1 for lane l (``clk`` and
``ring_clk``), bits 8 and 9 for staging, bits 10 and 11 for the top's own.

ECO readiness
-------------

The base revision ships without the regularization floor. The lane's
``CTRL`` register reserves bits 13:8 for the 6-bit floor field, which reads as
zero. The floor itself is specified under `ECO revision`_.

The normalize stage keeps at least 80 ps of setup slack at SS for the ECO, and
the placement leaves room beside the generator.

RTL freeze
----------

The RTL is frozen as of commit ``cd2efb0``, the last change to ``rtl/``,
which run r3 built to GDS at every level. From here on an RTL change needs a reason from a report,
a review finding or a failing test, and the change and its reason are
recorded in the commit that makes it. The base revision ships with the
regularization floor absent, as stated under ECO readiness, and the floor is
added as an ECO on the frozen databases.

The frozen levels measure as follows in run r3 (die outline, core area, and
cell plus SRAM area over the core).

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um2)
     - Cells and SRAMs (um2)
     - Utilization
   * - ``qrd_lane``
     - 164.2 x 110.2
     - 17,496
     - 10,586
     - 60.5%
   * - ``qrd_staging``
     - 131.3 x 195.5
     - 24,971
     - 14,003
     - 56.1%
   * - ``qrd_top``
     - 492.5 x 261.4
     - 122,276
     - 98,352 (partitions included)
     - 80.4%

Two changes wait for the next netlist change, because each alters the
synthesized netlists and so every layout. The ring stop's protocol assertion
needs a term that holds it off until the stop's first ring reset (gate-level
runs from random flop values stop on it), and synthesis should keep register
names so that the RTL comparison can match the arrays' flops.

ECO revision
------------

The ECO revision adds the regularization floor to the back-substitution
reciprocals of every lane, so that a rank-deficient channel gives a bounded
reciprocal instead of a saturated one. Everything else is as in the base
revision, including every schedule, the 16-cycle loop and every port-visible
cycle. With the floor field at its reset value of 0 the two revisions give
identical port traces.

Floor field
~~~~~~~~~~~

Each lane holds the 6-bit field ``FLOOR`` in bits 13:8 of its ``CTRL``
register. It is cleared by a ``clk`` reset, keeps its value through a
``ring_clk`` reset, and reads back as written. Because ``FLOOR`` shares the
register with the enable bit, every write to ``CTRL`` sets both. In the base
revision these bits read as zero and a write to them is ignored with an ok
response, as for every unlisted bit, so a host can tell the revisions apart
by writing a nonzero field and reading ``CTRL`` back.

A batch takes the field once, at its start. At the edge e0 that samples
``start`` the lane copies ``FLOOR`` as it was before that edge, and the batch
uses this copy through its back-substitution. A write applied at ``clk`` edge
k is therefore used by every batch of that lane whose start edge e0 is k+1 or
later, and by no batch that started at edge k or earlier. The edge at which a
ring write is applied follows from the cycle rules of the ring stops in the
interface document, and the model reproduces it exactly.

Substitution
~~~~~~~~~~~~

The floor acts in the normalize stage (stage 4), and only for op 1, where
a = R[j][j], b = 0 and S = R[j][j]^2. Let F be the batch's copy of
``FLOOR``. The floor applies when F is nonzero and S < 2^F. For S > 0 this is
the case where the exponent of the sum of squares, floor(log2 S) = 30 - 2e +
Sn[31], is below F, and S = 0 is always included. The generator then goes on
as though S were 2^G, with G = min(F, 31). It takes e and Sn of 2^G (Sn is
2^30 for even G and 2^31 for odd G), reads the table word of that Sn and
clears the zero flag. Rotations (op 0) never see the field and stay unitary.

A floored reciprocal is therefore that of the substituted diagonal 2^(G/2),
rho 2^-shift = 2^(12 - G/2) correctly rounded to 16 significant bits, and
``out_sat`` stays low.

.. list-table::
   :header-rows: 1

   * - G
     - ``out_rho``
     - ``out_rho_shift``
   * - even, 2 to 30
     - 32,768
     - 3 + G/2
   * - odd, 1 to 31
     - 46,341
     - 3 + (G + 1)/2

Every other diagonal keeps its own reciprocal, so the reciprocal in use is
that of max(R[j][j], 2^(G/2)). With F = 20 the diagonal 1,023 (S =
1,046,529) is floored and 1,024 (S = 2^20) is not, and both give rho =
32,768 with shift 13. With F = 21 the boundary lies between 1,448 (floored,
46,341 with shift 14) and 1,449 (46,314 with shift 14). A diagonal of 1,000
(S = 1,000,000, exponent 19) is floored for F = 20 or more and left alone for
F = 19 or less.

.. list-table::
   :header-rows: 1

   * - F
     - Effect
   * - 0
     - the floor never applies, and the lane is bit-exact with the base revision (a zero diagonal saturates and raises its flag)
   * - 1
     - floors the diagonals 0 and 1 only
   * - 2 to 29
     - floors every diagonal below 2^(F/2)
   * - 30
     - floors every diagonal, because R[j][j] is at most 32,767 and S stays below 2^30, and gives 32,768 with shift 18
   * - 31 to 63
     - floors every diagonal, and every value gives G = 31, 46,341 with shift 19

Layers and flags
~~~~~~~~~~~~~~~~

The ten steps of back-substitution are unchanged. A floored layer is first
the product x = RN(t rho 2^-shift) with the floor's rho and shift. The
correction pass that follows still uses R[j][j] itself, by the rule of
`Back-substitution`_. It leaves the product as it is when R[j][j] = 0, and
otherwise moves each component by at most one LSB towards 2^12 t / R[j][j].
A floored layer is thus the correctly rounded quotient of neither diagonal.
For example, with F = 20, R[j][j] = 1,000 and t = 100, the product is 400
and the correction gives 401, where the base revision gives 410 (2^12 x 100
/ 1,000 = 409.6).

A floored layer raises its flag for the reasons of the base revision other
than a zero diagonal, that is, when its correction would leave the 16-bit
range or a step forming its t, u or v saturates. R[j][j] is zero only when no
row ever gave rotation j a nonzero sum of squares, and then row j of R and
z[j] are zero as well. Such a layer is therefore 0 in both revisions, with
its flag raised in the base revision and, for F of 1 or more, clear in the
ECO revision.

Implementation
~~~~~~~~~~~~~~

The lane's register block holds ``FLOOR`` and the batch copy (12 flops),
and the ring stop's read-back register grows by the 6 bits of the field.
All 18 flops are scan flops on the lane's ``clk`` tree and join its ``clk``
scan chain next to their neighbours. The exponent comparison and the
substitution multiplexers sit in front of the stage 4 registers of the
generator, where `ECO readiness`_ keeps slack for them. No stage, port of the
lane or schedule changes.

The frozen RTL and model stay as they are, so ``make`` still builds the base
revision. ``eco/rtl.patch`` and ``eco/model.patch`` make the ECO revision
from copies of them. ``make eco-rtl`` and ``make eco-model`` write the
patched copies under ``build/eco/``, and ``make eco-bench`` runs the
testbench on every case of ``tests/cases/`` against traces of the patched
model. With ``ECO_CASES=tests/cases`` it runs against the base traces
instead, which the ECO revision matches except for the ``CTRL`` read-back
after the ring case writes 0x3F01. ``make eco-lint`` lints and elaborates the
patched lane.

In the patched model ``rotgen``, ``reciprocal``, ``bs_solve_layer``,
``back_substitute``, ``detect`` and ``process_batch`` take the batch's field
as a last argument ``floor`` (0 by default), and every batch start is listed
with its lane, record count and field in ``Model.batch_starts``. The patched
``model/cases.py`` has ``floor_write()`` for a ring write of the field, takes
``--out`` for the folder that it writes, and with ``--stimulus`` runs the
model again on stimulus files written before.
