===========
Jarvis-GLRT
===========

Jarvis-GLRT is the adaptive Doppler detector of our coherent marine radar
processor. For every range cell of a sweep it estimates the clutter covariance
from the neighbouring cells, whitens the cell under test (CUT) and twelve
Doppler steering vectors with an order-11 Levinson-Durbin recursion, and
decides in each of the twelve Doppler bins whether a target is present. It is
the persymmetric generalized likelihood ratio test (GLRT) for a 12-pulse burst,
built in IHP SG13G2 for 130 MHz at the slow corner (1.08 V, 125 C) under a
long-life grade. The ports, registers and protocols are specified in the
interface document, and this document explains the function, the arithmetic and
the physical design.

Function
========

Data flow
---------

Returns arrive pulse by pulse in tiles of 256 range cells on a 64-bit stream
that carries two complex cells a beat. The tile writer stores pulse p of a tile
in memory macro p, so the twelve macros together form a corner-turn store in
which one address holds one cell's twelve pulses. The store is double
buffered, so one tile is written while the previous one is read. The lag
estimator reads cell vectors out of the store, keeps the lag sums of a sliding
window of secondary cells, and hands each CUT to a lane with the normalized
lags, the CUT's samples and the thresholds. Each of ``LANES`` lanes (planned 4,
accepted 2 to 5, and 2 since the first synthesis) takes one CUT at a time and needs up to 512 cycles for it. The
output stage collects the lanes' results in dispatch order, so the detection
words leave in range order.

Tiles overlap by 36 cells. Positions 18 to 237 of a tile are its CUTs (220 a
tile), and the 18 cells at each edge only serve as secondary cells. A sweep of
``SWEEP_CELLS`` = N cells (at most 4,096) takes ceil(N/220) tiles, tile 0
starts at cell -18, and the last tile usually runs past the end of the sweep.
The stream still carries those padding cells, but a cell outside 0 to N - 1
never enters a window. Near both ends of a sweep the window therefore holds
fewer real cells, and their count K goes with the CUT to the lane. With the
reset window, CUT 0 has K = 16, and a sweep shorter than one tile has short
windows at both ends. The front end's section below gives the tile layout with
an example.

Window
------

The window of CUT c has ``TRAIN`` secondary cells on each side, behind
``GUARD`` guard cells on each side: cells c - GUARD - TRAIN to c - GUARD - 1
and c + GUARD + 1 to c + GUARD + TRAIN. At reset TRAIN is 16 and GUARD is 2,
so K = 32 away from the sweep ends. The tile margin of 18 cells sets the legal
range, 1 <= TRAIN and GUARD + TRAIN <= 18, which keeps every window inside its
tile. A write outside that range is refused as the interface document
describes.

When the CUT moves from c to c + 1, cells c - GUARD and c + GUARD + TRAIN + 1
enter the window and cells c - GUARD - TRAIN and c + GUARD + 1 leave it. The
estimator adds the lag products of an entering cell and subtracts those of a
leaving cell. The products are exact integers, so a cell takes out exactly what
it put in and the sums never drift.

Covariance estimate
-------------------

For a cell with samples x[0] to x[11], one per pulse, the lag products are
x[n+k] conj(x[n]) for k = 0 to 11. The window sum r(k) adds them over n = 0 to
11 - k and over the K real cells of the window. The estimate is the lag-tapered
Toeplitz matrix with the lags::

    r-hat(k) = r(k) / (12 K)                   for k = 1 to 11
    r-hat(0) = (r(0) / (12 K)) (1 + 2^-10) + FLOOR

Without the loading this is the mean over the window of each cell's own biased
autocorrelation, (1/12) times the sum over n of x[n+k] conj(x[n]). For one cell
that sequence is the autocorrelation of a finite signal, so its Toeplitz matrix
is positive semidefinite, and a sum of such matrices is too. The estimate is
therefore positive semidefinite for any data, and the loading makes it positive
definite with a smallest eigenvalue of at least 2^-10 r(0)/(12 K) + ``FLOOR``.
That margin also covers the rounding of the normalized lags, which moves an
eigenvalue by at most 23 LSB of L(0), less than 2^-15 of lag 0. The Toeplitz form already contains the
forward-backward average, so no backward pass is needed.

The price is a bias. The expected lag k is the true one times (12 - k)/12, a
triangular taper, which widens the clutter notch to about one Doppler bin each
side and spreads strong clutter over the whole band. The diagonal average
r(k)/((12 - k) K), which the design used before, has no such bias but is
indefinite in most clutter windows with K = 32. A per-lag weight w(k) keeps
every estimate positive semidefinite when the Toeplitz matrix of w is itself
positive semidefinite (the Schur product theorem), and then no weight exceeds
w(0), so such a weighting can only taper the lags further. `Loss study`_
compares the choices.

A window whose mean power r(0)/(12 K) is below ``FLOOR``, or whose r(0) is 0,
or which holds no real cell (K = 0), is blanked. A blanked CUT reports no hits
and ``x_power`` = 0, also when the CUT holds a strong target. The loading alone
would keep a sector of zeros well conditioned, but we keep the rule because a
window under the floor carries no usable estimate of the interference. So
``FLOOR`` must sit below the receiver's noise power, and the interface document
gives the setting with the ``FLOOR`` register.

Since the divisor 12 is a constant, the normalization costs only shifts and
adds. The lane never divides by K. It receives L(k) = r'(k) 2^-e with
r'(k) = K r-hat(k) and one shared exponent e per CUT, and works on the Toeplitz
matrix R'' of L. Then the quantities of the test below scale as
u'' = 2^e u / K, Q'' = 2^e Q / K and X'' = 2^e X / K, and the test becomes
``K |u''_d|^2 > eta_d Q''_d (2^e + X'')``, with X = K X'' 2^-e reported.

Levinson-Durbin recursion
-------------------------

Each lane runs the recursion for the orders m = 1 to 11. With the forward
predictor a_(m-1) (a_(m-1)[0] = 1) and the error power E_(m-1), starting from
E_0 = r(0), it forms::

    Delta_m = sum over i = 0 to m - 1 of a_(m-1)[i] r(m - i)
    k_m     = -Delta_m / E_(m-1)
    a_m     = [a_(m-1), 0] + k_m [0, b_(m-1)]
    E_m     = E_(m-1) (1 - |k_m|^2)

where the backward predictor b_m is a_m reversed and conjugated, so that
b_m[m] = 1. The predictors give the inverse as a sum of rank-one terms::

    R^-1 = sum over m = 0 to 11 of b_m b_m^H / E_m

with b_0 = e_0 (the unit vector of pulse 0) and E_0 = r(0). Order 0 belongs in
every sum. Without it, white noise (R = I) gives Q_d = 11 instead of 12. Once
``|k_m|`` reaches 1 - 2^-10, or E_m would fall below about 2^-18 of lag 0, the
recursion sets k to 0 for that order and every later one, so the predictor of
the last good order is kept and E stops falling. The result is then the
inverse of the maximum-entropy extension of the good lags, which is always
positive definite.

The division by E_(m-1) uses a reciprocal after "Small FPGA polynomial
approximations with 3-bit coefficients and low-precision estimations of the
powers of x", following its sections "The 3-bit Coefficients and Estimations of
Powers of x Method" and "Low-Precision Estimations of the Powers of x". E is
normalized to [1, 2), a piecewise quadratic with coefficients of at most three
nonzero signed digits and a truncated square gives a seed y with an error of at
most 2^-9, and one Newton step y (2 - E y) brings it to 16 bits. The same
document's section "Some Accuracy Results" gives a single quadratic for 1/x on
[1, 2) a maximum error of only 5.4 bits, which one Newton step would take to
about 11, so the seed uses at least four segments. The model checks every
16-bit mantissa.

Whitening and test
------------------

At each order m = 0 to 11 the lane forms the whitened CUT term z_m = b_m^H x
and the whitened steering terms t_(d,m) = b_m^H s_d for the twelve Doppler bins,
with s_d[n] = exp(j 2 pi d n / 12). The steering phases are multiples of 30
degrees, so t_(d,m) is a 12-point DFT of b_m with constant multipliers. The lane
accumulates::

    X   = sum over m of |z_m|^2 / E_m
    Q_d = sum over m of |t_(d,m)|^2 / E_m
    u_d = sum over m of conj(t_(d,m)) z_m / E_m

which are x^H R^-1 x, s_d^H R^-1 s_d and s_d^H R^-1 x. Bin d detects when::

    K |u_d|^2 > eta_d Q_d (K + X)

This is the cross-multiplied form of the GLRT statistic
``|s^H R^-1 x|^2 / (s^H R^-1 s (1 + x^H R^-1 x / K)) > eta / K``, with the window's
real cell count K. No division is needed. The threshold of bin d is its
register value over 1024 (``ETA0`` to ``ETA11``), and the lane takes the twelve
thresholds with each CUT.
For example, with the reset thresholds (eta = 6.17) and K = 32, a bin detects
when its normalized statistic exceeds 0.193 of its largest possible value.

The detection word carries the range index, the twelve hit bits, the
``sweep_start`` flag of cell 0 and X as ``x_power``, as the interface document
defines.

Number formats
==============

The bit-accurate Python model (the front end's ``model/estimator.py`` and the
lane's ``model/lane.py`` and ``model/recip.py``) fixes every width, and a
double-precision version of the same algorithm (``model/reference.py``) must
give the same decisions except where the statistic lies within 2^-10 of the
threshold, measured as \|log2(statistic / eta)\|. The table summarizes the
formats, and the front end's and the lane's sections give the details.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - quantity
     - format
   * - input sample
     - 16-bit I and 16-bit Q, two's complement
   * - window lag sums r(k)
     - exact integers, 41-bit two's complement
   * - normalized lags L(k)
     - 24-bit two's complement, L(0) in [2^20, 2^21), with one 6-bit
       exponent e a CUT
   * - real cell count K
     - 6 bits, 0 to 36
   * - predictor coefficients
     - 18 bits
   * - error power E
     - range down to 2^-18 of r(0)
   * - reciprocal 1/E
     - 17-bit result, 1/E about Y 2^-16, seed error at most 2^-9, one Newton
       step
   * - thresholds eta_d
     - 16-bit unsigned, eta = ETA/1024
   * - ``x_power``
     - 5-bit exponent, 10-bit truncated mantissa

``python3 model/reference.py --against-model`` checks the rule on a
700-cell sweep with a 30 dB clutter patch at four thresholds (ETA 1024, 2048,
4096 and 6320). At commit 79e6665, on the lag-tapered estimate, the
bit-accurate lane gives exactly the reference's decisions at all four, and its
own double-precision twin agrees with the reference in every cell. With
``--edges`` the command searches every threshold code of every cell and bin
instead. There some cell and bin pairs have codes farther than 2^-10 from the
statistic at which the bit-accurate lane and its twin decide differently, so
the rule is not met in clutter and the check fails. It fails at the default
threshold too. In 30 dB clutter of width 0.02 with K = 32 and ETA 6320, a bin-7 target whose
double-precision statistic is 6.17782 (1.39 10^-3 in log2 above eta) gives no
hit in the bit-accurate lane and a hit in its twin, and such flips were found
up to 1.95 10^-3 from eta. The lane's section gives the cause (mainly
the 18-bit coefficients and reflection coefficients) and the error of its
statistic in clutter, with the counts of the threshold search.

.. include:: spec_estimator.rst

.. include:: spec_lane.rst

Throughput
==========

A lane finishes one cell every 512 cycles, so the block handles ``LANES`` x
130 MHz / 512 = ``LANES`` x 253,906 cells/s. A sweep of 4,096 cells must be
done within one burst of 12 pulses, 12/PRF. The table gives the highest PRF
that each lane count covers.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells/s
     - 4,096-cell sweep
     - highest PRF
   * - 2
     - 507,800
     - 8.07 ms
     - 1.49 kHz
   * - 3
     - 761,700
     - 5.38 ms
     - 2.23 kHz
   * - 4
     - 1,015,600
     - 4.03 ms
     - 2.98 kHz
   * - 5
     - 1,269,500
     - 3.23 ms
     - 3.72 kHz

The radar needs 2.4 kHz, which is 819,200 cells/s. Only four or five lanes
cover it. At three lanes a sweep takes 5.38 ms against a 5 ms burst, so the
block keeps up only to 2.23 kHz.

The block is built with ``LANES`` = 2, the accepted count that the corrected
size gives (see Cell count below). Two lanes carry 507,800 cells/s at the bound
of 512 cycles a cell, which covers 4,096-cell sweeps up to a PRF of 1.49 kHz,
or 2.4 kHz for sweeps of up to 2,539 cells. The README states this. The
testbench's workload run measures 479.5 lane cycles a cell sustained on the
present design (bench at commit 1580aa0, 481.9 in the sign-off of run K while
k was scaled at the limit), which is 542,200 cells/s and would carry 4,096-cell
sweeps to 1.59 kHz. The lane's boundary registers (commit 6d7c031) add one
cycle to every CUT and bring the figure to 480.5. The same run on the
four-lane derivative (``jarvis_glrt_l4``) gives 486.2 at that commit. We quote the PRF at the bound, because the sustained figure depends
on the data (a blank CUT finishes early).

The input side is not the limit. A sweep of 4,096 cells is 19 tiles of 1,536
beats, and at two cycles a beat that is 58,368 cycles, against
4,096 x 512 / 4 = 524,288 cycles for four lanes to finish the sweep.

Throughput is measured as a sustained figure over a run of several tiles. It
is the number of cycles between the first and the last detection word, times
``LANES``, over the number of words between them. The testbench's workload run prints it as
``FIGURE lane_cycles_per_cell``, and it must not exceed 512. A count of a lane's
busy cycles alone would pass while the estimator starves the lanes.

Sizes and margins
=================

Cell count
----------

The requirements planned about 106,000 cells at four lanes, 22,000 a lane and
18,000 shared. The first synthesis gave more than twice that a lane, so the
planned size was corrected to the count that synthesis gives, and the lane
count to the accepted count nearest the old plan, which is two. The size of
the block is that of run K (layout commit 62a2496, RTL frozen at commit
1ac0a79), whose synthesis gave 125,033 cells, 22,070 of them registers.

.. list-table:: Synthesized cells of run K by unit
   :header-rows: 1
   :widths: 75 25

   * - unit
     - cells
   * - front end (``u_front``)
     - 31,431
   * - of it the lag estimator
     - 27,770
   * - of it the corner-turn store, its 12 macros included
     - 2,450
   * - of it the tile writer
     - 1,146
   * - two lanes (``u_lane[i].lane``), 44,979 each
     - 89,958
   * - register port (``u_reg``)
     - 1,554
   * - dispatch, configuration pull and output stage
     - 1,802
   * - reset synchronizers, frame-error toggle and top level
     - 288
   * - whole design
     - 125,033

The shared part (everything but the lanes) comes to 35,075 cells against the
18,000 planned, and a lane to 44,979 against 22,000. Four lanes in the old
plan of 106,000 cells would therefore need lanes of about 17,700 cells, 39% of
the present lane. The lane's section gives the lane's cells by
part and what a smaller lane would take. Layout adds scan twins in place of
the flops, the clock trees and the repair and hold buffers, so the routed
block of run K holds 158,232 cells without fill.

Outline
-------

The outline is a 4.5:1 strip between the pulse compressor to the south and the
plot extractor to the north, at 62% utilization. We count utilization as the
floorplan does, as the standard-cell area of the scan-ready synthesized
netlist plus the macro area, over the core area. The placed figure, with the clock tree
and repair buffers, is reported beside it.

The requirements estimated 1.9 mm2 of cells and 0.957 mm2 of macros (twelve
of 416.64 um x 191.34 um), which gave a core of (1.9 + 0.957) / 0.62 = 4.61 mm2,
about 4.55 mm by 1.01 mm. The first synthesis of the whole design
(the run record Synthesis, commit 3d1b939) replaced that estimate. One lane came
to about 55,000 cells against 22,000 planned, so no lane count in the accepted
range comes near the planned 106,000 cells. The lane and the estimator were
then made smaller with the same results, and the synthesis of commit 92c865f
gave 125,391 cells at ``LANES`` = 2, still the nearest count. The outline below
follows from that run. It rests on synthesis areas, before placement, and is
frozen at RTL freeze.

.. list-table:: Outline at ``LANES`` = 2, commit 92c865f
   :header-rows: 1
   :widths: 44 56

   * - item
     - value
   * - standard cells, synthesized
     - 2.067 mm2
   * - scan twins of 22,031 flops
     - 0.320 mm2
   * - macros, 12 x 0.07972 mm2
     - 0.957 mm2
   * - core area at 62%
     - (2.067 + 0.320 + 0.957) / 0.62 = 5.39 mm2
   * - height at 4.5:1
     - sqrt(5.39 / 4.5) = 1.095 mm
   * - width
     - 4.5 x 1.095 = 4.93 mm

The floorplan script makes the same derivation from the netlist it is given.
For that synthesis it set a core of 4,932.96 by 1,096.20 um (a die of 4,941.60
by 1,111.32 um) and measured 61.84%, and placement with repair, before the
clock tree, ended at 65.96% (the run record Placement, run D).

Six macros line each long edge with their long side along the strip, at an
even pitch of one sixth of the core width. A row takes 6 x 416.64 um = 2.50 mm
and leaves 2.43 mm of gaps, so every inner gap, the middle one included, is
4.93/6 - 0.417 = 0.405 mm and the two end gaps are half that. The middle gaps
carry the stream pins (70 on the south edge) and the detection pins (42 on the
north edge).

The band between the rows is 1.096 - 2 x 0.191 = 0.713 mm high, or 0.673 mm
inside the macro halos of 20 um, which is 3.32 mm2. The 2.39 mm2 of scan-ready
cells would fill that band alone to 72% before the clock tree and repair, while
the gaps of the two rows keep 2 x 2.43 mm x 0.191 mm = 0.93 mm2. The lane
regions therefore take in the gaps between the macros.

Memory read
-----------

The macro's read access at the slow corner is 6.38 to 6.69 ns. With the grade's
late derate of 1.1235 that becomes 7.17 to 7.52 ns, against a period of
7.692 ns less 0.23 ns of setup uncertainty, 7.46 ns. The upper end does not
fit, so every read is a two-cycle path. The read data is captured by a register
at the macro's pins two cycles after the read, and the macro has no access in
the cycle after a read. The two cycles give 15.15 ns against 7.52 ns. The
constraints carry a multicycle of 2 on the macro outputs, and an assertion in
the macro wrapper checks the rule in every simulation.

At the slow corner with the grade's 0.3 ns clock transition, the macro needs up
to 1.11 ns of hold on ``A_ADDR`` and 0.98 ns on ``A_DIN``, which hold repair at
the input registers provides.

Estimator
---------

A tile starts by summing its first window, 32 cells of 78 complex products, and
then does four cell updates for each of the other 219 CUTs::

    32 x 78 + 219 x 4 x 78 = 2,496 + 68,328 = 70,824 products a tile.

At ``LANES`` = 4 the lanes finish a tile's 220 cells in 220 x 512 / 4 = 28,160
cycles, so one product a cycle would need 2.5 pipelines, and the estimator has
three complex multiply-accumulate pipelines. With each pipeline owning fixed
lags, the slowest one takes 26 cycles a cell, 104 a step, and 23,608 cycles a
tile. At ``LANES`` = 5 the lanes need a tile every 22,528 cycles, which three
pipelines miss by 1,080 cycles, so the estimator has four pipelines there
(80 cycles a step, 18,160 a tile). The front end's section gives the lag
ownership.

The estimator reads a cell vector one macro at a time onto a 32-bit pipelined
read chain per macro row, so the 384 bits of a cell never travel as one wide
bus. A step needs at most five vectors (four updates and the CUT), 60 reads,
against 102 cycles a step at ``LANES`` = 5.

Lane
----

The lane has 512 cycles a cell, and we aim at 480 so that tile changes and the
estimator's start of a tile still fit in a sustained 512. A 16-bit multiply no
longer fits one derated period, so every multiply takes two pipeline stages,
and the chain from E_(m-1) to k_m (normalize, seed, Newton step, multiply by
Delta_m, round) is bounded at 12 cycles. The lane's schedule meets both
bounds whatever the data, and the lane's section gives the measured chain,
service time and sustained rate. With the earlier 448-cycle
schedule the testbench's workload run gave 446.9 cycles a cell at ``LANES`` = 2
(commit 07e9b47), 449.4 at ``LANES`` = 4 (commit 3d1b939), and 447.6 at
``LANES`` = 5 with a copy of the testbench set to that count (commit 1fb95dd).

Long-life grade
---------------

The radar is qualified for fifteen years at sea, so the block signs off with
end-of-life margins. A build-time script reads the installed kit and writes the
grade. It only tightens the kit:

* a late derate of 1.05 x 1.07 = 1.1235 on every cell and macro delay at the
  slow corner, with the early derate left at 0.95
* a maximum transition of 0.6 ns on data nets and 0.3 ns on clock nets
* a non-default rule of twice the minimum width and spacing of Metal4 and
  Metal5, taken from the technology LEF, for every clock net above the final
  buffer level, which is routed on those two layers only.

The 1.07 is a late derate only. Scaling the Liberty tables by 1.07 would slow
early paths as well and give hold repair false credit. At 1.11 ns of hold on
``A_ADDR``, repair against scaled tables stops at a kit delay of
1.11 / (1.07 x 0.95) = 1.092 ns, which under the late-only grade arrives at
1.092 x 0.95 = 1.037 ns, 73 ps short on every repaired macro input. The SDC
applies the derates and limits in every mode. A test of our own that shows the
slow corner carrying 1.1235 late and 0.95 early has not been written yet.

Floorplan and clocking
======================

Placement
---------

The twelve macros line the two long edges, six a side, spread along the strip.
Macros 0 to 5 form the south row, which is mirrored so that its pins face
north, and macros 6 to 11 the north row, whose pins face south. Each macro's
capture register sits at its pin edge. The two read chains, one a row, run
toward the middle, where the estimator, the dispatch and the output stage sit.

The stream pins and ``clk`` enter through a gap in the middle of the south
row, and the detection pins leave through a gap in the middle of the north row.
The lanes pair up west and east, each pair in a placement region that includes
the gaps between the macros of its half. The regions guide global placement
only and are released before legalization, because a region held to the end
packed a full-density strip along its inner edge. At two lanes lane 0 takes the
west half and lane 1 the east half, at four lanes 0 and 1 go west and 2 and 3
east, and with an odd count the last lane takes the middle. The lane bus and the result bus are
registered where they enter each half, and again at each lane's pins, where
every load input meets one register and every result output leaves one. Each
lane's load valid and result ready come from flops of their own in the
dispatch and the output stage.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 12 70 18

   * - edge
     - ports
     - pins
   * - south
     - ``smp_valid``, ``smp_first``, ``smp_last``, ``smp_data[63:0]``,
       ``smp_ready``, ``clk``, ``rst_n``
     - 70
   * - north
     - ``det_valid``, ``det_data[39:0]``, ``det_ready``
     - 42
   * - west
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``,
       ``reg_addr[7:0]``, ``reg_wdata[31:0]``, ``reg_ack``,
       ``reg_rdata[31:0]``
     - 77
   * - east
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 34

The register pins sit on the west edge and the test pins on the east edge, both
between the macro rows. Every macro's 188 signal pins lie on the long edge that
faces the middle band.

Power grid
----------

Signals and supplies stay at or below TopMetal1, because TopMetal2 belongs to
the chip. The grid is made of Metal1 rails, horizontal Metal5 straps and
vertical TopMetal1 straps, and the TopMetal1 straps are the block's supply pins.
The Metal5 straps cross every macro's Metal4 supply pins. The static drop limit
is 3% a rail, 36 mV at 1.2 V. The drop analysis feeds the grid where the chip's
TopMetal2 straps cross our pins, at the pitch that the integration notes require
of the chip.

Clock tree
----------

The clock enters at the middle of the south edge. Its trunk runs east and west
along the middle band on Metal5 and branches north and south on Metal4. Every
clock net above the final buffer level uses the grade's non-default rule and is
routed on Metal4 and Metal5 only, and the Metal5 straps leave free tracks along
the trunk's path. Skew must stay within 0.6 ns, measured by our own script
because the sign-off's skew figure leaves out the macros' clock pins. The trunk
report lists every clock net above the final buffer level with its length by
layer and width.

Clocks and resets
=================

The core clock ``clk`` (SDC clock ``core_clk``, 7.692 ns) and the register
clock ``reg_clk`` (20 ns) are asynchronous. In scan shift both run at 40 ns.
Each domain has its own reset, asserted asynchronously and released through a
two-stage synchronizer on its own clock. In shift, ``test_mode`` bypasses the
synchronizers so that scan controls every flop. While a domain is in reset its
ports accept nothing.

The settings cross to the core as complete sets. The register side holds a
staging bank, which the port writes, and a committed bank, which a commit fills
from the staging bank. The core pulls the 15 committed words one at a time over
a four-phase level handshake with two synchronizer stages on each side, and
applies only a complete pull. The register side drives a set-valid level that
its own reset drops, and a commit sequence bit that toggles on every commit.
The core throws a partial pull away and starts again from word 0 when set-valid
drops or the sequence bit changes under it, and a commit is held off while the
core reports a pull in progress. Each crossing is bounded by one core period of
delay.

A new set applies from the first sweep whose ``smp_first`` comes after the core
has applied it, because the tile writer latches the set with ``smp_first`` into
the sweep's tile descriptors and every later stage switches when the first tile
or CUT of the new sweep reaches it. The register side shows this moment as
``SET_CURRENT``. The core returns the sequence bit of the set it holds together
with a set-current level, and ``SET_CURRENT`` is 1 only while that bit equals
the register side's own. A commit toggles the register side's bit at the edge
of its acknowledge, so ``SET_CURRENT`` reads 0 from then on, also while the
core's level is still on its way through the synchronizer, and it reads 1 again
only once the core holds the whole new set. A sweep that starts before that
may use either set, so software waits for ``SET_CURRENT`` before it sends a
sweep that needs the new one.

Two commits four register cycles apart, the fastest that a master clocked by
``reg_clk`` can send, may toggle the bit back before the register side has
seen the core react to the first. The second commit is then not held off, and
the core throws the pull it had begun away and pulls the bank of the second.
With both crossing paths at their longest, the core's old level still meets a
matching bit in the register cycle after the second acknowledge, but the port
cannot take a read in that cycle, and by the next one the level has dropped.

A register reset drops set-valid and the acknowledge together and changes the
held word at once, possibly just as the core captures the last word of a pull.
The core must therefore see set-valid fall before it applies the pull. The two
levels pass separate synchronizers and can be seen up to two core cycles apart,
one cycle because either path may take up to one core period and one because a
first stage that goes metastable can resolve a cycle late. After the
acknowledge of the last word has fallen, the core keeps the pull in its buffer
for three more cycles, one more than that skew, and applies it only if
set-valid and the sequence bit stayed unchanged throughout. Otherwise the pull
is thrown away and started again once set-valid returns. The wait adds 23 ns to
a pull of about 3 us. The unit testbench of the crossing delays set-valid by 7
and 15 ns and asserts the register reset just before each core edge around the
capture of words 0, 7, 13 and 14.

**A reset of the core alone** clears the core. It drops ``smp_ready`` and
``det_valid``, discards every tile and word in flight, and abandons a pull in
progress. After the release the core waits until it sees the acknowledge low,
pulls a fresh copy of the committed set, and only then raises ``smp_ready``.
The register side keeps its banks and status.

**A reset of the register port alone** sets the staging and committed banks to
their reset values and clears the status. It drops ``reg_ack`` and set-valid.
The core keeps its copy and goes on detecting with it, throws a partial pull
away, and pulls again when the set becomes valid, so the reset values apply
from the next sweep after that pull.

Each reset must be held for at least four ``reg_clk`` periods, 80 ns, with both
clocks running. When one side of the level handshake is reset, the other side
must see the changed level through its two synchronizer stages and answer, and
the answer must come back through the two stages of the first side, plus one
cycle in which the answering register changes::

    2 x 20 ns + 2 x 7.692 ns + 20 ns = 75.4 ns, rounded up to 4 x 20 ns = 80 ns.

The same length covers the reset synchronizers themselves, which need two edges
of their own clock, and the control registers of the core's pipelines, which
are cleared asynchronously. The testbench applies each reset at this length,
alone and together, in every cycle of a word transfer between the clocks.

A framing error (a misplaced ``smp_first`` or ``smp_last``, or a beat after a
complete sweep without ``smp_first``) sets the sticky ``FRAME_ERR`` status bit.
The partial tile is dropped, the block resynchronizes at the next
``smp_first``, and the output holds the words of the complete tiles only. The
interface document gives every case.

The error reaches the register side as a flip of a toggle, which a two-stage
synchronizer on ``reg_clk`` turns into one pulse. The tile writer can flag
errors on beats one core cycle apart, and two flips between two ``reg_clk``
edges would cancel. The toggle's level therefore returns to the core through a
second synchronizer, and the core makes no new flip until the last one has come
back. An error in the meantime waits as a pending bit and merges into the next
flip, which the sticky bit allows. An isolated error sets ``FRAME_ERR`` at most
about 88 ns after its beat, and one that waits for a flip to return about
171 ns, each with a late first stage in every synchronizer, so both stay within
the 200 ns of the interface.

Registers at reset
==================

.. list-table::
   :header-rows: 1

   * - register
     - reset value
     - meaning
   * - ``WINDOW``
     - 0x00000210
     - ``TRAIN`` = 16, ``GUARD`` = 2, so K = 32
   * - ``SWEEP_CELLS``
     - 4096
     - full sweep, 19 tiles
   * - ``FLOOR``
     - 16
     - mean window power below 16 LSB squared is blanked
   * - ``ETA0`` to ``ETA11``
     - 6320 (0x18B0)
     - eta = 6.17, false-alarm probability 1e-4 a bin in noise alone
   * - ``STATUS``
     - 0
     - no set held yet, no errors

The default threshold comes from the loss study below. For noise alone, K = 32
and the reset window, the detector exceeds eta = 6.172 in 1e-4 of the 1.8
million bin tests, and the register value is that eta times 1024, rounded
(1.01e-4 measured at 6320). The full sample covariance needs 11.45 for the same
rate (11.36 in the closed form (1 - eta/K)^(K - 11) of that detector). The
Toeplitz estimate averages more products a lag and is closer to the true
covariance in white noise, so it needs a lower threshold. Near the sweep ends,
where K is smaller, the same threshold gives a lower false-alarm probability,
none in 600,000 bin tests at K = 16 and 2.7e-5 at K = 24 in the same run.
That costs sensitivity there. In the same run, in white noise with a bin-3
target, a detection probability of 0.5 needs an SNR of -0.92 dB a pulse at
K = 32, 1.35 dB at K = 16 with the same threshold and -0.58 dB at K = 16 with
its own threshold for 1e-4 (eta = 4.64). So the first and last 18 cells of a sweep, where K is
16 to 31, lose up to 1.9 dB. We accept this rather than scale eta by K.

Loss study
==========

The study measures what the estimate costs against the full sample covariance
in sea clutter, and compares it with the diagonal average that the design used
before and with two further tapers that the normalizer could form with a few
more adds. The clutter has a Gaussian spectrum at zero Doppler with a standard
deviation of 0.005 or 0.02 of the PRF, at clutter-to-noise ratios (CNR) of 20
to 60 dB over unit noise, with K = 32 secondary cells that share the CUT's
covariance. Every detector runs on the same data. The four Toeplitz estimates
weight the lags r(k)/(12 K) by w(k), each with the loading of 2^-10, floor 0 in
this scaling and the lane's keep rule (at 1 - 2^-10 and at 2^-18 of lag 0), and
the fifth detector uses the full 12 x 12 sample covariance.

.. list-table:: Estimates in the study
   :header-rows: 1

   * - name
     - w(k)
     - smallest eigenvalue of the Toeplitz matrix of w
     - cost in the normalizer
   * - diagonal
     - 12/(12 - k), the design's previous estimate
     - -14.7, so not positive semidefinite
     - a chain for each odd part of 12 - k
   * - tapered
     - 1, the specified estimate
     - 0 (rank one)
     - one fixed 1/3 chain
   * - triangle
     - (12 - k)/12
     - 0.042
     - a multiply by 12 - k (two adds at most) and a 1/9 chain
   * - exponential
     - (1 - 2^-4)^k within 0.6%, as codes of at most four nonzero signed digits
       (1024, 960, 900, 840, 792, 740, 696, 648, 608, 572, 536 and 503, over
       1024)
     - 0.030
     - a constant multiply a lag, up to three adds

The false-alarm columns give each detector in that clutter at its own default
threshold, set in noise alone as ``ETA`` is (6320 for the tapered estimate,
6143 for the triangle, 6189 for the exponential and 7027 for the diagonal
average). The detection loss is the extra SINR that a detector needs to reach a
detection probability of 0.5 at a false-alarm probability of 1e-3, each with its
own threshold set in that clutter, over the full sample covariance. The median
SINR loss is the output SINR of the adaptive filter R-hat^-1 s_d against that
of the known covariance, median over trials. The indefinite columns give the
share of windows in which the loaded estimate has a negative eigenvalue before
the recursion's keep rule acts.

The tables are copied from the output of ``python3 model/loss_study.py`` at
commit 304bbd2 (seed 2026, 234 s) and are regenerated only from it. The study
takes 12,000 trials a case for the thresholds, 3,000 for the
losses and 150,000 noise windows for the default thresholds. A false-alarm
figure of 0 means none in 12,000 trials, that is below about 8e-5.

.. table:: False alarms at the default threshold and detection loss

   +----------+-------+-----+----------+---------+----------+-------------+---------+----------+---------+----------+-------------+
   | CNR (dB) | width | bin | false alarms at the default ETA                       | detection loss (dB)                         |
   |          |       |     +----------+---------+----------+-------------+---------+----------+---------+----------+-------------+
   |          |       |     | diagonal | tapered | triangle | exponential | sample  | diagonal | tapered | triangle | exponential |
   +==========+=======+=====+==========+=========+==========+=============+=========+==========+=========+==========+=============+
   | 20       | 0.005 | 1   | 1.1e-01  | 0.0e+00 | 0.0e+00  | 0.0e+00     | 1.7e-04 | 12.3     | 5.6     | 7.0      | 6.3         |
   +----------+-------+-----+----------+---------+----------+-------------+---------+----------+---------+----------+-------------+
   | 20       | 0.005 | 3   | 1.3e-01  | 0.0e+00 | 0.0e+00  | 0.0e+00     | 0.0e+00 | 12.4     | -1.7    | -1.5     | -1.5        |
   +----------+-------+-----+----------+---------+----------+-------------+---------+----------+---------+----------+-------------+
   | 20       | 0.005 | 6   | 7.7e-02  | 0.0e+00 | 0.0e+00  | 0.0e+00     | 8.3e-05 | 12.4     | -2.3    | -2.2     | -2.2        |
   +----------+-------+-----+----------+---------+----------+-------------+---------+----------+---------+----------+-------------+
   | 20       | 0.02  | 1   | 7.4e-02  | 0.0e+00 | 0.0e+00  | 0.0e+00     | 8.3e-05 | 14.0     | 0.8     | 2.2      | 1.9         |
   +----------+-------+-----+----------+---------+----------+-------------+---------+----------+---------+----------+-------------+
   | 20       | 0.02  | 3   | 1.2e-01  | 0.0e+00 | 0.0e+00  | 0.0e+00     | 0.0e+00 | 14.7     | -1.0    | -0.5     | -0.6        |
   +----------+-------+-----+----------+---------+----------+-------------+---------+----------+---------+----------+-------------+
   | 20       | 0.02  | 6   | 6.8e-02  | 0.0e+00 | 0.0e+00  | 0.0e+00     | 8.3e-05 | 15.5     | -1.7    | -1.5     | -1.6        |
   +----------+-------+-----+----------+---------+----------+-------------+---------+----------+---------+----------+-------------+
   | 30       | 0.005 | 1   | 3.0e-02  | 0.0e+00 | 0.0e+00  | 0.0e+00     | 1.7e-04 | 12.2     | 12.9    | 14.6     | 13.9        |
   +----------+-------+-----+----------+---------+----------+-------------+---------+----------+---------+----------+-------------+
   | 30       | 0.005 | 3   | 8.5e-02  | 0.0e+00 | 0.0e+00  | 0.0e+00     | 0.0e+00 | 12.5     | 0.4     | 1.4      | 1.2         |
   +----------+-------+-----+----------+---------+----------+-------------+---------+----------+---------+----------+-------------+
   | 30       | 0.005 | 6   | 6.1e-02  | 0.0e+00 | 0.0e+00  | 0.0e+00     | 8.3e-05 | 12.2     | -2.1    | -1.8     | -1.9        |
   +----------+-------+-----+----------+---------+----------+-------------+---------+----------+---------+----------+-------------+
   | 30       | 0.02  | 1   | 2.6e-02  | 0.0e+00 | 0.0e+00  | 0.0e+00     | 8.3e-05 | 11.7     | 4.5     | 6.2      | 5.8         |
   +----------+-------+-----+----------+---------+----------+-------------+---------+----------+---------+----------+-------------+
   | 30       | 0.02  | 3   | 2.6e-02  | 0.0e+00 | 0.0e+00  | 0.0e+00     | 8.3e-05 | 15.7     | -0.4    | 1.8      | 1.3         |
   +----------+-------+-----+----------+---------+----------+-------------+---------+----------+---------+----------+-------------+
   | 30       | 0.02  | 6   | 3.5e-02  | 0.0e+00 | 0.0e+00  | 0.0e+00     | 0.0e+00 | 15.9     | -1.6    | -0.4     | -0.6        |
   +----------+-------+-----+----------+---------+----------+-------------+---------+----------+---------+----------+-------------+
   | 40       | 0.005 | 1   | 2.2e-02  | 0.0e+00 | 0.0e+00  | 0.0e+00     | 8.3e-05 | 17.3     | 20.7    | 22.6     | 21.8        |
   +----------+-------+-----+----------+---------+----------+-------------+---------+----------+---------+----------+-------------+
   | 40       | 0.005 | 3   | 1.7e-02  | 0.0e+00 | 0.0e+00  | 0.0e+00     | 0.0e+00 | 17.2     | 6.9     | 8.7      | 8.4         |
   +----------+-------+-----+----------+---------+----------+-------------+---------+----------+---------+----------+-------------+
   | 40       | 0.005 | 6   | 8.9e-03  | 0.0e+00 | 0.0e+00  | 0.0e+00     | 8.3e-05 | 16.4     | -1.3    | 0.2      | -0.3        |
   +----------+-------+-----+----------+---------+----------+-------------+---------+----------+---------+----------+-------------+
   | 40       | 0.02  | 1   | 2.7e-02  | 0.0e+00 | 0.0e+00  | 0.0e+00     | 0.0e+00 | 16.3     | 8.4     | 10.3     | 9.8         |
   +----------+-------+-----+----------+---------+----------+-------------+---------+----------+---------+----------+-------------+
   | 40       | 0.02  | 3   | 2.9e-03  | 0.0e+00 | 0.0e+00  | 0.0e+00     | 8.3e-05 | 18.7     | 6.8     | 10.4     | 9.6         |
   +----------+-------+-----+----------+---------+----------+-------------+---------+----------+---------+----------+-------------+
   | 40       | 0.02  | 6   | 2.2e-03  | 0.0e+00 | 0.0e+00  | 0.0e+00     | 1.7e-04 | 16.5     | 2.7     | 5.8      | 5.1         |
   +----------+-------+-----+----------+---------+----------+-------------+---------+----------+---------+----------+-------------+
   | 50       | 0.005 | 1   | 2.3e-02  | 0.0e+00 | 0.0e+00  | 0.0e+00     | 8.3e-05 | 28.2     | 29.4    | 31.1     | 30.2        |
   +----------+-------+-----+----------+---------+----------+-------------+---------+----------+---------+----------+-------------+
   | 50       | 0.005 | 3   | 2.4e-03  | 0.0e+00 | 0.0e+00  | 0.0e+00     | 0.0e+00 | 22.7     | 16.5    | 18.4     | 18.1        |
   +----------+-------+-----+----------+---------+----------+-------------+---------+----------+---------+----------+-------------+
   | 50       | 0.005 | 6   | 8.3e-04  | 0.0e+00 | 0.0e+00  | 0.0e+00     | 0.0e+00 | 19.2     | 3.4     | 7.5      | 6.6         |
   +----------+-------+-----+----------+---------+----------+-------------+---------+----------+---------+----------+-------------+
   | 50       | 0.02  | 1   | 3.1e-02  | 0.0e+00 | 0.0e+00  | 0.0e+00     | 2.5e-04 | 20.4     | 11.0    | 12.9     | 12.5        |
   +----------+-------+-----+----------+---------+----------+-------------+---------+----------+---------+----------+-------------+
   | 50       | 0.02  | 3   | 1.0e-03  | 0.0e+00 | 0.0e+00  | 0.0e+00     | 0.0e+00 | 26.0     | 16.6    | 20.4     | 19.6        |
   +----------+-------+-----+----------+---------+----------+-------------+---------+----------+---------+----------+-------------+
   | 50       | 0.02  | 6   | 3.3e-04  | 0.0e+00 | 0.0e+00  | 0.0e+00     | 0.0e+00 | 17.2     | 11.3    | 14.9     | 14.3        |
   +----------+-------+-----+----------+---------+----------+-------------+---------+----------+---------+----------+-------------+
   | 60       | 0.005 | 1   | 2.3e-02  | 0.0e+00 | 0.0e+00  | 0.0e+00     | 1.7e-04 | 34.5     | 36.3    | 38.2     | 37.3        |
   +----------+-------+-----+----------+---------+----------+-------------+---------+----------+---------+----------+-------------+
   | 60       | 0.005 | 3   | 1.7e-03  | 0.0e+00 | 0.0e+00  | 0.0e+00     | 8.3e-05 | 31.8     | 26.1    | 28.2     | 27.9        |
   +----------+-------+-----+----------+---------+----------+-------------+---------+----------+---------+----------+-------------+
   | 60       | 0.005 | 6   | 4.2e-04  | 0.0e+00 | 0.0e+00  | 0.0e+00     | 8.3e-05 | 26.5     | 11.9    | 16.9     | 15.9        |
   +----------+-------+-----+----------+---------+----------+-------------+---------+----------+---------+----------+-------------+
   | 60       | 0.02  | 1   | 3.3e-02  | 0.0e+00 | 0.0e+00  | 0.0e+00     | 1.7e-04 | 22.2     | 13.2    | 15.2     | 14.7        |
   +----------+-------+-----+----------+---------+----------+-------------+---------+----------+---------+----------+-------------+
   | 60       | 0.02  | 3   | 1.1e-03  | 0.0e+00 | 0.0e+00  | 0.0e+00     | 1.7e-04 | 36.3     | 26.3    | 29.9     | 29.1        |
   +----------+-------+-----+----------+---------+----------+-------------+---------+----------+---------+----------+-------------+
   | 60       | 0.02  | 6   | 8.3e-05  | 0.0e+00 | 0.0e+00  | 0.0e+00     | 8.3e-05 | 27.0     | 21.3    | 25.0     | 24.4        |
   +----------+-------+-----+----------+---------+----------+-------------+---------+----------+---------+----------+-------------+

.. table:: Median SINR loss and indefinite estimates

   +----------+-------+-----+----------+---------+----------+-------------+--------+----------+---------+----------+-------------+
   | CNR (dB) | width | bin | median SINR loss (dB)                                | indefinite estimates                        |
   |          |       |     +----------+---------+----------+-------------+--------+----------+---------+----------+-------------+
   |          |       |     | diagonal | tapered | triangle | exponential | sample | diagonal | tapered | triangle | exponential |
   +==========+=======+=====+==========+=========+==========+=============+========+==========+=========+==========+=============+
   | 20       | 0.005 | 1   | 2.2      | 8.7     | 10.6     | 9.7         | 1.7    | 94%      | 0%      | 0%       | 0%          |
   +----------+-------+-----+----------+---------+----------+-------------+--------+----------+---------+----------+-------------+
   | 20       | 0.005 | 3   | 2.2      | 0.6     | 0.8      | 0.8         | 1.7    | 94%      | 0%      | 0%       | 0%          |
   +----------+-------+-----+----------+---------+----------+-------------+--------+----------+---------+----------+-------------+
   | 20       | 0.005 | 6   | 2.0      | 0.1     | 0.1      | 0.1         | 1.7    | 94%      | 0%      | 0%       | 0%          |
   +----------+-------+-----+----------+---------+----------+-------------+--------+----------+---------+----------+-------------+
   | 20       | 0.02  | 1   | 1.5      | 3.1     | 4.8      | 4.3         | 1.7    | 72%      | 0%      | 0%       | 0%          |
   +----------+-------+-----+----------+---------+----------+-------------+--------+----------+---------+----------+-------------+
   | 20       | 0.02  | 3   | 1.3      | 0.5     | 1.0      | 0.8         | 1.7    | 72%      | 0%      | 0%       | 0%          |
   +----------+-------+-----+----------+---------+----------+-------------+--------+----------+---------+----------+-------------+
   | 20       | 0.02  | 6   | 1.6      | 0.1     | 0.3      | 0.2         | 1.7    | 72%      | 0%      | 0%       | 0%          |
   +----------+-------+-----+----------+---------+----------+-------------+--------+----------+---------+----------+-------------+
   | 30       | 0.005 | 1   | 2.7      | 16.8    | 18.9     | 17.9        | 1.7    | 99%      | 0%      | 0%       | 0%          |
   +----------+-------+-----+----------+---------+----------+-------------+--------+----------+---------+----------+-------------+
   | 30       | 0.005 | 3   | 1.4      | 3.1     | 4.4      | 4.1         | 1.8    | 99%      | 0%      | 0%       | 0%          |
   +----------+-------+-----+----------+---------+----------+-------------+--------+----------+---------+----------+-------------+
   | 30       | 0.005 | 6   | 1.7      | 0.2     | 0.4      | 0.3         | 1.8    | 99%      | 0%      | 0%       | 0%          |
   +----------+-------+-----+----------+---------+----------+-------------+--------+----------+---------+----------+-------------+
   | 30       | 0.02  | 1   | 3.2      | 7.0     | 8.9      | 8.4         | 1.7    | 68%      | 0%      | 0%       | 0%          |
   +----------+-------+-----+----------+---------+----------+-------------+--------+----------+---------+----------+-------------+
   | 30       | 0.02  | 3   | 2.0      | 2.7     | 5.0      | 4.4         | 1.7    | 68%      | 0%      | 0%       | 0%          |
   +----------+-------+-----+----------+---------+----------+-------------+--------+----------+---------+----------+-------------+
   | 30       | 0.02  | 6   | 0.6      | 0.8     | 1.9      | 1.6         | 1.7    | 68%      | 0%      | 0%       | 0%          |
   +----------+-------+-----+----------+---------+----------+-------------+--------+----------+---------+----------+-------------+
   | 40       | 0.005 | 1   | 3.0      | 24.1    | 26.3     | 25.3        | 1.7    | 78%      | 0%      | 0%       | 0%          |
   +----------+-------+-----+----------+---------+----------+-------------+--------+----------+---------+----------+-------------+
   | 40       | 0.005 | 3   | 2.6      | 10.4    | 12.5     | 12.2        | 1.7    | 78%      | 0%      | 0%       | 0%          |
   +----------+-------+-----+----------+---------+----------+-------------+--------+----------+---------+----------+-------------+
   | 40       | 0.005 | 6   | 2.3      | 1.0     | 2.5      | 2.1         | 1.7    | 78%      | 0%      | 0%       | 0%          |
   +----------+-------+-----+----------+---------+----------+-------------+--------+----------+---------+----------+-------------+
   | 40       | 0.02  | 1   | 6.3      | 10.7    | 12.7     | 12.2        | 1.7    | 54%      | 0%      | 0%       | 0%          |
   +----------+-------+-----+----------+---------+----------+-------------+--------+----------+---------+----------+-------------+
   | 40       | 0.02  | 3   | 3.7      | 9.8     | 13.4     | 12.6        | 1.7    | 54%      | 0%      | 0%       | 0%          |
   +----------+-------+-----+----------+---------+----------+-------------+--------+----------+---------+----------+-------------+
   | 40       | 0.02  | 6   | 2.3      | 4.9     | 8.3      | 7.6         | 1.7    | 54%      | 0%      | 0%       | 0%          |
   +----------+-------+-----+----------+---------+----------+-------------+--------+----------+---------+----------+-------------+
   | 50       | 0.005 | 1   | 9.6      | 32.6    | 34.7     | 33.8        | 1.7    | 40%      | 0%      | 0%       | 0%          |
   +----------+-------+-----+----------+---------+----------+-------------+--------+----------+---------+----------+-------------+
   | 50       | 0.005 | 3   | 3.1      | 20.0    | 22.3     | 21.9        | 1.7    | 40%      | 0%      | 0%       | 0%          |
   +----------+-------+-----+----------+---------+----------+-------------+--------+----------+---------+----------+-------------+
   | 50       | 0.005 | 6   | 1.4      | 5.2     | 9.4      | 8.5         | 1.7    | 40%      | 0%      | 0%       | 0%          |
   +----------+-------+-----+----------+---------+----------+-------------+--------+----------+---------+----------+-------------+
   | 50       | 0.02  | 1   | 9.0      | 13.4    | 15.4     | 14.9        | 1.7    | 52%      | 0%      | 0%       | 0%          |
   +----------+-------+-----+----------+---------+----------+-------------+--------+----------+---------+----------+-------------+
   | 50       | 0.02  | 3   | 10.8     | 19.2    | 23.1     | 22.2        | 1.8    | 52%      | 0%      | 0%       | 0%          |
   +----------+-------+-----+----------+---------+----------+-------------+--------+----------+---------+----------+-------------+
   | 50       | 0.02  | 6   | 7.1      | 13.3    | 17.5     | 16.7        | 1.7    | 52%      | 0%      | 0%       | 0%          |
   +----------+-------+-----+----------+---------+----------+-------------+--------+----------+---------+----------+-------------+
   | 60       | 0.005 | 1   | 16.4     | 39.6    | 41.8     | 40.8        | 1.7    | 36%      | 0%      | 0%       | 0%          |
   +----------+-------+-----+----------+---------+----------+-------------+--------+----------+---------+----------+-------------+
   | 60       | 0.005 | 3   | 8.3      | 29.8    | 32.0     | 31.6        | 1.7    | 36%      | 0%      | 0%       | 0%          |
   +----------+-------+-----+----------+---------+----------+-------------+--------+----------+---------+----------+-------------+
   | 60       | 0.005 | 6   | 4.0      | 13.8    | 18.8     | 17.8        | 1.7    | 36%      | 0%      | 0%       | 0%          |
   +----------+-------+-----+----------+---------+----------+-------------+--------+----------+---------+----------+-------------+
   | 60       | 0.02  | 1   | 11.4     | 15.7    | 17.7     | 17.2        | 1.7    | 52%      | 0%      | 0%       | 0%          |
   +----------+-------+-----+----------+---------+----------+-------------+--------+----------+---------+----------+-------------+
   | 60       | 0.02  | 3   | 20.7     | 29.0    | 32.9     | 32.0        | 1.7    | 52%      | 0%      | 0%       | 0%          |
   +----------+-------+-----+----------+---------+----------+-------------+--------+----------+---------+----------+-------------+
   | 60       | 0.02  | 6   | 16.1     | 23.0    | 27.3     | 26.4        | 1.8    | 52%      | 0%      | 0%       | 0%          |
   +----------+-------+-----+----------+---------+----------+-------------+--------+----------+---------+----------+-------------+

The sample covariance loses 1.7 to 1.8 dB everywhere, the expected loss of a
sample-covariance filter with K = 32 and 12 pulses (22/33, or 1.76 dB), and
keeps its false-alarm rate near 1e-4 in every case, which checks the
simulation. The diagonal column is the diagonal average with the present keep
rule. It is indefinite in 36 to 99% of the windows, gives false alarms of up to
0.13 at its own default threshold (above 1e-4 in 29 of the 30 cases) and loses
11.7 to 36.3 dB. Earlier versions of the table carried the diagonal
average's figures with k scaled at the limit (commit 83d93b8, false alarms up
to 0.24 and 15 to 40 dB of loss), which the present study does not reproduce.

We choose by the false alarms at the default threshold and the detection loss,
not by the median SINR loss, on which the diagonal average looks better in 24
of the 30 rows while being unusable. The three positive semidefinite estimates
give no false alarm in any clutter case at their default thresholds. Of the
three, the tapered estimate needs the least SINR in all 30 rows, by 0.1 to
5.0 dB over the triangle and 0.1 to 4.0 dB over the exponential weighting. The
two extra tapers only add bias. The tapered estimate also needs 5.7 to 17.7 dB
less than the diagonal average in 26 rows. In the other four, bin 1 in narrow
clutter from 30 dB, it needs 0.7 to 3.4 dB more, because the taper widens the
notch over bin 1 there. The choice still stands, because in those rows the
diagonal average gives false alarms of 2.2e-2 to 3.0e-2 at its default
threshold. Away from the clutter at 20 and 30 dB the tapered estimate even beats the
sample covariance by up to 2.3 dB, because it estimates 12 lags rather than a
full matrix.

The tapered estimate still loses more than 10 dB in 13 rows: bin 1 in narrow
clutter from 30 dB (12.9 to 36.3 dB), bin 1 in wide clutter from 50 dB, bin 3
from 50 dB (16.5 to 26.3 dB) and bin 6 at 50 dB in wide clutter and at 60 dB
(11.3 to 21.3 dB). The cause is the taper's bias, not estimation noise or the
loading. Whitening with the expected estimate itself (the true lags times
(12 - k)/12, loaded, without noise) gives the table's median SINR losses from
40 to 60 dB to within 0.1 dB (29.8 dB for bin 3 at 60 dB in narrow clutter),
with or without the loading. At narrow widths the taper widens the clutter notch over
bin 1. From 50 dB on, it turns nearly rank-one clutter into a full-rank matrix
whose smallest eigenvalue is 0.042 of the clutter power (the triangle's own,
about 46 dB above the noise at 60 dB), so the filter no longer sees the noise
floor and does not null the true clutter direction deeply. Steady clutter is
the limit of this case. The lane's steady-clutter check, which puts a bin-6
target 30 dB under zero-Doppler clutter with no noise in the window, misses
the target in all 16 CUTs with this estimate, where the sample covariance
detects it. With
receiver noise and the clutter 50 dB above it, the lane still misses targets 30
and 20 dB under the clutter in bins 1, 3 and 6, and detects only those 10 dB
under it in bins 3 and 6, where the sample covariance detects all of them.
The lane's section gives the figures. Every lag weighting that keeps the
estimate positive semidefinite tapers at least as much, so no such weighting
can fix this, and the check stays in as a listed miss.

The study also checks that white noise (R = I) gives Q_d = 12 in every bin,
the order-0 finding of the design review. The reference model runs this check
with ``python3 model/reference.py``, together with a comparison of the
predictor sum against the direct inverse of a random Toeplitz covariance, and
fails both when order 0 is left out (``--first-order 1``).

.. include:: derivative.rst

.. include:: derivative_lane.rst

.. include:: flat_timing.rst
