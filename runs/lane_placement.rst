Lane placement
==============

This run took ``glrt_lane`` alone from synthesis through floorplan, power grid,
scan swap and stitching, global placement, repair, detailed placement and a
global route, and wrote its views from the placed database. The RTL is today's
lane with ``scan_in[2:0]`` and ``scan_out[2:0]`` added (commit 148fd08), before
the pin registers of the lane's boundary. The flow is that of commit f315c24,
run with ``make lane-synth lane-grt lane-views lane-derate-once
LAYOUT_THREADS=4``. Slack is in ns at the slow corner under the long-life
grade, with estimated wires and ideal clocks. No clock tree and no detailed
route were run.

Synthesis
---------

``make lane-synth`` synthesizes the lane alone at 7.692 ns and counts it by
unit (``scripts/lane_counts.py``). Synthesis reported
``44851 cells, 7206 of them registers, area 711656.5; the clock of 7.69 ns is
met with 0.01 ns to spare``.

.. list-table:: Synthesized lane, commit 148fd08
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - unit
     - cells
     - registers
     - area (um2)
     - scan-ready (um2)
   * - recursion (``u_levinson``)
     - 13,814
     - 1,307
     - 183,833
     - 202,869
   * - whitening and test (``u_whiten``)
     - 29,595
     - 4,677
     - 465,808
     - 534,008
   * - CUT bank, loaded from ``ld_*``
     - 1,201
     - 1,178
     - 58,186
     - 75,285
   * - result registers (``res_*``)
     - 41
     - 41
     - 2,009
     - 2,604
   * - state and control
     - 200
     - 3
     - 1,822
     - 1,865
   * - lane
     - 44,851
     - 7,206
     - 711,657
     - 816,631

Floorplan, grid and scan
------------------------

The core is the plan's 1,800.00 by 646.38 um (the specification's lane level
gives the derivation). The floorplan step reported
``Scan-ready cell area 816453 um2`` and ``utilization 70.17 %``. The grid check
passed on both nets (``All shapes on net VDD are connected``), and on its bad
case, the grid without Metal4 straps, it stopped the stage with
``[ERROR PSM-0025] VDD does not contain any terminals`` and
``[ERROR FLW-0940] Supply VDD is not connected``. The scan swap took all
7,206 flops, and the stitch made three chains of 2,402 flops each.

Placement and global route
--------------------------

.. list-table:: Placed lane, slow corner, ideal clocks
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - after repair
     - at global route
   * - cells, with buffers
     - 50,938
     -
   * - cell area and utilization of the core
     - 863,262 um2, 74.20%
     -
   * - worst setup slack, ``scan_en`` held at 0
     - +0.619
     - +0.675
   * - total negative slack
     - 0
     - 0
   * - worst hold slack
     - +0.091
     - +0.092
   * - overflow
     -
     - 0

The global route ended without overflow, with 34% of the routing resources in
use (Metal2 45%, Metal3 43%, Metal4 31%, Metal5 27%) and the tightest spot at
``101% of what detailed routing can fill; 0.0% of the die is above 100%``. The
worst setup paths run inside the whitening multipliers (``u_whiten.g_mul[0]``
to ``u_whiten.u_term_im[23]``) and the reciprocal, all with more than 0.6 ns
to spare. The port paths met their budgets with room:

.. list-table:: Worst port paths, func
   :header-rows: 1
   :widths: 40 30 15 15

   * - path
     - endpoint
     - arrival
     - slack
   * - ``ld_eta[7]`` (3.0 ns outside)
     - ``g_bank[7].eta_q[7]``
     - 4.433
     - +2.663
   * - ``res_ready`` (3.0 ns outside)
     - ``res_xpow[11]``
     - 5.741
     - +1.388
   * - ``res_xpow[3]`` (3.0 ns outside)
     - output
     - 1.439
     - +3.023
   * - reset tree from ``rst_n`` (3.846 ns bound)
     - ``u_levinson.order[2]``
     - 2.080
     - +1.480

Today's lane has no pin registers yet, so ``res_ready`` still reaches the
41 result flops and every load bit the 12 bank registers. Both fit their
budgets here, by 1.39 and 2.66 ns.

``signoff run signoff/glrt_lane.toml --early`` on the placed DEF gave
SIGNOFF PARTIAL with lock, sdc (22 items), constrained (19) and exceptions (3)
passed and taps not applicable.

Views
-----

``make lane-views`` wrote ``build/glrt_lane/views/glrt_lane.lef`` and
``glrt_lane_slow.lib``, ``glrt_lane_typ.lib`` and ``glrt_lane_fast.lib``, one
corner a session, from the placed database with the lane's constraints less
their driving cells and the grade. ``make lane-derate-once`` then timed the arc
from ``clk`` to ``res_hit[0]``.

.. list-table:: The lane's arc at the top's slow corner
   :header-rows: 1
   :widths: 40 20 20 20

   * - slow view
     - lane, ungraded
     - top
     - factor
   * - as written (ungraded)
     - 0.59920
     - 0.67359
     - 1.1241, passes
   * - delays scaled by the grade (bad case)
     - 0.59920
     - 0.75678
     - 1.2630, fails

Problems met
------------

The pin groups are stored in the database, so sourcing the pin script again
before pin placement, as the block does, assigned every pin to two groups
(``[ERROR PPL-0104] Pins ... are assigned to multiple groups``). The lane now
applies its pin constraints once, at the floorplan.

The stock view step found no constraints for a database of the placement stage,
because it looks for an SDC named after the stage. The view rules now copy the
views SDC under that name.

The first bad case of the grid check also dropped the Metal1 to Metal5
connection. The grid generator then stopped by itself
(``[ERROR PDN-0179] Unable to repair all channels``), before our check could
run. The bad case now keeps only the rails and the Metal5 straps.

A slow view written in a session with the grade in force came out with the
same tables as the ungraded one (``0.49629,0.59957,...`` for ``res_hit[0]``),
because the timing model leaves derates out. So the derate check's bad case is
the view with its delay tables scaled by the grade, as a hand-off view carries
it.

Not done
--------

No clock tree, detailed route, extraction, GDS or sign-off beyond the early
run. The views rest on placement with ideal clocks, so they have no clock
insertion delay yet. The lane's drop analysis has no feed points yet, and the
floorplan and scan check of the block (``scripts/check_floorplan.py``) does not
cover the lane. The lane's flow is not in CI.

The picture (``runs/lane_placement.png``) is ``make lane-picture`` of this run
(``placed_8.png``), drawn by ``scripts/picture.tcl`` with the Metal4 and Metal5
grid shown and reduced to eight colours.
