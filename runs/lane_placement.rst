Lane placement
==============

These runs took ``glrt_lane`` alone from synthesis through floorplan, power
grid, scan swap and stitching, global placement, repair, detailed placement
and a global route, and wrote its views from the placed database. The RTL is
today's lane with ``scan_in[2:0]`` and ``scan_out[2:0]`` added (commit
148fd08), before the pin registers of the lane's boundary. Run 1 took the
plan's core of 1,800.00 by 646.38 um with the flow of commit f315c24. Run 2
took the derivative's outline from the top's floorplan run (core 1,911.36 by
635.04 um, pin band 211.34 to 553.39 um) with the flow of commit a0b6f8b, and
the figures below are run 2's unless a table names both. Both ran
``make lane-synth lane-grt lane-views lane-derate-once LAYOUT_THREADS=4``.
Slack is in ns at the slow corner under the long-life grade, with estimated
wires and ideal clocks. No clock tree and no detailed route were run.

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

The floorplan step reported ``Scan-ready cell area 816453 um2`` and
``Core 1911.36 x 635.04 um (3.010:1), utilization 67.26 %``. All 179 signal
pins lie on the east edge between 326.34 and 543.90 um, inside the pin band,
with ``clk`` on Metal5 at 473.76 um. The grid check passed on both nets
(``All shapes on net VDD are connected``), and on its bad case, the grid
without Metal4 straps, it stopped the stage with
``[ERROR PSM-0025] VDD does not contain any terminals`` and
``[ERROR FLW-0940] Supply VDD is not connected``. The scan swap took all
7,206 flops, and the stitch made three chains of 2,402 flops each.

Placement and global route
--------------------------

.. list-table:: Placed lane, slow corner, ideal clocks
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - run 1, repair
     - run 1, global route
     - run 2, repair
     - run 2, global route
   * - core (um)
     - 1,800.00 x 646.38
     -
     - 1,911.36 x 635.04
     -
   * - cells, with buffers
     - 50,938
     -
     - 50,856
     -
   * - utilization, scan-ready netlist and placed
     - 70.17%, 74.20%
     -
     - 67.26%, 71.30%
     -
   * - worst setup slack, ``scan_en`` held at 0
     - +0.619
     - +0.675
     - +0.601
     - +0.735
   * - total negative slack
     - 0
     - 0
     - 0
     - 0
   * - worst hold slack
     - +0.091
     - +0.092
     - +0.091
     - +0.094
   * - overflow
     -
     - 0
     -
     - 0
   * - tightest spot at global route
     -
     - 101%
     -
     - 97%

Run 2's global route ended without overflow, with 33% of the routing resources
in use (Metal2 43%, Metal3 42%, Metal4 28%, Metal5 27%) and
``Tightest area (849.6, 273.6) (878.4, 302.4) um: 97% of what detailed routing
can fill; 0.0% of the die is above 100%``. The worst setup paths run inside
the reciprocal (``u_levinson.u_recip.segment_q[1]`` to ``seed_q[9]``, +0.601)
and the whitening multipliers, all with 0.6 ns or more to spare. The port
paths met their budgets with room:

.. list-table:: Worst port paths of run 2, func
   :header-rows: 1
   :widths: 40 30 15 15

   * - path
     - endpoint
     - arrival
     - slack
   * - ``ld_eta[10]`` (3.0 ns outside)
     - ``g_bank[9].eta_q[10]``
     - 4.784
     - +2.278
   * - ``res_ready`` (3.0 ns outside)
     - ``res_range[9]``
     - 5.229
     - +1.872
   * - ``res_xpow[5]`` (3.0 ns outside)
     - output
     - 1.282
     - +3.180
   * - reset release from ``rst_n`` (3.846 ns outside), recovery
     - ``u_whiten.op_pipe[0][0]``
     -
     - +1.468

Today's lane has no pin registers yet, so ``res_ready`` still reaches the
41 result flops and every load bit the 12 bank registers. Both fit their
budgets here, by 1.87 and 2.28 ns.

``signoff run signoff/glrt_lane.toml --early`` on run 2's placed DEF gave
SIGNOFF PARTIAL with lock, sdc (22 items), constrained (19) and exceptions (3)
passed and taps not applicable. ``--only crossings,structure`` on the same
netlist passed both (4 and 6 items).

Views
-----

``make lane-views`` wrote ``build/glrt_lane/views/glrt_lane.lef`` and
``glrt_lane_slow.lib``, ``glrt_lane_typ.lib`` and ``glrt_lane_fast.lib``, one
corner a session, from the placed database with the lane's constraints less
their driving cells and the grade. ``make lane-derate-once`` then timed the arc
from ``clk`` to ``res_hit[0]``.

.. list-table:: The lane's arc at the top's slow corner, run 2
   :header-rows: 1
   :widths: 40 20 20 20

   * - slow view
     - lane, ungraded
     - top
     - factor
   * - as written (ungraded)
     - 0.63770
     - 0.71691
     - 1.1242, passes
   * - delays scaled by the grade (bad case)
     - 0.63770
     - 0.80545
     - 1.2631, fails

Problems met
------------

The sign-off's crossings check failed on run 1's constraints, which took
``rst_n`` as an asynchronous input with a ``[[crossing]]`` of the reset kind:
``rst_n to accept: stage 1 of 2 (accept) must feed one flip-flop of its own
clock and nothing else``. That kind wants a synchronizer inside the lane, but
the lane's reset is released by the top's synchronizer on ``core_clk``. The
constraints now give ``rst_n`` an input delay of half the period against
``core_clk``, so its release is timed by recovery and removal, and crossings
passes. Run 2 has that change.

The pin groups are stored in the database, so sourcing the pin script again
before pin placement, as the block does, assigned every pin to two groups
(``[ERROR PPL-0104] Pins ... are assigned to multiple groups``). The lane now
applies its pin constraints once, at the floorplan.

The stock view step found no constraints for a database of the placement stage,
because it looks for an SDC named after the stage. The view rules now copy the
views SDC under that name.

The first bad case of the grid check joined Metal1 to Metal5 in place of the
Metal4 straps. The grid generator then stopped by itself
(``[ERROR PDN-0179] Unable to repair all channels``), before our check could
run. The bad case now has the rails and the Metal5 straps and no connection
between them.

In run 1 a slow view written in a session with the grade in force came out
with the same tables as the ungraded one (``0.49629,0.59957,...`` for
``res_hit[0]``),
because the timing model leaves derates out. So the derate check's bad case is
the view with its delay tables scaled by the grade, as a hand-off view carries
it.

Not done
--------

No clock tree, detailed route, extraction, GDS or sign-off beyond the early
run and crossings and structure. The views rest on placement with ideal clocks, so they have no clock
insertion delay yet. The lane's drop analysis has no feed points yet, and the
floorplan and scan check of the block (``scripts/check_floorplan.py``) does not
cover the lane. The lane's flow is not in CI.

The picture (``runs/lane_placement.png``) is ``make lane-picture`` of run 2
(``placed_8.png``), drawn by ``scripts/picture.tcl`` with the Metal4 and Metal5
grid shown and reduced to eight colours.
