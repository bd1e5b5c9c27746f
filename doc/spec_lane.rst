Lane
====

A lane (``glrt_lane``) takes one CUT load, runs the order-11 Levinson-Durbin
recursion on the Toeplitz matrix of its twelve lags, whitens the CUT and the
twelve Doppler steering vectors with every order's predictor and makes the
twelve threshold decisions. It has two stages that work one order apart. The
Levinson stage computes the reflection coefficient, the predictor and the
error power of order m on a pool of two 18x24 multipliers, while the whitening
stage uses four 19x19 multipliers and a constant-multiplier DFT on the snapshot
of order m - 1. The bit-accurate model ``model/lane.py`` defines every result of
the RTL, and its function ``lane_result`` is what the top-level model calls for
each CUT.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - port
     - direction
     - meaning
   * - ``ld_valid``, ``ld_ready``
     - in, out
     - one beat of a CUT load is taken when both are high
   * - ``ld_beat[3:0]``
     - in
     - beat 0 to 11 in order, beat k with lag k, sample k and threshold k
   * - ``ld_lag_re[23:0]``, ``ld_lag_im[23:0]``
     - in
     - L(k), two's complement
   * - ``ld_smp[31:0]``
     - in
     - sample of pulse k, I in 15:0 and Q in 31:16
   * - ``ld_eta[15:0]``
     - in
     - ETA of bin k
   * - ``ld_exp[5:0]``, ``ld_k[5:0]``, ``ld_range[11:0]``, ``ld_sweep_start``, ``ld_blank``
     - in
     - header, taken from beat 0
   * - ``res_valid``, ``res_ready``
     - out, in
     - result handshake (``res_valid`` stays high until ``res_ready``)
   * - ``res_hit[11:0]``, ``res_xpow[14:0]``, ``res_range[11:0]``, ``res_sweep_start``
     - out
     - decisions (bit d is bin d), ``x_power`` and the header of the CUT
   * - ``scan_en``
     - in
     - test enable of the lane's clock gates
   * - ``scan_in[2:0]``, ``scan_out[2:0]``
     - in, out
     - the lane's three scan chains, stitched after placement (``scan_out`` is
       low in the RTL)

Both buses keep the protocol of the block's streams. A beat or a result is
taken at a rising edge of ``clk`` at which valid and ready are both high, and
the sender holds valid and the data until then. The lane's only clock is
``clk``, and ``rst_n`` comes from the top's core reset synchronizer.

Boundary registers
------------------

Every pin of the lane meets one register, so the top can time the buses
against a register at each end. Every ``ld_*`` input goes to the pin register
and nowhere else, every ``res_*`` output comes straight from the result
register, ``ld_ready`` is a flop, and ``res_ready`` reaches only the
``res_valid`` flop.

.. list-table::
   :header-rows: 1
   :widths: 24 10 30 36

   * - register
     - bits
     - loaded
     - feeds
   * - pin register (``pin_valid``, ``pin_beat``, ``pin_lag_re`` and the rest)
     - 127
     - in every cycle in which ``ld_ready`` is high, the data through one clock
       gate
     - the CUT bank and its header
   * - ``ld_ready``
     - 1
     - every cycle, with "the lane is idle in the next cycle"
     - the ``ld_ready`` pin and the pin register
   * - result register (``res_valid``, ``res_hit``, ``res_xpow``, ``res_range``,
       ``res_sweep_start``)
     - 41
     - when the lane has a result and ``res_valid`` is low
     - the ``res_*`` pins

The lane loads its only CUT bank while it is idle, and the engines read the
bank during the whole computation, so the load must wait while the lane works.
``ld_ready`` is therefore high only while the lane is idle, that is from the
second cycle after reset until the last beat has entered the bank, and again
once the result is in the result register. An idle lane moves the pin
register's beat into the bank in every cycle, so the pin register is always
free when ``ld_ready`` is high.

Because ``ld_ready`` is registered, it is still high in the cycle after the
last beat is taken. For example, when beat 11 is taken at edge n, it enters
the bank at edge n + 1, and the lane then leaves the idle state. ``ld_ready``
for cycle n + 1 was set at edge n, while the pin register still held beat 10,
so a beat offered in cycle n + 1 (beat 0 of the next CUT) is taken at edge
n + 1. It waits in the pin register, which doubles as the skid register, until
the lane is idle again, and ``ld_ready`` stays low from edge n + 1 until then.
The dispatch sends consecutive CUTs to different lanes, so in the block this
beat never comes, but the lane's unit test sends its loads back to back and
meets it at every CUT.

On the result side the lane writes a result only into an empty result
register, so ``res_ready`` decides nothing but the next ``res_valid``. A result
that finds the register still full is written in the cycle after the old one
is taken. ``res_ready`` may be high while ``res_valid`` is low.

The pin register adds one cycle from the last beat to the result. The top's
bus brings a beat every other cycle, so every CUT in the block takes one cycle
longer, about 0.2% of a lane's time. A CUT with ``ld_blank`` set, with K = 0 or
with L(0) outside [2^20, 2^21) gives no hits and ``x_power`` = 0 without
running the engines.

Recursion
---------

The lags follow the front end's contract: L(k) approximates r'(k) 2^-e, and the
lane works on the Toeplitz-Hermitian matrix R'' with R''[i][j] = L(i - j) and
L(-k) = conj(L(k)). The imaginary part of L(0) is ignored. The forward
predictor of order m has coefficients a_m[0..m] with a_m[0] = 1, and

* Delta_m = sum over i = 0 to m - 1 of a_(m-1)[i] L(m - i),
* k_m = -Delta_m / E_(m-1),
* a_m[i] = a_(m-1)[i] + k_m conj(a_(m-1)[m - i]) for i = 1 to m - 1, and a_m[m] = k_m,
* E_m = E_(m-1) (1 - \|k_m\|^2), with E_0 = L(0).

The recursion keeps \|k_m\| under the limit 1 - 2^-10. An order is bad when
\|k_m\|^2 reaches (1 - 2^-10)^2, or when the exponent of the new error power
before its mantissa product, e_E + top - 32 (defined below), falls under 2,
which puts the floor of E at about 2^-18 of 2^20. A bad order writes nothing,
and neither does any later order, so the predictor and the error power of the
last completed order are kept to the end of the CUT. Keeping a predictor is the
same as k = 0 for every later order, so the rows of later orders are that
predictor shifted one place an order, and the whitening sums still run over
all twelve orders. For example, a CUT whose k_4 reaches the limit is whitened
with the order-3 predictor in orders 3 to 11, each row shifted one place
further, and with E_3 in all of them.

The rule only drops writes, so it costs no cycles. The decision is registered
in slot 9 and gates the first coefficient write of the order, in slot 10, and k
itself goes through the chain exactly as in a good order. On a positive
semidefinite estimate with loading, \|k_m\| stays under 1 in exact arithmetic,
and the limit guards against rounding. The lag-tapered estimate that the front
end forms is such an estimate, so on its loads the limit and the floor of E are
pure guards. Steady zero-Doppler clutter in every secondary cell, the hardest
case for the limit, gives \|k_1\| = 0.9158 (0.9285 with end pulses at 0.9 of
the others, a beam shape), and every CUT completes all 11 orders (see the
steady-clutter case under Verification). The diagonal average that the front
end formed before was not always positive semidefinite. On the same clutter
it gave \|k_1\| = 1 / (1 + 2^-10), just over the limit, and 1.013 with the end
pulses, so the lane kept order 0 and whitened nothing.

The arithmetic is integer throughout, and ``>>`` below is an arithmetic shift
that rounds toward minus infinity.

* Coefficients a[i] are 18-bit with 13 fraction bits, saturating. a[0] is not
  stored.
* Delta is accumulated exactly as L(m) 2^13 plus the complex products a[i] L(m - i)
  (46 bits). It is then scaled to Ds = Delta 2^(3 - e_E) and saturated to 20
  bits, where e_E is the exponent of E_(m-1).
* E is kept as a 16-bit mantissa M in [2^15, 2^16) and an exponent e_E, with
  E = M 2^(e_E - 15). E_0 has M = L(0) >> 5 and e_E = 20.
* k = (-Ds Y + 2^15) >> 16, saturated to 18 bits with 16 fraction bits, for the
  real and the imaginary part, where Y is the reciprocal of M.
* s = Re(k)^2 + Im(k)^2, compared with (2^16 - 64)^2. Then g = 2^32 - s, top
  is the position of its leading one, G = g >> (top - 15), and the product M G
  gives the new mantissa (its top 16 bits) and
  e_E + top - 32 + 1 or e_E + top - 32 as the new exponent.
* a[i] is updated with (Re(k) Re(b) + Im(k) Im(b) + 2^15) >> 16 and
  (Im(k) Re(b) - Re(k) Im(b) + 2^15) >> 16, b = a_(m-1)[m - i], added to
  a_(m-1)[i] and saturated. a[m] = (k + 4) >> 3.

An earlier rule (commit 83d93b8) scaled a k at the limit to just under it and
completed the order. That needed a second multiply on the Levinson pool after
the limit was known, so that order's chain from E to k took 22 cycles against
the specification's 12, and it was dropped.

Reciprocal
----------

The reciprocal follows "Small FPGA polynomial approximations with 3-bit
coefficients and low-precision estimations of the powers of x", sections "The
3-bit Coefficients and Estimations of Powers of x Method" and "Low-Precision
Estimations of the Powers of x". With E = M 2^-15 in [1, 2), the two bits below
the leading one pick one of four segments, and the next ten bits are t in
[0, 1). The seed is

  y0 = c0 - c1 t + c2 t^2

where t^2 is estimated from the partial products t_i t_j with i + j <= 8 only
(bit i of t weighs 2^-i). c1 and c2 have at most three nonzero signed digits of
minimal span, and c0, the additive term, is a 14-bit constant as in the
reference. The seed has 12 fraction bits. Then d = (2^27 - M y0) >> 8 is
saturated to 12 bits, and Y = ((y0 << 19) + y0 d + 2^14) >> 15 is the result,
1/E ~ Y 2^-16.

.. list-table:: Seed coefficients
   :header-rows: 1

   * - segment
     - c0 (2^-14)
     - c1
     - c2
   * - 0, E in [1, 1.25)
     - 16387
     - 2^-2 - 2^-8 - 2^-9
     - 2^-5 + 2^-6 - 2^-9
   * - 1, E in [1.25, 1.5)
     - 13105
     - 2^-3 + 2^-5 + 2^-12
     - 2^-6 + 2^-7 + 2^-11
   * - 2, E in [1.5, 1.75)
     - 10924
     - 2^-4 + 2^-5 + 2^-6
     - 2^-6 - 2^-10 - 2^-12
   * - 3, E in [1.75, 2)
     - 9361
     - 2^-4 + 2^-6 + 2^-9
     - 2^-7 + 2^-10 + 2^-12

``python3 model/recip.py --check`` runs every 16-bit mantissa. At commit
9b79e38 it reports a worst seed error of 2^-10.01 (mantissa 38904) and a worst
result error of 0.654 ulp of 2^-16 (mantissa 35341). It also checks the digit
count and the minimal span of every coefficient, and exits with an error when a
bound breaks. With ``--perturb 0:c2:-9``, which flips the sign of one digit, it
reports a seed error of 2^-7.89 and 68.7 ulp and fails.

Whitening
---------

With b_m the backward predictor of order m (b_m[n] = conj(a_m[m - n])), R''^-1
is the sum over m = 0 to 11 of b_m b_m^H / E_m, order 0 included (b_0 = e_0,
E_0 = L(0)). For every order the whitening stage forms

* z_m = b_m^H x = sum over i of a_m[i] x[m - i],
* t_(d,m) = b_m^H s_d = sum over n of a_m[m - n] exp(j 2 pi d n / 12),

and accumulates X'' = sum \|z_m\|^2 / E_m, Q''_d = sum \|t_(d,m)\|^2 / E_m and
u''_d = sum conj(t_(d,m)) z_m / E_m. With g = e + 20, q = g >> 1 and
r = g - 2q, the lane keeps the scaled sums X = X'' 2^-e, Q = Q'' 2^20 and
U = u'' 2^(20 - q). The test K \|u''_d\|^2 > eta_d Q''_d (2^e + X'') then becomes
K \|U_d\|^2 > eta_d Q_d 2^r (1 + X), with no dependence on the input level left.

* z is summed exactly (39 bits, 13 fraction bits) and turned into a block
  floating value with the smallest shift s_z that brings both parts into 18
  bits.
* w = z / E_m has the mantissas (z_man Y + 2^15) >> 16 and the exponent
  s_z + (20 - e_E) - q - 13.
* t is formed from v = a[m - n] with v << 2, v << 1 and (v 14189) >> 12, all
  at 2^-15, where 14189 2^-14 is sqrt(3)/2. Every 30-degree rotation is one of
  those terms or a two-term sum of them, with a sign, so the transform needs
  constant multipliers only. Bins d and d + 6 have the same terms with opposite
  signs for odd n, so six pairs accumulate their even and odd sums (24 bits),
  and t_d = (even + odd + 4) >> 3, t_(d+6) = (even - odd + 4) >> 3, saturated
  to 18 bits with 12 fraction bits.
* \|t\|^2 is reduced to a 17-bit mantissa and multiplied by Y. conj(t) w is
  multiplied with three real products, w_re (t_re - t_im), t_re (w_im - w_re)
  and t_im (w_re + w_im).
* Each product is shifted by its exponent into a 48-bit saturating
  accumulator with 16 fraction bits (X and Q unsigned, U signed). Each order
  adds one term to each accumulator, in order m = 0 to 11, and the sum
  saturates after each addition. The real products of a term are summed before
  its shift.

Test and x_power
----------------

After order 11 the four multipliers evaluate each bin. U_d becomes an 18-bit
block floating pair, \|U_d\|^2 a 17-bit mantissa A, and K A is the left side.
1 + X, ETA_d (1 + X) and Q_d are reduced to 17-bit mantissas, and the right side
is the product of the last two. The two sides are then compared exactly with
their exponents, so the decision depends only on these truncated mantissas.

Every one of these mantissas carries its shift in six bits. Five would hold
all shifts but one. X saturates at 2^48 - 1 once X'' reaches 2^(32 + e), which a
full-scale CUT over a window of single weak samples does at the lowest
exponents, and 1 + X is then 2^48 + 2^16 - 1 at 2^-16 and needs a shift of 32.
In a five-bit field that shift wrapped to 0 and lowered the right side by
2^32, so every bin with a small nonzero U_d became a hit (0x111 where the model
gives 0x100 in the bench's ``x_saturation`` run).

``x_power`` encodes K X. X is reduced to a 17-bit mantissa x with shift s_x,
P = K x, and with n the bit length of P the exponent is n + s_x - 7. An
exponent of 0 or less, or P = 0, gives 0, so every K X below 2^-9 reads 0. An
exponent of 32 or more gives the saturated word (31, 1023). Otherwise the
mantissa is the ten bits of P below its leading one, truncated.

.. list-table:: Number formats of the lane
   :header-rows: 1
   :widths: 34 66

   * - quantity
     - format
   * - predictor coefficient a
     - 18-bit, 13 fraction bits, saturating
   * - reflection coefficient k
     - 18-bit, 16 fraction bits, saturating
   * - Delta, scaled Delta
     - 46-bit exact, then 20-bit at 2^(3 - e_E)
   * - error power E
     - 16-bit mantissa in [2^15, 2^16), exponent 2 to 20
   * - reciprocal Y
     - 17-bit, 1/E ~ Y 2^-16, 12-bit seed
   * - z, w
     - 18-bit block floating pairs
   * - t
     - 18-bit, 12 fraction bits
   * - X, Q_d, U_d
     - 48-bit, 16 fraction bits, saturating
   * - test operands
     - 17-bit mantissas with 6-bit shifts
   * - ``x_power``
     - 5-bit exponent, 10-bit truncated mantissa

Schedule
--------

Each order starts with the multiply Ds Y on both multipliers of the Levinson
pool. Its product is rounded in the next cycle and saturated into k in the one
after, and the order's slots count from the cycle after the launch. The pool
then squares k (slot 4), updates the predictor (two slots for each
coefficient, from slot 6) and accumulates the next Delta (two slots for each
term). The product E (1 - \|k\|^2) takes unit 0 of the pool in slot 9 for
orders 1 and 2, which have at most one coefficient to update, and in slot 10
from order 3 on, between the updates of coefficients 2 and 3, so later
updates and the Delta move one slot. Delta starts from L(m + 1) one slot before
its first product. The predictor update reads the whitening stage's snapshot
of the previous order, so the coefficients are updated in place, and the next
order starts only once the whitening stage has taken its snapshot.

.. list-table:: Chain from E to k
   :header-rows: 1

   * - step
     - cycles
   * - E (1 - \|k\|^2) product normalized into the E register
     - 1
   * - seed, two stages, straight from the E register
     - 2
   * - M y0, split and add, with 2 - M y0 in the add
     - 2
   * - y0 d, split and add, with rounding
     - 2
   * - Ds Y: operand register, split, add
     - 3
   * - rounding of k
     - 1
   * - saturation of k
     - 1
   * - total
     - 12

Up to order 2 this chain sets the start of the next order (step 20 after the
k launch). From order 3 on the Delta sets it. The next k is launched two
cycles after the last Delta product has been added, once the scaled Delta is
in its register, so order m takes about 4m + 10 cycles.

The lane testbench measures the chain in every order. It counts from the
cycle at whose end the E register takes E_(m-1) (``start`` for E_0, the E
product with ``write_ok`` later) to the first cycle in which the k register
holds the k that order m keeps. Cycles in which the launch waits for the
scaled Delta or the snapshot, with the reciprocal of E_(m-1) already at the
multiplier input, are not on the chain and are taken off. In a held order the
E register keeps E of the last completed order, so its chain counts from that
write. The chain case below is a CUT whose \|k_4\| is 1.05 (cycles from the
CUT's ``start``):

.. list-table:: Chain from E to k per order, CUT with k_4 at the limit
   :header-rows: 1

   * - order
     - E written
     - reciprocal ready
     - k launched
     - k in register
     - wait
     - chain
   * - 1
     - 0
     - 7
     - 8
     - 13
     - 1
     - 12
   * - 2
     - 22
     - 29
     - 31
     - 36
     - 2
     - 12
   * - 3
     - 45
     - 52
     - 55
     - 60
     - 3
     - 12
   * - 4, at the limit
     - 70
     - 77
     - 80
     - 85
     - 3
     - 12
   * - 5 to 11, held
     - 70
     - 77
     - 107 to 353
     - 112 to 358
     - 30 to 276
     - 12

With the scaling rule of commit 83d93b8 the same CUT gives the same figures up
to order 3, and in order 4 the scaled k reaches the k register in cycle 95, a
chain of 22 cycles.

The whitening stage needs m + 23 cycles for order m: m + 1 cycles of z terms
and DFT terms, the squares of t and w = z / E while z and t settle, twelve
cycles in which U and Q take one bin each, and the X product, with the next
snapshot in the same cycle. Up to order 6 the whitening stage sets the pace,
later the recursion. After order 11 the accumulators settle for six cycles and
the four whitening multipliers run the test of the twelve bins and
``x_power``. The 17-bit normalizers of the squares of t, X and the test
operands take three cycles (sum of products, leading one, shift), so their
results arrive two cycles after the products.

The schedule does not depend on the data. The unit testbench measures it with
the loads back to back, one beat a cycle, and no stalls on the result:

.. list-table:: Cycles of one CUT (unit test)
   :header-rows: 1

   * - step
     - commit 24b4ec9
     - commit 83d93b8, scaled k
     - commit 6d7c031, boundary registers
   * - load, twelve beats
     - 12
     - 12
     - 12
   * - from the last beat to ``res_valid`` (``FIGURE lane_service_cycles``)
     - 455
     - 465
     - 456
   * - worst interval between two results
     - 466
     - 476
     - 466
   * - margin of that interval to 480
     - 14
     - 4
     - 14

With the boundary registers the interval stays at 466 although the service
time grows by one, because back to back the first beat of the next CUT already
waits in the pin register when the lane becomes idle.

A blank CUT takes about 5 cycles after its load. If the lane bus delivers a
beat every other cycle, the load takes 24 cycles and the interval grows to
about 478, which still fits the specification's 512. The testbench's workload
run measured 479.5 lane cycles a cell at ``LANES`` = 2 with this rule (commit
20d0b92, and the same on the lag-tapered estimate at commit 1580aa0), and 481.9
with the scaling of commit 83d93b8. With the boundary registers (commit
6d7c031) it measures 480.5, one cycle more, as the section on boundary
registers explains.

Clock gates
-----------

Registers that hold their value between writes sit behind a clock gate instead
of a hold multiplexer. The pin register has one gate, the CUT bank one per
beat and one for the header, and the Levinson stage has one for every coefficient register and one
each for k, Delta (real and imaginary part), the scaled Delta and 1 - \|k\|^2.
The whitening stage has gates for its snapshot (coefficients, reciprocal and
error power exponent), the U ring, the Q ring, each pair of stored squares of
t, z, w, X, the mantissas of 1 + X and X, and the test operands, and the DFT
one each for its even and its odd sums. All have ``scan_en`` on their test
enable. The
multipliers' pipeline registers and the other datapath registers have no
reset. The control registers have the asynchronous reset ``rst_n``.

Accuracy
--------

``tests/unit/lane/model_test.py`` compares the bit-accurate model with its
double-precision twin ``lane_float``, which runs the same recursion, bad-order
rule and sums in floating point. On an identity covariance (L(0) = 2^20, other
lags 0) every Q_d lies between 11.99915 and 12, so order 0 is in the sums. With
order 0 left out (``--without-order0``) the check reads 11 and fails. On 150
white-noise CUTs whose thresholds lie within 2^-12 to 2^-4 of the
double-precision statistic (for statistics of 1 and more), the decisions that
differ all lie within 2^-10 of the threshold (8 of 1,596, the farthest at
6.7 10^-4). With ``--survey`` it prints the relative error of the statistic
for statistics between 1 and 50, on loads that the front end's model forms
with the lag-tapered estimate. At commit ccdc6bb:

.. list-table:: Relative error of the statistic against double precision
   :header-rows: 1

   * - scenario
     - median
     - 90th percentile
   * - white noise
     - 1.6 10^-4
     - 5.7 10^-4
   * - random covariance
     - 1.7 10^-4
     - 8.7 10^-4
   * - clutter at 30 dB
     - 9.2 10^-4
     - 2.3 10^-3
   * - clutter at 60 dB
     - 6.7 10^-4
     - 1.9 10^-3
   * - two tones
     - 6.4 10^-4
     - 1.2 10^-3

In clutter the recursion's rounding errors grow with the condition number of
R''. An error of one coefficient LSB (2^-14) in Delta becomes an error of
2^-14 E_0 / E_(m-1) in k, and the 16-bit reciprocal and error power add theirs.
The 18-bit coefficients and the 16-bit reciprocal therefore hold the 2^-10
agreement only for well-conditioned windows. In clutter the 90th percentile
is two to three times 2^-10, and a decision can flip at the default threshold
(the specification, Number formats, gives a case). On the diagonal average
used before, the survey gave 0.44 at the 90th percentile in 30 dB clutter.
Wider coefficients (24 bits with 19 fraction bits, and 24-bit k) cut that by
about four in a model trial on the diagonal average, at the cost of wider
multipliers in the Levinson stage, and have not been taken.

On the clutter sweep of ``model/reference.py --against-model`` (30 dB
clutter, 700 cells), the bit-accurate lane gives exactly the reference's
decisions on the lag-tapered estimate (commit 13849dd). The command runs the
sweep at four thresholds, because at the default ETA alone the statistic
nearest to the threshold lies 2^-7.4 from it and the comparison would prove
little.

.. list-table:: Bit-accurate lane against the reference on the clutter sweep, commit 13849dd
   :header-rows: 1

   * - ETA
     - bin decisions
     - reference hits
     - decisions that differ
   * - 1024
     - 8,400
     - 1,280
     - 0
   * - 2048
     - 8,400
     - 327
     - 0
   * - 4096
     - 8,400
     - 31
     - 0
   * - 6320
     - 8,400
     - 4
     - 0

The lane's double-precision twin agrees with the reference in every cell, so
the 24-bit lag rounding moves no decision either. With the reciprocal cut to
6 bits in the model the check fails with 12 decisions at ETA 1024, all farther
than 2^-10 from the threshold. On the diagonal average the same sweep gave 55
differing decisions farther than 2^-10 with the hold rule (commit ef69bbc) and
96 with the scaling of commit 83d93b8. On the lag-tapered estimate the largest
\|k\| of the sweep is 0.915, every recursion reaches order 11, and E_11 stays
above 0.158 E_0.

No decision differs at those four thresholds, but that is partly where the
thresholds fall. ``model/reference.py --edges`` searches, for every cell and
bin of the sweep, all the ETA codes at which the bit-accurate lane and its
twin decide differently (commit 79e6665). In 588 of the 8,400 cell and bin
pairs some of those codes lie farther than 2^-10 from the statistic, 108 of
them at codes of 1024 and up, where the farthest lies 2^-8.44 from it (2^-4.90
below 1024). 65 of the 108 are in the clutter patch. Of the 1,280 statistics
above 1, 226 are off by more than 2^-10 (the 90th percentile is 2^-9.61, the
largest 2^-6.81).

A trial on the model, which widened one format at a time, shows the cause:

.. list-table:: Statistics above 1 off by more than 2^-10, clutter sweep
   :header-rows: 1

   * - lane model
     - count of 1,280
     - largest error
   * - as built
     - 226
     - 2^-6.81
   * - reciprocal exactly rounded instead of seed and Newton step
     - 224
     - 2^-6.82
   * - z and w mantissas of 24 bits
     - 226
     - 2^-6.81
   * - coefficients of 24 bits (19 fraction bits) and k of 24 bits (22)
     - 50
     - 2^-8.88

So the 18-bit coefficients and reflection coefficients make most of the error,
and the lag rounding makes none, since the twin, which takes the 24-bit lags,
agrees with the reference. The remaining 50 come from formats that we did not
widen in the trial (the 16-bit mantissas of E and of 1 - \|k\|^2, and the
steering terms at 2^-12). The specification's rule that a decision may differ
only within 2^-10 of the threshold is therefore not met in clutter, and the
miss stays open as ``reference_match``.

Completing an order at the limit also had a cost in Gaussian clutter, where
the diagonal average used then is often indefinite and a k beyond the limit
comes from estimation error rather than from the clutter. A scaled order put a
deep null on a noisy estimate, and the detector grew more sensitive to clutter.
``model/loss_study.py`` (seed 2026) gave, for example, on the diagonal average
with the hold rule (commit 9a5e1e0, and the same figures again at ef69bbc)
and with the scaling (commit 83d93b8):

.. list-table:: Loss study of the Toeplitz detector, before and after the scaling
   :header-rows: 1

   * - CNR, width, bin
     - detection loss (dB), 9a5e1e0
     - detection loss (dB), 83d93b8
     - clutter false alarms at ETA, 9a5e1e0
     - clutter false alarms at ETA, 83d93b8
   * - 20 dB, 0.005, 6
     - 12.5
     - 20.4
     - 7.7 10^-2
     - 1.6 10^-1
   * - 30 dB, 0.005, 6
     - 12.5
     - 15.2
     - 6.1 10^-2
     - 1.3 10^-1
   * - 40 dB, 0.02, 6
     - 16.7
     - 24.2
     - 1.9 10^-3
     - 1.2 10^-2
   * - 60 dB, 0.02, 6
     - 24.5
     - 29.4
     - 8.3 10^-5
     - 5.0 10^-4

Detection loss rises by 2.7 to 8.7 dB in every one of the study's 30 rows,
and the clutter false alarms at ETA by a factor of 1.8 to 6.3. In noise alone the
false-alarm probability at that estimate's ETA of 7027 stayed at 1.01 10^-4 with
K = 32, and went from 6.3 10^-5 to 9.3 10^-5 with K = 16. These are not the
figures of the lag-tapered estimate, whose false alarms at the sweep ends the
specification gives under Registers at reset. The median SINR loss moves by less than
1 dB in 24 of the 30 rows, either way. A shallower target, 2^-6 under the limit's square, was tried
in the model and the study. It gave up the steady-clutter case (bin-6
statistic 2.2 with end pulses at 0.9) and won back little in Gaussian clutter
(15.9 dB and 1.5 10^-1 in the first row of the table), so the cost came from
completing the order at all more than from the depth of its null.

Verification
------------

``tests/unit/lane/run.sh`` runs the model checks, ``model/recip.py --check``,
the RTL reciprocal ``recip16`` on every 16-bit mantissa against the model's
table, and ``glrt_lane`` in Verilator on the vectors of
``tests/cases/lane/loads.txt``. ``model/gen_lane_cases.py`` writes those from
the model: 183 CUT loads of white noise, random covariances, clutter at 30 and
60 dB clutter-to-noise ratio, one tone in every cell (\|k_1\| reaches
1 - 2^-10 and order 0 is kept), two tones, quiet and loud windows, strong targets that saturate
``x_power``, two blank windows and one under the floor, with K from 16 to 34
and e from -11 to 10. Their lags are the diagonal average r(k)/((12 - k) K)
that the front end formed before, not the lag-tapered estimate. We keep them
as a stress set, because that estimate is often indefinite and 57 of the 173
recursions reach the k limit, which loads of the lag-tapered estimate never
do. The lane takes any lag set, so the comparison with the model is just as
strict. Loads of the lag-tapered estimate come from the front end's model in
the steady-clutter case below and in the front end's and the top-level
testbenches. The loads go in back to back, once with every result
taken at once and once with ``res_ready`` low 30% of the time, and every result
is compared bit for bit. A third run adds gaps to the load (``+gap=30``):
before each beat the load valid is low with a chance of 30% a cycle, and the
bus then carries random data. In the run without stalls the testbench also fails when
two results lie more than 480 cycles apart (``+max_gap`` changes the bound).
Each run prints how many beats were taken in the cycle right after a CUT's
last beat, which are the beats that wait in the pin register.

In every run a monitor bound into ``lane_levinson``
(``tests/unit/lane/chain_monitor.sv``) measures the chain from E to k of each
order as the Schedule section defines it, and the testbench fails when one
exceeds 12 cycles. An order whose new E has the same reciprocal as the old one
cannot be measured and is only counted. The chain case
(``tests/cases/lane/chain_limit.txt``, from ``model/gen_lane_cases.py``) is one
CUT whose lags are built backwards from chosen reflection coefficients, with
\|k_4\| = 1.05, so the lag set is not positive definite and order 4 reaches
the limit. It runs with ``+chain_limit``, which also fails the test when no
order before the hold reaches the limit or when any order cannot be measured.

The steady-clutter case has its own vectors (``tests/cases/lane/steady_clutter.txt``,
from the same generator) and check (``tests/unit/lane/steady_clutter.py``). Its
16 CUTs come from the front end's model for 32 secondary cells of steady
zero-Doppler clutter at amplitudes of 15,000 to 25,000, eight with flat end
pulses and eight with end pulses at 0.9. Each CUT holds clutter at the window's
rms level and a target in bin 6, 30 dB below it, with K = 32 and the reset
threshold ETA = 6320 (commit 27fcdda, the same results as at 7027).
The check requires order 1 or more, a hit in bin 6 and at least half the
statistic of a detector with the full sample covariance, loaded like the
front end's lag 0 (2^-10 of the mean power, plus the floor). The RTL runs the
same vectors back to back and is compared bit for bit.

.. list-table:: Steady-clutter case, figures per CUT (ranges over eight CUTs)
   :header-rows: 1

   * - end pulses
     - commit
     - \|k_1\|
     - order kept
     - bin-6 statistic
     - sample covariance
     - bin 6
   * - 1.0
     - 9a5e1e0, ef69bbc
     - 0.9990234 to 0.9990387
     - 0
     - 0.0087 to 0.0088
     - 8.68 to 8.69
     - miss
   * - 0.9
     - 9a5e1e0, ef69bbc
     - 1.0129
     - 0
     - 0.0090
     - 8.88 to 8.89
     - miss
   * - 1.0
     - 83d93b8
     - 0.9989624 (scaled)
     - 1
     - 12.50 to 12.51
     - 8.68 to 8.69
     - hit
   * - 0.9
     - 83d93b8
     - 0.9986877 (scaled)
     - 1
     - 9.53 to 9.54
     - 8.88 to 8.89
     - hit
   * - 1.0
     - affd9e0
     - 0.9157715 to 0.9157867
     - 11
     - 0.242 to 0.243
     - 8.68 to 8.69
     - miss
   * - 0.9
     - affd9e0
     - 0.9285126 to 0.9285431
     - 11
     - 0.366 to 0.367
     - 8.88 to 8.89
     - miss

The threshold was 6.862 up to commit 27fcdda and is 6.172 since. On the
diagonal average (commits 9a5e1e0 and ef69bbc)
the check failed on all 16 CUTs because \|k_1\| reached the limit and order 0
was kept, and those CUTs also hit bin 0, since the unwhitened clutter of the
CUT passes the test there. The lag-tapered estimate keeps \|k_1\| well under
the limit and every CUT reaches order 11, but the taper spreads the noise-free
clutter over the whole band, so the bin-6 statistic falls to about 1/25 of the
sample covariance's and the check still fails on all 16 CUTs. The RTL matches
the model on every one of them.

The check also runs the same clutter as the receiver delivers it, in the
model only: noise of 8 LSB rms on I and on Q, clutter 50 dB above it with
amplitudes of 0.5 to 1.5 of its level from cell to cell, and four CUTs for
each target, in bin 1, 3 or 6 at 30, 20 or 10 dB under the clutter. Every CUT
completes order 11, and the lane detects only the targets 10 dB under the
clutter in bins 3 and 6 (commit 7c3e62e):

.. list-table:: Steady clutter with noise, bin statistic over four CUTs
   :header-rows: 1

   * - target
     - -30 dB
     - -20 dB
     - -10 dB
     - sample covariance at -30, -20 and -10 dB
   * - bin 1
     - 0.07 to 0.27, miss
     - 0.37 to 0.66, miss
     - 0.94 to 2.75, miss
     - 8.2 to 8.7, 25.1 to 25.3, 31.2
   * - bin 3
     - 0.05 to 0.12, miss
     - 0.99 to 1.38, miss
     - 8.80 to 9.41, hit
     - 8.0 to 8.6, 25.1 to 25.2, 31.2
   * - bin 6
     - 0.22 to 0.25, miss
     - 2.25 to 2.27, miss
     - 13.85 to 13.87, hit
     - 8.0 to 8.6, 25.1 to 25.2, 31.2

The sample covariance detects all of them, so the noise does not rescue the
taper's bias. Even the hits stay under half of the sample covariance's
statistic, and all nine groups fail. The check stays in the run as a known
miss.

The X-saturation case (``tests/cases/lane/x_saturation.txt``, written from the
model by ``tests/unit/lane/x_saturation.py``) holds X at its limit. Its 20 loads
are full-scale tones on and between bins over windows of one or two weak
samples, near-identity lags with e from -32 to -16, and sparse noise windows
with a strong CUT. 16 of them end with X at 2^48 - 1, and the generator stops
with an error when fewer than 12 do. Each load goes in twice, with every
threshold at half or twice its bin's statistic, alternating over the bins and
swapped the second time, so each decision depends on the exponent of 1 + X.

.. list-table:: Unit test results at commit 2d2f3b6
   :header-rows: 1

   * - check
     - result
   * - model against double precision
     - 3 passed
   * - floor blank rule (``floor_blank.py``)
     - 5 cases pass
   * - steady clutter
     - 0 passed, 11 failed (all 52 CUTs reach order 11, and only the noisy
       targets 10 dB under the clutter in bins 3 and 6 are detected, at less
       than half the sample covariance's statistic)
   * - reciprocal model, every mantissa
     - 2^-10.01 seed, 0.654 ulp
   * - ``recip16``, every mantissa
     - 32,768 checked, 0 mismatches
   * - ``glrt_lane``, 183 CUTs, twice
     - 0 mismatches
   * - ``glrt_lane``, 16 steady-clutter CUTs
     - 0 mismatches, 466 cycles a CUT
   * - ``glrt_lane``, 40 X-saturation CUTs
     - 0 mismatches
   * - cycles from the last beat to the result, not blank
     - mean 455.0, worst 455 (``FIGURE lane_service_cycles``)
   * - worst interval between results, back to back
     - 466, bound 480
   * - chain from E to k, 183 CUTs
     - 12 at worst over 1,903 orders, 57 CUTs reach the limit
   * - chain from E to k, chain case
     - 12 in each of the 11 orders, order 4 at the limit

The X-saturation CUTs leave 173 of their 440 orders unmeasured, because their
near-identity lags leave E unchanged.

With one sign flipped in the predictor update of a copy of the RTL
(``RTL_DIR`` pointing at the copy), the lane test reports 132 mismatches in
183 CUTs and the script fails. With ``+max_gap=460`` the interval check fails
on the worst interval of 466. The Levinson stage of commit 6a897a3, which
scales k at the limit, fails the chain case with a chain of 22 cycles in order
4, and on the 183 CUTs it gives 31 mismatches, chains of 22 cycles in 32 CUTs
and a worst interval of 476. The chain case also fails on the present lane
when the first CUT of ``loads.txt``, which never reaches the limit, is run
with ``+chain_limit``.

The same script first runs ``scripts/check_lane_boundary.py``, which
elaborates ``glrt_lane`` with Yosys and fails when a load input bit drives
anything but the D input of one flop, when ``ld_ready`` or a result output bit
comes from anything but a flop, or when ``res_ready`` passes more than eight
cells or reaches more than one register. On the lane of commit 6d7c031 it counts 127
load input bits and 42 output bits without a failure, and ``res_ready`` passes
4 cells to ``res_valid``. It must reject its bad case
(``tests/cases/lane_boundary/bad_lane.sv``) with every line of that folder's
``expected_failures.txt``, or the script fails. The lane before the pin
registers (commit e36836b) fails it, for example with each ``ld_smp`` bit
driving 12 flops and ``res_ready`` reaching 6 registers.

With the boundary registers (RTL at commit 6d7c031, test at commit ccf7d95)
every run passes with 0 mismatches, at the figures of the schedule table
above. The back-to-back runs take a beat in the cycle after the last beat at
182 of the 183 CUTs (all but the last), and the run with gaps at 137. In the
run with gaps and stalls the worst interval is 481 and the mean 445.7 cycles a
CUT. With the pin register's clock gate enabled in every cycle (a copy of the
RTL), so that a waiting beat is overwritten by the next one, every run of the
lane test fails, with 182 mismatches in 183 CUTs back to back.

The X-saturation case gives 0 mismatches in its 40 CUTs at commit 9afd619, at
466 cycles a CUT. The same case on the RTL of commit 8c9dc18, where the shifts
had five bits, reports 28 mismatches (for example 0xfff where the model gives
0x55d, and 0x111 where it gives 0x100), and the script fails.

Size
----

The lane alone was synthesized for the slow corner with the project's unit
constraints (``constraints/unit.sdc``, 7.692 ns, 0.23 ns of uncertainty and
the long-life grade, 1.1235 late on cells) with ``make synth-unit
UNIT=glrt_lane`` at commit 20153b9. It comes to 44,716 cells, 7,190 of them
registers, and 0.711 mm2 of cell area, against 54,913 cells and 8,191
registers for the same run at commit 33daa20. The synthesis keeps the
hierarchy, so the parts below come from the same run.

The scaling of k (commit 83d93b8) brings the lane to 44,795 cells and 7,192
registers in the same run, against 44,716 cells for the Levinson stage of
commit 9a5e1e0 synthesized alongside. The Levinson stage's own logic grows
from 5,635 to 5,738 cells for the factor's adder, the operand multiplexers and
two flags. The estimate of the layout still meets the clock, with 0.03 ns to
spare against 0.04 ns. Commit ef69bbc takes that logic out again, and the lane
alone has not been synthesized since, so the figures below still include it.

The six-bit shifts of the test operands (commit fe82b50) bring the lane to
45,036 cells and 7,208 registers, against 44,795 cells and 7,192 registers for
the RTL of commit 8c9dc18 in the same run. ``lane_whiten`` grows by 67 cells and
``lane_compare`` by 13 for the 16 register bits and the wider exponent sums.
The other 161 cells lie in modules that did not change, within the synthesis's
scatter. The estimate of the layout meets the clock with 0.01 ns to spare, on
a path inside the Levinson stage.

The boundary registers (commit 6d7c031) add 127 flops to each lane: the pin
register, with ``ld_ready`` in place of the old start-up flop. In the
synthesis of the whole two-lane block (``make synth``, four threads) a lane
has 7,333 registers and 719,541 um2 of cells, against 7,206 registers and
714,797 um2 for the RTL of commit e36836b with the same settings, 0.7% more area. The
lane's cell count went from 44,882 to 44,757, within the synthesis's scatter
(``lane_whiten`` alone moved by 202 cells), and the block's from 124,545 to
123,938 cells, with 22,257 registers against 22,002.

.. list-table:: Cells of the lane by part
   :header-rows: 1

   * - part
     - commit 33daa20
     - commit 20153b9
   * - two 18x24 multipliers of the Levinson pool
     - 4,940
     - 4,967
   * - E multiplier, 17x17
     - 1,356
     - on the pool
   * - reciprocal
     - 3,158
     - 3,162
   * - rest of the Levinson stage
     - 6,741
     - 5,681
   * - four 19x19 multipliers of the whitening stage
     - 8,379
     - 8,539
   * - DFT
     - 7,016
     - 6,152
   * - threshold compare and ``x_power``
     - 1,178
     - 949
   * - rest of the whitening stage (rings, normalizers, aligners, snapshot)
     - 19,541
     - 13,828
   * - CUT bank and control
     - 2,604
     - 1,438
   * - total
     - 54,913
     - 44,716

Most of the saving comes from two changes. The CUT is loaded into one bank
instead of a staging bank and a working copy (1,179 registers fewer), and
about 3,000 registers that hold their value between writes, the accumulator
rings above all, sit behind clock gates instead of hold multiplexers. Smaller
ones follow. The E product runs on the Levinson pool, Delta starts from
L(m + 1) through the lag multiplexer of its products instead of a second one,
its scaling shifts only over the range that the error power exponent can take
(2 to 20), Q and X share one saturating adder, and the threshold compare
shifts only one side. The extra register stages of the normalizers cost about
500 cells. Differences of about 200 cells between runs of nearly the same RTL
are within the synthesis's own scatter.

That is still about twice the 22,000 cells that the specification plans for a
lane. The multipliers and the reciprocal take 16,700 cells, the DFT 6,200 and
the 48-bit accumulators with their aligners, normalizers and saturating adders
most of the rest of the whitening stage. Bit-exactness with the model fixes
the 36 accumulators of 48 bits (1,728 registers) and the 48-bit X, because
each of them takes a term from every order and the orders arrive one after
the other. The cycle budget fixes the multiplier count of the present
schedule, because the whitening stage's four multipliers are busy in all but
12 of their 4(m + 23) multiplier cycles of order m and the Levinson pool is
busy in every slot from the updates to the end of the Delta. Fewer multipliers
would need one schedule over both stages, with every complex product in three
real multiplies. By a count of the products (about 1,600 real multiplies a
CUT), three or four shared multipliers would then fit 480 cycles with little
slack. That restructure has not been tried.

The lane that four lanes within the planned size would allow (the
specification's Cell count section) is smaller than the 28,300 cells that the
lane keeps without its multipliers and reciprocal, so even the
shared-multiplier schedule above would not get there, and the design keeps two
lanes.

The synthesis meets the clock by its estimate of the layout with 0.04 ns to
spare. Without the layout estimate the worst slack is -1.18 ns, into the
threshold compare's decision register, followed by the first stages of the
multipliers at about -1.17 ns.

In the synthesis of the whole design at ``LANES`` = 2 (commit 20153b9, with the
lane's submodules added to the design's file list on the command line) each
lane comes to 45,021 cells. In that of run K (layout commit 62a2496, RTL of
commit 1ac0a79) each lane comes to 44,979 cells: 13,943 in the Levinson stage,
29,473 in the whitening stage and 1,563 in the CUT bank, its clock gates and
the control. The ten worst paths without the layout estimate
all lie in the estimator (-2.45 to -2.40 ns), while at commit 33daa20 the worst
ones ran into k at about -2.0 ns. At commit 6e1abea, before the normalizers got
their second register stage, the worst lane path ran through a 17-bit
normalizer at -2.05 ns. A static timing run of the whole-design netlist of
6e1abea on the slow library, without a wire model, puts the latest arrival at
k at 1.43 ns and at its rounding register at 5.17 ns (4.90 ns at k in the unit
netlist of 33daa20).
