Lane placement
==============

These runs took ``glrt_lane`` alone from synthesis through floorplan, power
grid, scan swap and stitching, global placement, repair, detailed placement
and a global route, and wrote its views from the placed database. Each ran
``make lane-synth lane-grt lane-views lane-derate-once LAYOUT_THREADS=4``.
Slack is in ns at the slow corner under the long-life grade, with estimated
wires and ideal clocks. No clock tree and no detailed route were run.

.. list-table:: The three runs
   :header-rows: 1
   :widths: 10 45 30 15

   * - run
     - RTL
     - outline
     - flow
   * - 1
     - the released lane with ``scan_in[2:0]`` and ``scan_out[2:0]`` added,
       which no commit keeps
     - the plan's 1,800.00 x 646.38 um core, pins on the whole east edge
     - fca77c9
   * - 2
     - as run 1
     - the derivative's 1,911.36 x 635.04 um core and pin band of 211.34 to
       553.39 um, from the top's floorplan run
     - 195def4
   * - 3
     - the lane with its boundary registers (commit 6d7c031)
     - the same core, pin band of 211.34 to 554.56 um
     - eeb9f42

Run 3 is the lane as it now stands, and the figures below are its own unless
a table names the runs.

Synthesis
---------

``make lane-synth`` synthesizes the lane alone at 7.692 ns and counts it by
unit (``scripts/lane_counts.py``). Synthesis reported
``44997 cells, 7333 of them registers, area 718147.6; the clock of 7.69 ns is
met with 0.005 ns to spare``. Runs 1 and 2 counted 44,851 cells and 7,206
registers (711,657 um2). The boundary registers add 128 pin registers and
drop one flop of state, 0.9% of the lane's area.

.. list-table:: Synthesized lane of run 3
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - unit
     - cells
     - registers
     - area (um2)
     - scan-ready (um2)
   * - recursion (``u_levinson``)
     - 13,784
     - 1,307
     - 183,907
     - 202,922
   * - whitening and test (``u_whiten``)
     - 29,645
     - 4,677
     - 465,955
     - 534,169
   * - load pin registers (``ld_*``)
     - 128
     - 128
     - 6,271
     - 8,129
   * - CUT bank
     - 1,201
     - 1,178
     - 58,201
     - 75,307
   * - result registers (``res_*``)
     - 41
     - 41
     - 2,009
     - 2,604
   * - state and control
     - 198
     - 2
     - 1,807
     - 1,836
   * - lane
     - 44,997
     - 7,333
     - 718,148
     - 824,965

Floorplan, grid and scan
------------------------

The floorplan step reported ``Scan-ready cell area 824786 um2`` and
``Core 1911.36 x 635.04 um (3.010:1), utilization 67.95 %``. All 179 signal
pins lie on the east edge between 326.34 and 543.90 um, inside the pin band,
with ``clk`` on Metal5 at 473.76 um. The grid check passed on both nets
(``All shapes on net VDD are connected``), and on its bad case, the grid
without Metal4 straps, it stopped the stage with
``[ERROR PSM-0025] VDD does not contain any terminals`` and
``[ERROR FLW-0940] Supply VDD is not connected``. The scan swap took all
7,333 flops, and the stitch made chains of 2,444, 2,444 and 2,445 flops.

Placement and global route
--------------------------

.. list-table:: Placed lane, slow corner, ideal clocks
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - run 1
     - run 2
     - run 3
   * - core (um)
     - 1,800.00 x 646.38
     - 1,911.36 x 635.04
     - 1,911.36 x 635.04
   * - cells after repair, with buffers
     - 50,938
     - 50,856
     - 50,893
   * - utilization, scan-ready netlist and placed
     - 70.17%, 74.20%
     - 67.26%, 71.30%
     - 67.95%, 71.80%
   * - worst setup slack after repair, ``scan_en`` held at 0
     - +0.619
     - +0.601
     - +0.689
   * - worst setup slack at global route
     - +0.675
     - +0.735
     - +0.792
   * - total negative slack
     - 0
     - 0
     - 0
   * - worst hold slack at global route
     - +0.092
     - +0.094
     - +0.089
   * - overflow at global route
     - 0
     - 0
     - 0
   * - tightest spot at global route
     - 101%
     - 97%
     - 95%

Run 3's global route ended without overflow, with 33% of the routing resources
in use (Metal2 44%, Metal3 43%, Metal4 29%, Metal5 27%) and
``Tightest area (792.0, 302.4) (820.8, 331.2) um: 95% of what detailed routing
can fill; 0.0% of the die is above 100%``. The worst setup paths run inside
the reciprocal, from ``u_levinson.u_recip.segment_q[1]`` to ``seed_q[11]``
(+0.689) and the other seed bits. With the pin registers every port path is
short:

.. list-table:: Worst port paths, func
   :header-rows: 1
   :widths: 34 30 12 12 12

   * - path
     - endpoint
     - arrival
     - slack, run 3
     - slack, run 2
   * - load input (3.0 ns outside), run 3 ``ld_exp[2]``
     - ``pin_exp[2]``
     - 4.055
     - +3.058
     - +2.278
   * - ``res_ready`` (3.0 ns outside)
     - ``res_valid``
     - 3.287
     - +3.822
     - +1.872
   * - result output (3.0 ns outside), run 3 ``res_xpow[3]``
     - output
     - 1.258
     - +3.204
     - +3.180
   * - reset release from ``rst_n`` (3.846 ns outside), recovery
     - ``u_whiten.u_compare.valid_q``
     - 6.091
     - +1.104
     - +1.468

In run 2 a load bit still fanned out to 12 bank registers and ``res_ready``
reached the 41 result flops, which cost 0.8 and 2.0 ns of those budgets.

On run 3, ``signoff run signoff/glrt_lane.toml --early`` on the placed DEF
gave SIGNOFF PARTIAL with lock, sdc (22 items), constrained (19) and
exceptions (3) passed and taps not applicable, and ``--only crossings,structure``
passed both (4 and 6 items). ``--only lock,design,bench`` passed all three,
with the four-lane bench around the lane and
``bench_lane_cycles_per_cell=486.2``.

Views
-----

``make lane-views`` wrote ``build/glrt_lane/views/glrt_lane.lef`` and
``glrt_lane_slow.lib``, ``glrt_lane_typ.lib`` and ``glrt_lane_fast.lib``, one
corner a session, from the placed database with the lane's constraints less
their driving cells and the grade. ``make lane-derate-once`` then timed the arc
from ``clk`` to ``res_hit[0]``.

.. list-table:: The lane's arc at the top's slow corner
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - slow view
     - lane, ungraded
     - top
     - factor, run 3
     - factor, run 2
     - factor, run 1
   * - as written (ungraded)
     - 0.61570
     - 0.69217
     - 1.1242, passes
     - 1.1242
     - 1.1241
   * - delays scaled by the grade (bad case)
     - 0.61570
     - 0.77765
     - 1.2630, fails
     - 1.2631
     - 1.2630

Problems met
------------

The sign-off's crossings check failed on run 1's constraints, which took
``rst_n`` as an asynchronous input with a ``[[crossing]]`` of the reset kind:
``rst_n to accept: stage 1 of 2 (accept) must feed one flip-flop of its own
clock and nothing else``. That kind wants a synchronizer inside the lane, but
the lane's reset is released by the top's synchronizer on ``core_clk``. The
constraints now give ``rst_n`` an input delay of half the period against
``core_clk``, so its release is timed by recovery and removal, and crossings
passes. Runs 2 and 3 have that change.

Run 1 put the load bus at 122 to 229 um from the lane's outer edge, partly
below the pin band that the derivative's outline gives (from 211.34 um), where
the top's south macro row covers the lane's edge. The pins now keep to
``LANE_PIN_BAND``, and the Metal5 gap of the clock trunk follows the clock
pin.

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
``res_hit[0]``), because the timing model leaves derates out. So the derate
check's bad case is the view with its delay tables scaled by the grade, as a
hand-off view carries it.

The bench of the sign-off first failed to build on the corner-turn macro of the
top around the lane (``Cannot find file containing module:
'RM_IHPSG13_1P_512x32_c2_bm_bist'``), and the design check wanted the goal key
of the design's JSON. The lane's configuration now lists the macro, and its
JSON names the goal as the block's does.

Not done
--------

No clock tree, detailed route, extraction, GDS or sign-off beyond the early
run, crossings, structure, design and bench. The views rest on placement with
ideal clocks, so they have no clock insertion delay yet. The lane's drop
analysis has no feed points yet, and the floorplan and scan check of the block
(``scripts/check_floorplan.py``) does not cover the lane. The lane's flow is
not in CI.

The picture (``runs/lane_placement.png``) is ``make lane-picture`` of run 3
(``placed_8.png``), drawn by ``scripts/picture.tcl`` with the Metal4 and Metal5
grid shown and reduced to eight colours.
