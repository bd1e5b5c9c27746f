Synthesis
=========

We synthesize at the slow corner (1.08 V, 125 C) under the long-life grade, so every cell delay
is timed 1.1235 times late. Registers keep their names and polarity, the instantiated clock gates
stay, and only flip-flops with a scan twin are used (``sg13g2_dfrbp`` and ``sg13g2_dfrbpq``). The
hierarchy is kept, with logic optimised across it, so the netlist names every cell after its unit.
``make synth`` runs the whole design and ``make synth-unit UNIT=name`` one unit on the trial
constraints (a quarter period at each port). tools/ names the programs and their versions.

Slack below is the synthesis estimate of the layout: ideal clocks, wires estimated from a rough
placement, no repair. It ranks paths. It is not a layout figure.

Units alone
-----------

The estimator and the front end were synthesized alone at commit 60fc412, with the RTL exported
from that commit.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - area (um2)
     - slack (ns)
     - plan estimate (cells)
   * - ``lag_estimator``
     - 31,741
     - 5,204
     - 511,870
     - -0.78
     - 11,000 to 15,000
   * - ``glrt_front`` (writer, store, estimator)
     - 35,886
     - 6,885
     - 1,572,192
     - +0.009
     - 14,000 to 18,000

Of the front end, the estimator takes 30,300 cells, the store 2,448 (and 956,640 um2 of macros)
and the tile writer 2,044. Each of the estimator's three multiply-accumulate pipelines takes
6,900 to 7,300 cells, about 5,000 of them in its complex multiplier (``est_cmul``), and the
normalizer takes 5,500.

The estimator is more than twice the plan's estimate. Its three complex multipliers alone are
15,000 cells, so the count is no artefact of the settings.

The worst path of the estimator alone runs from the ``desc_cfg`` input to the ``vec_addr`` output
through 26 cells, and misses by 0.78 ns. It is a path through the unit, which the trial budget of
a quarter period at each end leaves only 3.8 ns. In the front end both ends are registers and the
path meets. The worst path between registers is the first stage of the complex multiplier, a
16 by 9 bit partial product:

::

   Path from g_pipe[2].u_mac/operand_b[18]$_DFF_P_/Q to g_pipe[2].u_mac/u_cmul/bd_low[23]$_DFF_P_/D:
     starts at 0.000, arrives at 7.712, is needed at 7.220, slack -0.492

In the front end the same stage is built faster and meets by 9 ps, which leaves nothing for the
layout. Placement will add wire, so we expect this stage to be the estimator's limit. Splitting
the partial products into 8 by 8 bit halves, or moving the add of the high and low bytes into the
second stage, would give it margin.

The lane alone
--------------

``glrt_lane`` was synthesized alone at commit 3d1b939: 54,175 cells, 8,191 of them registers, and
838,118 um2. The estimate meets the clock by 0.02 ns. The plan expected 22,000 cells.

.. list-table::
   :header-rows: 1

   * - part of the lane
     - cells
     - area (um2)
   * - whitening (``u_whiten``), with the DFT and four multipliers
     - 35,628
     - 510,880
   * - recursion (``u_levinson``), with the reciprocal and three multipliers
     - 15,943
     - 207,609
   * - load staging and result registers
     - 2,579
     - 119,104

Registers are half of it. The load staging alone holds about 2,300 flops (lags, samples and
thresholds twice over, staged and working), and the whitening stage keeps three rings of 576
flops each. The lane is 2.5 times the estimate, so the count, and not the settings, sets
``LANES``.

The whole design
----------------

The whole design was synthesized at commit 3d1b939 for LANES from 1 to 5, with 4 threads and the
sign-off's constraints in func at the slow corner. The run at LANES = 2 used 8 threads and took
1.5 minutes. Every count below includes the 12 macros (956,639 um2 of area).

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - area (um2)
     - front end
     - one lane
     - dispatch and output
     - register port and pull
   * - 1
     - 96,381
     - 16,610
     - 2,523,589
     - 36,782
     - 56,109
     - 1,194
     - 2,117
   * - 2
     - 151,891
     - 24,801
     - 3,380,969
     - 37,674
     - 55,281
     - 1,243
     - 2,123
   * - 3
     - 208,619
     - 33,166
     - 4,238,252
     - 37,897
     - 55,393
     - 2,035
     - 2,102
   * - 4
     - 266,111
     - 41,357
     - 5,107,256
     - 38,874
     - 55,642
     - 2,039
     - 2,143
   * - 5
     - 327,772
     - 50,069
     - 6,040,698
     - 45,982
     - 55,196
     - 3,071
     - 2,137

Each lane adds about 56,600 cells, and the rest comes to about 40,000 (52,000 at LANES = 5, where
the estimator gets its fourth pipeline and dispatch and output grow).

Choice of LANES
---------------

No count in the accepted range comes near 106,000. The nearest is LANES = 2, with 151,891 cells
(43% over), and we set it as the synthesis default. That is at the edge of what one sign-off
level fits on this machine (about 150,000 cells at 130 nm). LANES = 1 would come nearer
(96,381, 9% under) and builds, but it lies below the accepted range and gives a quarter of the
planned throughput. Four lanes, as planned, would need lanes of about 16,500 cells, a third of
what the RTL builds now.

Note that the sign-off checks the netlist against the RTL at its default parameters, so the top
level's default ``LANES`` must follow this choice.

Area and outline
----------------

We count utilization as the floorplan does: standard-cell area of the synthesized netlist plus
macro area, over the core area. At LANES = 2 the standard cells take 2.424 mm2 and the macros
0.957 mm2, 3.381 mm2 together. At 62% the core is 5.453 mm2, so a 4.5:1 strip is about 4.95 mm
by 1.10 mm.

The netlist holds plain flops, which the layout swaps for their scan twins. That adds 14.5 um2
to each of the 24,490 ``sg13g2_dfrbpq_1`` and 21.8 um2 to each of the 311 ``sg13g2_dfrbpq_2``,
0.362 mm2 in all. Counted with scan flops, the core at 62% is 6.04 mm2, about 5.21 mm by
1.16 mm. The requirements' estimate was 1.9 mm2 of cells and a core of 4.6 mm2.

Timing
------

The estimate of the whole design at LANES = 2 misses the clock by 1.29 ns. Units alone met it by
a few picoseconds, so the miss comes from the whole, where the timing of all paths with longer
wires decides. The worst paths by ideal clocks and fan-out wires (report_checks, before any
repair) are in the lane's recursion, from a multiplier's product register to the reflection
coefficient register:

::

   Endpoint u_lane[0].lane/u_levinson/k_re[3]$_DFFE_PP_/D, slack -1.9987
   Endpoint u_lane[0].lane/u_levinson/k_im[6]$_DFFE_PP_/D, slack -1.9585
   Endpoint u_lane[0].lane/u_levinson/g_mul[1].u_mul/high_part[28]$_DFF_P_/D, slack -1.9439

The estimator's complex multipliers come next, each first stage within 10 ps of the clock. Both
are single-cycle steps after a 16-bit product. The reflection coefficient needs one more
register stage after the product, which the 12-cycle budget from error power to coefficient
leaves room for, and the complex multiplier's first stage needs its partial products cut to
8 by 8 bits.

What was not run: the lane's and estimator's RTL of later commits, and any layout of these
netlists.

Smaller lane and estimator
--------------------------

The lane and the estimator were then made smaller without any change to their results: the
unit tests and the bench give the same words. The lane lost its second CUT bank, replaced hold
multiplexers with clock gates and moved its error-power product onto the recursion's
multipliers. The estimator took the three-multiply complex product and narrower lag sums, and
the tile writer keeps one configuration set a sweep. ``make synth`` of commit 92c865f (LANES = 2,
4 threads, about 3 minutes):

.. list-table::
   :header-rows: 1

   * - unit
     - commit 3d1b939
     - commit 92c865f
   * - front end (``u_front``)
     - 37,674
     - 31,897
   * - of it the estimator
     - 32,919
     - 28,230
   * - of it the tile writer
     - 2,239
     - 1,152
   * - one lane (``u_lane[i].lane``)
     - 55,281
     - 44,929
   * - register port, pull, dispatch and output
     - 3,366
     - 3,348
   * - whole design
     - 151,891
     - 125,391

Registers fell from 24,801 to 22,031 and the area from 3,380,969 to 3,023,736 um2 (macros
included). LANES = 2 is still the count in the accepted range nearest 106,000 (LANES = 1 would
give about 80,000, and three lanes about 170,000). The estimate of the layout misses the clock
by 1.02 ns, on the estimator's normalizer; the placed design of run D in placement.rst meets the
placement goal.


Lag-tapered normalizer
----------------------

With every lag divided by 12, the normalizer's part pipeline runs one fixed 1/3 chain instead of
a chain chosen per lag, and it no longer clamps. We synthesized ``lag_estimator`` alone with
``make synth-unit UNIT=lag_estimator`` (3 threads, about 75 s each) at the branch point 6a897a3
and at e432517, on the trial constraints.

.. list-table::
   :header-rows: 1

   * - unit
     - commit 6a897a3 (cells)
     - commit e432517 (cells)
   * - ``lag_estimator``
     - 28,285
     - 27,472
   * - of it the normalizer (``u_normalizer``)
     - 5,417
     - 4,570
   * - of it the lags 1 to 11 (``u_lagk``)
     - 2,920
     - 2,218
   * - of it lag 0 (``u_lag0``, RTL unchanged)
     - 2,304
     - 2,166

Registers fell from 4,732 to 4,668 and the area from 455,822 to 445,205 um2. The estimate of
the layout meets the clock in both, by 1 ps before and 8 ps after, on the first stage of a
complex multiplier. Lag 0 moved by 138 cells without an RTL change, since synthesis optimizes
across the kept hierarchy. The whole design was not synthesized again, and no test ran on these
netlists.
