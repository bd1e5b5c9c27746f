Four-lane derivative, closure run
=================================

This pass worked down the misses of the derivative's first routed pass
(``runs/derivative_routed.rst``, build of 6c86dc8) class by class. Each class
has its own record, with its cause, fix and trials:

- metal density of the merged die, ``runs/derivative_density.rst``
- hold repair and the top's global route, ``runs/derivative_hold_grt.rst``
- antennas across the lane's edge, ``runs/derivative_antenna.rst``
- the clock trunk over both levels, ``runs/derivative_trunk.rst``
- mutants at the top, ``runs/bench.rst`` (section Reach of mutant 30)
- measures across the levels, ``doc/derivative_measures.rst``

The final figures come from one run of ``make signoff-derivative
LAYOUT_THREADS=8`` in a clean clone of f67ac02 with an empty build folder and
nothing else running. It ended with exit 0 after 5,165 s.

.. code-block:: text

   signoff-derivative: lane-gds passed in 308 s, peak 825 MB
   signoff-derivative: lane-views passed in 8 s, peak 320 MB
   signoff-derivative: lane-view-checks passed in 7 s, peak 282 MB
   signoff-derivative: lane-route-report passed in 1 s, peak 260 MB
   signoff-derivative: lane-derate-once passed in 4 s, peak 266 MB
   signoff-derivative: signoff-lane passed in 631 s, peak 5480 MB
   signoff-derivative: l4-gds passed in 164 s, peak 1009 MB
   signoff-derivative: l4-route-report passed in 2 s, peak 305 MB
   signoff-derivative: signoff-l4 passed in 2340 s, peak 10151 MB
   signoff-derivative: derivative-measures passed in 1589 s, peak 1468 MB
   signoff-derivative: check-derivative-drop-case passed in 111 s, peak 1430 MB

The peak is the largest process of each step. A step passes where its
sign-off ran to a verdict, so ``signoff-l4`` passes with the verdict OPEN.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS glrt_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF OPEN jarvis_glrt_l4 (not signed off): 28 passed; open: mutants, drc; not applicable: frozen, rebuilt, faults, record

The top's ``drc`` is open on TM2.c alone, the chip's TopMetal2, which stands
as a ``tool:`` row, as for the two-lane block. Its ``mutants`` catch 25 of 30
against 26. Four survivors cannot be reached from any port, and the fifth
needs a coefficient update that the loading of lag 0 keeps out of the exact
predictor's reach (``runs/bench.rst``). That bound is not a proof for the
lane's own rounding, and the row stays open. Excerpts of both runs are in
``runs/signoff_lane.txt`` and ``runs/signoff_l4.txt``. The lock check passed
at all three levels before any other change of this pass (``signoff run
--only lock``).

Figures before and after
------------------------

"Before" is the first routed pass (build of 6c86dc8, and for the measures on
the sign-off's parasitics the build of 071d3b6). "After" is the clean-clone
run of f67ac02.

.. list-table::
   :header-rows: 1

   * - class
     - before
     - after
   * - Metal2 and Metal3 density, die
     - 34.50%, 34.82%
     - 38.57%, 40.70%
   * - Metal2 and Metal3 density, lane window
     - 30.41%, 31.03%
     - 37.09%, 40.41%
   * - hold buffers, whole derivative
     - 24,400
     - 11,444 (1,181 a lane, 6,720 at the top), from ``make hold-stages`` in CI's
       build of the same commit
   * - utilization as the outline counts it
     - 71.02%
     - 69.00%
   * - sign-off hold, lane and top (fast corner)
     - +0.085, +0.100 ns
     - +0.053, +0.042 ns
   * - sign-off setup, lane and top (slow corner)
     - +0.518, +0.580 ns
     - +0.441, +0.741 ns
   * - flat setup, slow corner, func and shift
     - +0.330, +0.982 ns
     - +0.280, +0.693 ns
   * - flat hold, slow, typical and fast corner
     - +0.350, n/a, +0.035 ns
     - +0.216, +0.099, +0.015 ns
   * - flat skew of ``core_clk``, slow, typical and fast
     - 0.771, 0.597, 0.495 ns
     - 0.441, 0.331, 0.266 ns
   * - global-route overflow at the top
     - 2 edges, 1 track each
     - 0
   * - diodes at the top
     - 716 at the lanes' pins
     - 12 from the router's antenna repair
   * - clock trunk at the rule
     - 99.771%, a spacing miss at each level
     - 99.992%, no spacing miss
   * - mutants at the top
     - 25 of 30
     - 25 of 30
   * - static drop, together
     - 0.440% (at the sign-off's power)
     - 0.445%

The flat figures before are on each corner's parasitics as the sign-off forms
them (``doc/derivative_measures.rst``), measured on the layout of 071d3b6. The
flat skew at the slow corner was over the limit there, with lanes 2 and 3
clocked about 0.25 ns ahead of lanes 0 and 1. The top's tree was built again
on the new floorplan with fewer hold buffers, and the spread fell below the
limit without a change aimed at it, so we cannot name the fix. The skew stays
a figure to watch whenever the top's floorplan changes.

With the fill as grounded metal, which is pessimistic because the fill
floats, slow setup falls by 0.108 to 0.119 ns at each level and flat, and
flat hold at the fast corner keeps +0.002 ns (``make derivative-fill-timing``).

Left open and weaknesses
------------------------

- ``derivative_trunk``: 99.992% after three attempts, with the causes in its
  row. The top's share fell from 99.996% to 99.985% with the new floorplan,
  7.20 um of it in one net on Metal3.
- ``lane_views``: about 515 of 7,302 arcs a corner differ from the lane's own
  timing by more than 1% over the grid, from the slope of the view's output
  tables. At the constraints' own point they agree within 1%.
- Activ density is 35.34% over the die, 0.34 points over the kit's minimum.
  Nothing in the flow fills Activ.
- Flat hold at the fast corner is +0.015 ns, and +0.002 ns with the fill as
  grounded metal.
- The hold buffers were counted by ``make hold-stages`` in CI's build of
  f67ac02 at the same thread count, not in the closure run itself. There the
  trunk ECO and the fill cost at most 9 ps of hold in the lane and 7 ps at
  the top.
- CI passed in 876 s (14.6 minutes) in a fresh clone of f67ac02 with an
  empty home folder, with only document edits running beside it.
- CI leaves out the drop, fill timing, the levels' slack and the lane's views
  over the grid, which need about 26 minutes of power, slack and timing runs.
  ``make signoff-derivative`` runs them.
