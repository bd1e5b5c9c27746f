Front end
=========

The front end (``glrt_front``) takes the sample stream, stores each tile in the
corner-turn store and turns every cell under test (CUT) into one load for a
lane: twelve normalized lags of its training window, their shared exponent, the
CUT's twelve samples and the twelve thresholds of its sweep. It is made of the
tile writer, the corner-turn store with its two read chains, and the lag
estimator. The Python model ``model/estimator.py`` is bit exact to the RTL at
the CUT stream and is the reference for every number below.

.. list-table:: Ports of ``glrt_front`` besides the CUT stream
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``smp_valid``, ``smp_first``, ``smp_last``, ``smp_data[63:0]``, ``smp_ready``
     - in, out
     - sample stream, one transfer when ``smp_valid`` and ``smp_ready`` are high
   * - ``cfg``, ``cfg_valid``
     - in
     - pending configuration set and its valid level
   * - ``frame_error``
     - out
     - one-cycle pulse for each framing error
   * - ``scan_en``
     - in
     - test enable of the clock gates
   * - parameter ``LANES``
     -
     - 2 to 5, sets the number of multiply-accumulate pipelines

Tiles and sweeps
----------------

A sweep of ``SWEEP_CELLS`` = N cells (1 to 4096) arrives as ceil(N/220) tiles.
Tile t holds tile positions 0 to 255, which are sweep cells 220t - 18 to
220t + 237. Positions 18 to 237 (cells 220t to 220t + 219) are the tile's CUTs,
and only those below N are processed. The 18 positions at each edge only train.

A tile arrives as pulse lines 0 to 11, each of 128 beats. Beat b of a line
carries positions 2b (``smp_data[31:0]``) and 2b + 1 (``smp_data[63:32]``), each
word with I in bits 15:0 and Q in bits 31:16. The stream always carries all 256
positions, also where they lie outside the sweep. Such cells (below 0 for tile 0,
at or above N for the last tile) are stored but never enter a window.

For example, a sweep of N = 500 takes three tiles. Tile 0 covers cells -18 to
237 and has CUTs 0 to 219, tile 2 covers cells 422 to 677 and has CUTs 440 to
499, that is 60 CUTs.

Window
------

The window and its legal settings are those of the specification's Window
section. Only cells in 0 to N - 1 are members, and K is the number of members,
from 0 to 2 TRAIN. GUARD = 0 is legal, so K reaches 36 at GUARD = 0 and
TRAIN = 18.

Near the sweep ends K is smaller. With the reset window (TRAIN 16, GUARD 2),
CUT 5 has K = 19, for example.

As the CUT moves on, cells outside the sweep are skipped, and K changes by the
number of real cells that enter less the number that leave.

Lag sums
--------

For a cell with samples x[0] to x[11] (pulse n, complex, 16-bit I and Q) the
lag products are x[n+k] conj(x[n]) for k = 0 to 11 and n = 0 to 11 - k, 78
complex products. With x[n+k] = a + jb and x[n] = c + jd the product is
(ac + bd) + j(bc - ad). The window sum r(k) adds the products of all members,
exactly.

A single product part lies within [-2^31, 2^31]. By the Cauchy-Schwarz
inequality every part of r(k) is bounded by r(0), and r(0) <= 36 x 12 x 2^31
< 2^40. Lag k has 12 - k products a cell, so each of its parts lies within
36 (12 - k) 2^31, and the estimator keeps every sum, and its copy in the
snapshot, as a two's complement integer just wide enough for that bound. The
imaginary part of lag 0 is zero and is not kept, and its real part is never
negative.

.. list-table:: Width of the lag sums
   :header-rows: 1

   * - lags
     - bound (units of 2^31)
     - bits
   * - 0 (real part only)
     - 432
     - 40, unsigned
   * - 1 to 4
     - 396 to 288
     - 41
   * - 5 to 8
     - 252 to 144
     - 40
   * - 9 and 10
     - 108 and 72
     - 39
   * - 11
     - 36
     - 38

The order of the additions and subtractions within a step does not matter, because
the result of modular arithmetic is exact whenever the final value fits. The
unit test case ``peak_power`` drives every lag to within 0.01% of its bound.

Normalization
-------------

The lane receives L(k), an approximation of r'(k) 2^-e, with one shared
exponent e (``cut_exp``, 6-bit two's complement). The lags of the lag-tapered
estimate (the specification, Covariance estimate) are

* r'(0) = (r(0)/12)(1 + 2^-10) + K FLOOR (the loaded lag 0),
* r'(k) = r(k)/12 for k = 1 to 11.

The division by 12 is done with shifts and adds, as a division by 3 and a shift
of 2. The chain for 1/3 replaces u by u + (u >> h) for h = 2, 4, 8 and 16 in
turn, where ``>>`` is an arithmetic shift that rounds toward minus infinity.
It uses 1/(1 - x) = (1 + x)(1 + x^2)(1 + x^4)(1 + x^8) with x = 1/4, so its
output is 4/3 of its input with a relative error below 2^-32, and a further
right shift of 2 gives the third.

**Lag 0 and the exponent.** The loaded lag 0 is formed with 16 fraction bits:

1. A = r(0) + (r(0) << 10), which is r(0)(1 + 2^-10) with 10 fraction bits.
2. The 1/3 chain runs on A << 6, and its output is shifted right by 4.
3. K FLOOR << 16 is added, giving R0 (below 2^53).

With m the position of the leading one of R0, e = m - 36 and
L(0) = R0 >> (m - 20), or R0 << (20 - m) when m < 20. So L(0) always lies in
[2^20, 2^21), truncated, and its imaginary part is 0. The exponent lies in -24
to 16 for every CUT that is not blanked.

**Lags 1 to 11.** Each part v of r(k) is first scaled to 8 guard bits,
y = v << (8 - e), or v >> (e - 8) when e > 8. Then the chain for 1/3 runs on y,
and its output u gives L = (u + 2^11) >> 12, which rounds half up (the shift is
the 8 guard bits, the chain's 2 and the 2 of 12 = 3 x 4). Because
``|r(k)| <= r(0)``, ``|L(k)|`` is at most 2^21, well inside the 24-bit format,
so no clamp is needed, and ``|y|`` stays below 2^33.

The error against r'(k) 2^-e is below 1 LSB for lags 1 to 11 and below
1 + 2^-10 LSB of L(0) when e >= -16. The truncation of L(0) can take almost
1 LSB, and the 1/3 chain adds a little. For example, r(0) = 100,432,899,835
with K = 6 and FLOOR = 0 gives e = 12 and an L(0) 1.00046 LSB under the exact
value. ``tests/unit/est/lag_error.py`` checks both bounds in exact fractions on
20,000 windows and that case, and fails with the bound of L(0) set to 1 LSB.
Smaller exponents only occur with FLOOR = 0 and r'(0) below 1, where L(0) has
fewer significant bits.

Blank rule
----------

A CUT is blanked when K = 0, when r(0) = 0 or when r(0) < 12 K FLOOR, that is,
when the window's mean power r(0)/(12K) is below FLOOR. A blanked CUT gives no
hits and ``x_power`` = 0. Its load still carries a well-conditioned matrix so
that the lane needs no special case: L(0) = 2^20, every other lag 0, and e = 0.
K, the samples and the thresholds are sent as usual.

CUT stream
----------

Each CUT leaves as 12 beats, beat k carrying lag k, the sample of pulse k and
the threshold of Doppler bin k. The header is held over the 12 beats.

.. list-table:: CUT stream
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``cut_valid``, ``cut_ready``
     - 1
     - handshake, one transfer a beat
   * - ``cut_beat``
     - 4
     - beat and lag index k, 0 to 11
   * - ``cut_lag_re``, ``cut_lag_im``
     - 24
     - L(k), two's complement
   * - ``cut_smp``
     - 32
     - sample of pulse k (I 15:0, Q 31:16)
   * - ``cut_eta``
     - 16
     - ``ETA`` of bin k, latched with the sweep
   * - ``cut_exp``
     - 6
     - e, two's complement
   * - ``cut_k``
     - 6
     - K, 0 to 36
   * - ``cut_range``
     - 12
     - sweep cell index of the CUT
   * - ``cut_sweep_start``
     - 1
     - set on the first CUT of a sweep (cell 0)
   * - ``cut_blank``
     - 1
     - set on a blanked CUT

CUTs leave in range order. Beats of one CUT are never interleaved with another
CUT's. ``cut_valid`` can drop between two beats of a CUT, because a beat leaves
as soon as the normalizer has its lag (see below), at most one beat every two
cycles.

Framing
-------

The tile writer checks the markers of every accepted beat. ``smp_first`` starts
a new sweep (tile 0, pulse 0, beat 0), and ``smp_last`` must be set on beat 127
of every pulse line and nowhere else. The writer latches the pending
configuration at ``smp_first``, and that sweep's tiles keep it to their last
CUT while a later sweep may already use a new one. It holds two sets for this.
A new sweep's set goes into the one that the other bank does not point at, and
each bank keeps a pointer to the set of its tile's sweep, copied from tile to
tile. At most two sweeps have tiles in the store at once, one a bank, so two
sets always suffice.

.. list-table:: Framing outcomes
   :header-rows: 1

   * - case
     - outcome
   * - beat before the first ``smp_first`` after reset
     - discarded, no error
   * - ``smp_first`` while a sweep is incomplete
     - framing error, partial tile dropped, the new sweep starts with this beat
   * - ``smp_last`` missing on beat 127 or set on another beat
     - framing error, partial tile dropped, beats discarded until ``smp_first``
   * - beat without ``smp_first`` after a complete sweep
     - framing error, beats discarded until ``smp_first``
   * - beat without ``smp_first`` while discarding
     - discarded, no error

A beat causes at most one framing error, which is a one-cycle pulse on
``frame_error``. ``smp_ready`` stays high while beats are discarded. Complete
tiles are always processed, so after an error the output holds exactly the
CUTs of the complete tiles, and the next sweep starts with ``cut_sweep_start``
set on its first CUT.

The writer holds ``smp_ready`` low while ``cfg_valid`` is low, while its beat
register is full, and while the bank that it must fill is still in use by the
estimator.

Corner-turn store
-----------------

The store has twelve ``RM_IHPSG13_1P_512x32_c2_bm_bist`` macros, each behind
the wrapper ``ct_sram``. Macro p holds pulse p. Addresses 0 to 255 are bank 0
and 256 to 511 bank 1, each bank holding one tile with address bank x 256 plus
the tile position. ``A_BM`` is tied high, the BIST inputs are inactive and
``A_DLY`` is 1.

The macro's read access does not fit one period at the slow corner, so every
read is a two-cycle path. The wrapper registers the macro's inputs, and the read
data is captured by a register at the macro's pins two cycles after the macro
samples the read. The macro has no access in the cycle after a read, so its
outputs are stable for the whole second cycle. The constraints carry a
multicycle of 2 from the macro's outputs, and an assertion in ``ct_sram``
checks the rule in every simulation.

The capture register is also a stage of the read chain. Each macro row (south,
macros 0 to 5, and north, macros 6 to 11) has one 32-bit chain that runs from
both ends of the row toward the middle, where the estimator sits. A stage
either captures its own macro's word or takes the word of the stage further
out, and a register in the middle takes the west branch or the east branch.

A vector read (the twelve words of one tile position) reads the macros of both
rows at the same times, staggered along each branch so that the words reach the
middle register one a cycle, pulses in order. Each row then delivers its six
words in six consecutive cycles, the south row pulses 0 to 5 and the north row
pulses 6 to 11 in the same cycles.

.. list-table:: Vector read, in cycles after the cycle in which the request is accepted
   :header-rows: 1

   * - macro in the row
     - read request
     - macro samples the read
     - word captured at the pins
     - word leaves the middle register
   * - 0 (west end)
     - 1
     - end of 2
     - end of 4
     - 8
   * - 1
     - 3
     - end of 4
     - end of 6
     - 9
   * - 2
     - 5
     - end of 6
     - end of 8
     - 10
   * - 3, 4, 5
     - 6
     - end of 7
     - end of 9
     - 11, 12, 13

A new vector read can be accepted every six cycles, so a macro is read at most
every six cycles. The tile writer writes macro p only in a cycle in which
macro p neither starts a read nor follows one, so reads always take
precedence, and the writer waits instead.

Schedule
--------

The estimator has P multiply-accumulate pipelines, three up to ``LANES`` = 4 and
four at ``LANES`` = 5. Each complex product takes three real multiplies. With
a = x[n+k] and b = x[n] the pipeline forms

* k1 = b_re (a_re + a_im), k2 = a_im (b_re - b_im), k3 = a_re (b_re + b_im),
* re = k1 - k2 and im = k1 - k3,

in three register stages: the operand sums (taken straight from the work
vector), the three 16 x 17 products, and the two differences. The sum of a lag
is updated in the next cycle, three cycles after its product is started. The
differences are exact modulo 2^33 because re and im both lie within
[-2^31, 2^31]. Every pipeline owns
a fixed set of lags, so the accumulators need no arbitration, and the 78
products of a cell are split evenly.

.. list-table:: Lag ownership
   :header-rows: 1

   * - P
     - pipeline 0
     - pipeline 1
     - pipeline 2
     - pipeline 3
     - cycles a cell
   * - 3
     - 0, 1, 9
     - 2, 3, 5
     - 4, 6, 7, 8, 10, 11
     -
     - 26
   * - 4
     - 0, 4
     - 1, 3
     - 2, 5, 9
     - 6, 7, 8, 10, 11
     - 20

A tile starts by clearing the sums and adding the real cells of the first
window (up to 2 ``TRAIN``). Each later CUT needs up to four cell updates, and a
cell outside the sweep costs no pipeline cycles. The next cell's vector is read
while the pipelines work on the current one, so updates follow each other
without a gap. The last real cell of a step carries the step's marker. Three
cycles after that cell's last product has been started, the sums are copied into
a snapshot register, in the same clock edge in which the first product of the
next step lands, so the copy costs no cycle. A step without any real cell
(possible only in sweeps of a few cells) sends a marker of its own.

The normalizer works from the snapshot while the pipelines go on with the next
step. It also reads the CUT's own vector into the CUT buffer, which shifts the
twelve samples out with the beats. The lags are not buffered. The normalizer
hands lag 0 and then each lag k as an (re, im) pair to a single pair register,
from which beat k leaves, and while that register is full and the stream does
not take it, the normalizer's part pipeline is held. A normalization starts only
when the previous CUT's last beat has left. A new marker waits while the
snapshot has not been read, so when the lanes are slower than the estimator the
pipelines stop at the end of a step.

The work vector rotates by one word each slot. Lag k of a pipeline runs over
consecutive slots, so during that run x[n] and x[n + k] stay at two fixed
positions of the rotated vector, and each pipeline picks its operands from only
as many positions as it owns lags.

.. list-table:: Cycles per step and per tile of 220 CUTs (TRAIN 16, GUARD 2)
   :header-rows: 1

   * - ``LANES``
     - P
     - cycles a step
     - tile, from the unit testbench
     - budget 220 x 512 / ``LANES``
   * - 2
     - 3
     - 104
     - 23,625
     - 56,320
   * - 3
     - 3
     - 104
     - 23,625
     - 37,546
   * - 4
     - 3
     - 104
     - 23,625
     - 28,160
   * - 5
     - 4
     - 80
     - 18,177
     - 22,528

A tile is 32 x 26 = 832 cycles for the first window and 219 x 104 cycles for
the steps at P = 3 (23,608 in all), and 640 + 219 x 80 = 18,160 at P = 4. The
tile figures were measured by the unit testbench (case ``four_tiles``, from the
first CUT of one tile to that of the next, tiles 1 to 3) with the stream as fast as the
writer takes it and ``cut_ready`` held high. ``LANES`` = 2 and 3 build the same
estimator as ``LANES`` = 4, and their figures are that build's.

Clock gating
------------

Registers that load rarely sit behind the ``clock_gate`` wrapper instead of an
enable multiplexer: each lag's window sum (one gate a lag, open only when one of
its products lands or the sums are cleared, so the sums are frozen between
tiles), the snapshot, the load and work vectors, the normalizer's part
pipeline, the two sample shift registers and the pair register of the CUT
buffer, and the two configuration sets and two bank descriptors of the tile
writer.
