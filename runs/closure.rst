Closure after the loss study
============================

The frozen design of run K passed the whole sign-off, but our own scripts and
findings left six items open. This record takes them class by class, each
with the items before, the cause, the fix and the figures after. Run M is the
design after all of it: the RTL of commit 802f2aa (the lag-tapered estimate
and the hold rule at the k limit), the clock tree from ``buf_16`` and
``buf_8``, and ``scan_en`` timed in shift. It was rebuilt from a clean clone
at commit 6f6a96d with ``make signoff`` (Release 1.0 below), and the layout
equals the one built in the working copy at the same inputs, DEF for DEF.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run K (62a2496, frozen RTL 1ac0a79)
     - run M (6f6a96d, RTL 802f2aa)
   * - worst setup, sign-off (func and shift, every corner)
     - +0.347 ns
     - +0.720 ns
   * - TNS
     - 0
     - 0
   * - worst hold, sign-off
     - +0.055 ns
     - +0.071 ns
   * - global-route overflow
     - 0% of the die
     - 0% of the die (24 tracks over on single gcell edges)
   * - router DRC count
     - 0
     - 0
   * - trunk on Metal4 and Metal5 at double width
     - 99.30% of 276,686 um
     - 99.75% of 259,656 um
   * - skew, slow corner (``core_clk``, ``reg_clk``)
     - 0.315, 0.207 ns
     - 0.461, 0.106 ns
   * - synthesized cells (registers)
     - 125,033 (22,070)
     - 124,545 (22,002)
   * - cells after routing, fill left out
     - 158,232
     - 155,023
   * - design area (cells and macros)
     - 3,636,889 um2
     - 3,663,234 um2
   * - bench, lane cycles a cell
     - 481.9
     - 479.5

Estimate and loss study
-----------------------

Before. The loss study found the diagonal average r(k)/((12 - k) K)
indefinite in 36 to 99% of clutter windows, with false alarms up to 0.13 at
its default threshold and 11.7 to 36.3 dB of detection loss at 1e-3 against
the sample covariance. The scaling of k at the limit, added for the steady
clutter of review case S1, made that order's chain from error power to k 22
cycles long against the specification's 12.

Cause and fix. An estimate that is indefinite can't give a constant false
alarm rate, and no limit rule in the lane can repair that. The estimator now
divides every lag by 12 K (the lag-tapered estimate, the average of each
cell's biased autocorrelation), which is positive semidefinite for any data.
Among the admissible weightings the study ran (tapered, triangle,
exponential) it gives no false alarm in any clutter case and the least
detection loss in all 30 rows. The default ETA is now 6320 (1.01e-4 a bin in
noise alone). With the estimate positive semidefinite, the lane holds the
last completed predictor at a k on the limit again, and every order's chain
is 12 cycles (chain case of the lane's unit test, which measures 22 on the
old rule). A fresh review of the change found eight faults (rows T1 to T8 of
the design review), each with its test.

Still open, in ``signoff/pending``: the taper's bias costs more than 10 dB of
detection in 13 of the 30 clutter cases (``loss_study``), steady clutter is
not nulled deeply enough to see a weak target (``steady_clutter``), and a
threshold placed at the statistic finds decisions that differ from the
double-precision twin beyond 2^-10 (``reference_match``). No weighting that
keeps the estimate positive semidefinite by construction can weight a lag
above lag 0, so the first two need another estimator, not another weight.
The bench record (Bench, coverage and mutants on the lag-tapered estimate)
has the regenerated cases and their figures.

Clock trunk
-----------

Before. 99.30% of the trunk on Metal4 and Metal5 at double width, with the
rest in short pieces at the tree cells' pins. The Clock trunk record finds
three causes (the rule tapered over the tall output pins of ``buf_4`` and
``buf_8``, a one-track step where another net holds the track above an input,
and off-track vias at the clock gates' pins) and tries three fixes. The tree
is now built from ``buf_16`` above the leaves and ``buf_8`` at them, and the
clock pins sit on the trunk layers. Run M reaches 99.75% (``runs/trunk_report.txt``),
and the step at the leaf inputs keeps the row open. Skew stays inside 0.6 ns
at every corner.

Hand-off views
--------------

Before. The slow model as written carried the grade's transition limits but
not its derates, so 378 of its 594 port arcs were 1 to 15.3% off the block's
graded timing (late clock-to-output arcs 11.5 to 14% short). Run M's first
derated model equalled the block's arcs only as our own table reader saw
them. Timed alone as a chip reads it, it was up to 7.28% off at the
constraints' point and 21.45% at 0.2 ns and 0.1 pF, because its anchor left
out the output pins' own capacitance and the layout tool's load index was too
coarse. The model now takes every swept port arc from the block's own timing
at the sweep's points, and the check times the finished model. On run M it is
within 0.01% and 0.69% at the two points, and the row ``views`` is closed
(``runs/slow_view.rst``).

Tool boundary
-------------

Three commands of the layout tool that OpenROAD lacks stood in the flow's
scripts (``repair_routed_timing``, ``set_net_routing`` and a skew bound of
the tree builder). They moved to hooks under ``tools/``, which the flow
sources through variables of ``flow/config.mk``. No other script outside
``tools/`` uses a command or option that OpenROAD lacks.

Scan enable
-----------

Before. ``scan_en`` was held by case analysis in both modes and its setup was
a false path in the flow, so its network of 22,215 loads was timed nowhere.
Shift now leaves it free under a bound of one shift period, and the flow times
it the same way (Scan enable in shift). Worst setup on it is +20.10 ns and
worst hold +0.22 ns, and synthesis now sizes the enable for the clock gates
(124,545 cells in run M).

Size and throughput
-------------------

The specification accepts 2 to 5 lanes, and its size was corrected to the
count that synthesis gives, so ``size`` and ``throughput`` are no misses. The
specification states the size by unit and the 1.49 kHz PRF that two lanes
cover for 4,096-cell sweeps.

CI time
-------

CI took 51 minutes at commit 13598b4 and about 40 in a fresh clone at commit
537c06d, where the routed sign-off alone took 23 minutes. CI must stay under
30, so each of the sign-off's groups on the routed design was timed alone, one
run at a time, on the release build of commit 4739dfd (eight layout threads),
with ``signoff run signoff/jarvis_glrt.toml --only GROUP --out FOLDER``. Other
layout and DRC jobs shared the machine, at a load of 7 to 12 of its 15 cores.

.. list-table::
   :header-rows: 1

   * - group
     - time (s)
     - peak memory (GB)
   * - ``placement``
     - 29
     - 1.1
   * - ``macros``
     - 123
     - 1.1
   * - ``grid``
     - 117
     - 1.1
   * - ``slack``
     - 195
     - 2.8
   * - ``electrical``
     - 219
     - 2.8
   * - ``routing``
     - 448
     - 6.1
   * - ``clocks``
     - 538
     - 2.8
   * - ``placement``, ``macros``, ``grid``, ``slack`` and ``electrical`` in one run
     - 205
     - 2.8

The five cheap groups share the export of the layout, the extraction and the
timing sessions, so in one run they take no longer than ``slack`` alone. The
routing and clock checks take 16.4 minutes between them, so CI now leaves them
to the whole sign-off (``make signoff``) and takes what they covered from
cheaper runs. The route stage already writes the router's DRC report and the
violation count of every detailed route it runs, and ``make route-report``
reads them and asks the router whether every net of the final database has
its wire (3 s). It fails on any violation that ``signoff/pending`` does not
list under ``route``, and on an unrouted or open net, a missing report or log,
or one that can't be read, whatever the pending list says. Its bad cases in
``tests/cases/route`` fail in CI (``make check-route-case``), one for each
kind: a route that ends with a Metal2 short, two nets without wire, a missing
report and routed check, and a report cut off inside a violation beside a log
whose second route never finished. The three skew corners of our own report
now run side by side.

CI fails on each of these conditions in the step below.

.. list-table::
   :header-rows: 1

   * - CI fails on
     - step
     - run that reports it
   * - an unconstrained endpoint
     - ``early``
     - ``signoff run --early`` on the placed DEF, check ``constrained``
   * - a constraint that matches nothing
     - ``early``
     - the same run, check ``exceptions``
   * - an illegal macro
     - ``routed-signoff``
     - the routed sign-off's ``macros``
   * - an unconnected supply
     - ``routed-signoff``
     - the routed sign-off's ``grid``
   * - an unrouted net
     - ``route``, ``route-report``
     - the stock flow's routed check behind the first detailed route, and the
       router's check of the final database
   * - a router DRC violation that ``signoff/pending`` doesn't list
     - ``route-report``
     - the router's DRC reports and the last violation count of each detailed
       route in the route stage's logs
   * - negative slack that ``signoff/pending`` doesn't list
     - ``routed-signoff``
     - the routed sign-off's ``slack``

CI now runs in three lanes side by side, the bench, our own tests with the
bad cases, and the layout with every check that needs it.

The first fresh-clone trial of the whole CI, at commit fa36d08, failed after
236 s in the tree stage: the lane's ``make -j3`` reached the stock flow's own
make, which copied ``4_1_cts.odb`` to ``4_cts.odb`` before the tree step had
written it. Each call of the stock flow now runs with ``-j1`` (commit
fb443e7). CI then passed in a fresh clone of fb443e7 with an empty build
folder and an empty home folder, by ``.ci/run``, in 564 s (9.4 minutes), its
largest process peaking at 2.9 GB. The sign-off's ``drc`` check ran on
another build beside it, so these times are on the long side. The lane times
below are from that run, each lane printing its own steps.

.. list-table::
   :header-rows: 1

   * - lane
     - step
     - time (s)
   * - ``ci-bench``
     - ``bench``
     - 234
   * - ``ci-tests``
     - ``unit``, ``four-state``
     - 78, 2
   * -
     - the bad cases of the trunk, DEF comparison, DRC windows, skew, views
       and route report
     - 11
   * - ``ci-layout``
     - ``place`` (synthesis and layout to the placed DEF)
     - 141
   * -
     - ``check`` beside ``route`` (with the trunk ECO, its repair and the
       metal fill) and ``early``
     - 190
   * -
     - ``routed-signoff`` beside ``routed-checks``
     - 233
   * -
     - of which ``route-report``, ``check-routed``, ``compare-eco``,
       ``trunk``, ``skew`` (three corners), ``scan-shift``,
       ``scan-shift-bad``, ``equiv``, ``equiv-bad``
     - 2, 13, 35, 21, 42, 8, 18, 46, 7
   * - total
     - the longest lane, ``ci-layout``
     - 564

CI with the four-lane derivative
--------------------------------

CI gained a fourth lane for the derivative, which runs beside the other three:
the bench at both levels (``signoff run --only design,bench`` on
``jarvis_glrt_l4`` and on ``glrt_lane``), then the lane's synthesis and layout
through placement and a global route with its views, early sign-off, grid
check and the check of the grade on a lane arc, each check with its bad case,
then the top's synthesis and layout through placement and a global route, its
floorplan and scan check, its early sign-off and the flat timing of both
levels at placement. The grade is now written before the lanes start, so that
no two lanes write it at once.

At the derivative's levels, which go only through placement, CI fails on
these conditions:

.. list-table::
   :header-rows: 1

   * - CI fails on
     - step
     - run that reports it
   * - an unconstrained endpoint, a constraint that matches nothing
     - ``lane-early``, ``l4-early``
     - ``signoff run --early`` on each placed DEF, checks ``constrained`` and
       ``exceptions``
   * - an illegal macro
     - ``check-l4``
     - the top's floorplan check: lanes and SRAMs fixed, on the grid, flush,
       oriented, clear of each other
   * - an unconnected supply
     - ``lane-place`` (its floorplan stage), ``check-l4``
     - the lane's grid check (``check_power_grid`` on VDD and VSS) and the
       top's grid items
   * - negative slack that ``signoff/pending`` doesn't list
     - ``flat-place``
     - the flat timing of both levels at every corner and mode, which fails on
       a violation unless ``flat_timing_place`` is listed

CI passed in a fresh clone of 7535547, with empty build and home folders, by
``.ci/run``, in 845 s (14.1 minutes), its largest process peaking at 2.8 GB.
Simulation jobs of other work shared the machine for part of it, so these
times are on the long side. Each lane printed its own steps:

.. list-table::
   :header-rows: 1

   * - lane
     - step
     - time (s)
   * - ``ci-bench``
     - ``bench``
     - 302
   * - ``ci-tests``
     - ``unit``, ``four-state``, the bad cases
     - 109, 2, 19
   * - ``ci-layout``
     - ``place``
     - 176
   * -
     - ``check`` beside ``route`` and ``early``
     - 251
   * -
     - ``routed-signoff`` beside ``routed-checks``
     - 417
   * -
     - of which ``route-report``, ``check-routed``, ``compare-eco``,
       ``trunk``, ``skew`` (three corners), ``scan-shift``,
       ``scan-shift-bad``, ``equiv``, ``equiv-bad``
     - 2, 14, 41, 27, 47, 8, 18, 47, 9
   * - ``ci-derivative``
     - ``derivative-bench`` beside ``lane-place``
     - 71
   * -
     - ``lane-grt``, ``lane-views``, ``lane-early``, ``check-lane-grid-case``
     - 41
   * -
     - ``lane-derate-once``, ``check-lane-derate-case``, ``l4-place``
     - 111
   * -
     - ``l4-global-route``, ``l4-timing``, ``check-l4``, ``l4-early``,
       ``flat-place``
     - 56
   * - total
     - the longest lane, ``ci-layout``
     - 845

A first trial at 8cb7d1f failed in ``routed-checks`` on the two checks that
the larger hold margin of the routed repair had tripped (``runs/derivative.rst``,
The two-lane block on the derivative's RTL), both mended before this run.
