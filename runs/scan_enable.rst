Scan enable in shift
====================

Until now the constraints held ``scan_en`` by case analysis in both sign-off
modes, at 0 in func and at 1 in shift, and the flow's own branch made its setup
a false path. The enable's network of about 22,000 loads was therefore timed
nowhere. We left it free in shift, so that its change before each capture edge
is timed at the 40 ns shift clocks against its port budget of a quarter period
(10 ns). Func still holds it at 0.

Both runs below judged the routed layout of run K (layout commit 62a2496) with
``signoff run signoff/jarvis_glrt.toml --only
sdc,constrained,exceptions,slack,electrical,crossings``, on four cores.

First run, the crossing bound
-----------------------------

With the case analysis taken off in shift and nothing else changed, slack
failed on every scan enable::

   FAIL  slack        36 of 39 items passed, 849 s
         fail setup/shift/slow_1p08V_125C: -13.736 ns (at least 0), scan_en to
         u_lane[0].lane.u_whiten.g_mul[3].u_mul.b_q[1]$_DFF_P_/SCE; 22215 of 66955 endpoints miss

The 22,215 endpoints are the SCE pins of the 22,070 scan flops and the 145
clock gates. ``scan_en`` has an input delay on both clocks, because it reaches
registers of both. Its ``reg_clk`` budget paired with the ``core_clk`` flops
(and the other way round) counts as a crossing between the asynchronous clocks,
so the crossing bound of 7.692 ns applied instead of the 40 ns period. The path
report shows it::

   10.0000   12.2996 ^ input external delay
                       21.0518   data arrival time
    7.6920    7.6920   max_delay
                        -13.7361   slack (VIOLATED)

Crossings and electrical passed. The shift mode is now searched for crossings,
with ``scan_en`` taken as 0 there through the ``[[inserted]]`` entry.

Fix
---

The tester drives ``scan_en`` within 10 ns of the edges of both shift clocks,
which it runs in step. We bound every path from the port by one shift period,
``set_max_delay 40 -from scan_en``, in shift and in the flow's branch. The
bound counts the input delay and both clock latencies, so it is the same
check as a 40 ns period against the port budget, and as a path exception on the
port it takes precedence over the clock-to-clock bound. Hold stays timed. The
flow's branch gives the enable the shift budget of 10 ns as its input delay in
place of the func one, so the flow and the sign-off's shift mode see the same
paths, and the setup false path that run G brought in is gone.

A ``[[crossing]]`` entry for ``scan_en`` was tried as well and failed, because
the crossing search holds the enable at 0 in every mode and finds no crossing
from it. None is needed.

Second run
----------

.. list-table::
   :header-rows: 1

   * - check
     - before (whole sign-off of run K)
     - first run
     - second run
   * - slack
     - 39 of 39
     - 36 of 39, shift setup -13.736 ns
     - 39 of 39
   * - electrical
     - 19 of 19
     - 19 of 19
     - 19 of 19
   * - crossings
     - 8 of 8, shift not searched
     - 10 of 10
     - 10 of 10
   * - sdc
     - 23 of 23
     - stopped
     - 23 of 23
   * - constrained
     - 19 of 19
     - stopped
     - 19 of 19
   * - exceptions
     - 3 of 3, 10 exceptions over 5,678 endpoints
     - stopped
     - 3 of 3, 11 exceptions over 72,323 endpoints

We stopped the first run once slack had failed. Crossings of the second run
were judged in a run of their own after the trial entry was taken out. The
constrained check now lists ``scan_en`` beside the resets as "timed by
set_max_delay alone, with no port budget", which only classes the port. The
path reports still count its 10 ns input delay, as the figures below show.

The exceptions now cover far more endpoints, and the sign-off counts 114,920
timed endpoints instead of 92,705, because every scan enable is timed in
shift. These figures differ from ``runs/signoff.csv`` by far more than
2%, so the next whole sign-off must be run with ``--record``, or its check
``record`` fails.

The worst ``scan_en`` paths in shift, timed in OpenROAD on the second run's
extracted parasitics with the same constraints:

.. list-table::
   :header-rows: 1

   * - path
     - slow corner
     - fast corner
   * - setup to ``core_clk`` flops
     - +20.10 ns (arrival 21.05 ns)
     - +26.35 ns
   * - setup to ``reg_clk`` flops
     - +23.36 ns
     - +27.52 ns
   * - hold to ``core_clk`` flops
     - +0.61 ns
     - +0.22 ns
   * - hold to ``reg_clk`` flops
     - +2.54 ns
     - +0.94 ns

The enable reaches its farthest flop 8.75 ns after the port at the slow
corner, through 35 buffers and inverters that the flow's repair of slew and
fanout put on the net. That is no balanced tree, but it meets the 40 ns period
by 20 ns and the fanout limit of 8 on every net, so the flow has nothing to
repair on it.

Run L, the layout with the new constraints
------------------------------------------

Synthesis reads the flow's branch of the constraints, and there ``scan_en``
reaches the 145 clock gates' test enables. Timing those paths, even against the
loose 40 ns bound, moves the whole synthesis, and the same RTL gave 125,356
cells instead of run K's 125,033. Synthesis itself repeats exactly, since the old
constraints gave run K's netlist again cell for cell, and a variant with the
old input delays and the new bound gave 125,035. So the next build is no longer
run K, and we built it as run L with ``make route LAYOUT_THREADS=4`` (synthesis
on four threads, about 13 minutes in all). Note that the layout repeats exactly
only at its default of eight threads, so CI's build of the same commit may
differ from run L in detail.

.. list-table::
   :header-rows: 1

   * - figure
     - run K
     - run L
   * - synthesized cells, estimate's miss of the clock
     - 125,033, 0.93 ns
     - 125,356, 1.04 ns
   * - cells after placement, utilization
     - 148,417, 65.51%
     - 147,599, 65.35%
   * - setup slack after placement, flow and func
     - +0.632 ns, +0.504 ns
     - +0.720 ns, +0.690 ns
   * - worst slack after the tree stage, setup and hold
     - +0.26 ns, +0.10 ns
     - +0.36 ns, +0.10 ns
   * - routed repair on extracted wires, setup and hold
     - +0.365 ns, +0.064 ns
     - +0.284 ns, +0.094 ns
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - instances with fill, utilization after routing
     - 336,324, 67.26%
     - 336,605, 66.99%

The routed design passes the floorplan and scan check, flushes all 16 chains,
and is proved equal to the RTL (``rtl_synth`` in 141 s, ``synth_layout`` in
11 s on two threads). The sign-off's slack and electrical groups pass on it in
both modes::

   PASS  electrical   19 of 19 items passed, 871 s
   PASS  slack        39 of 39 items passed, 874 s
   figures: period_ns=7.692 setup_slack_ns=0.30673 hold_slack_ns=0.081206

against +0.347 ns of setup and +0.055 ns of hold for run K.

Not run
-------

Run L has had only the slack and electrical groups of the sign-off, not the
whole run, nor DRC, LVS, the trunk report or the skew report, and its GDS was
not written. Run K remains the signed-off
database until it has.
