Four-lane derivative, hold repair and the top's global route
============================================================

This pass lowers the routed repair's hold margin at both levels of the
derivative, widens the passages through the top's middle macro row and raises
the top's Metal2 and Metal3 adjustment from 0.15 to 0.25. The "before" figures
come from the layout of 6c86dc8 as the branch point 071d3b6 builds it, the
"after" figures from the build of 48da6fb. Both builds ran the layout on four
threads, and a rebuild of the top at 071d3b6 on four threads repeated the
eight-thread global route exactly.

Hold repair
-----------

The routed repair aimed 0.15 ns past zero on hold, a margin chosen for the
two-lane block, which lost 43 ps in its trunk ECO. We measured what the
derivative's levels lose after the repair with ``make hold-stages``. It
extracts each routed stage as the repair does and reads the worst hold slack
at both of the flow's corners, then counts the endpoints that hold buffers
pad, by class.

.. list-table:: Hold at the fast corner by routed stage, flow's extraction (ns)
   :header-rows: 1

   * - stage
     - lane before
     - lane after
     - top before
     - top after
   * - routed repair
     - 0.151
     - 0.109
     - 0.153
     - 0.107
   * - trunk ECO
     - 0.151
     - 0.102
     - 0.153
     - 0.103
   * - trunk repair (top only)
     -
     -
     - 0.153
     - 0.103
   * - metal fill
     - 0.152
     - 0.102
     - 0.158
     - 0.104

At the slow corner hold moves by 22 ps at most, upward with the fill at the
top. So the trunk ECO and the fill cost the derivative at most 8 ps of hold
here, and 9 ps in the trial builds below.

The larger loss lies between the repair's extraction and the sign-off's, which
reads the fast corner with its own extraction at minimum RC. Before the change
the sign-off read 66 ps less than the flow in the lane (0.151 against 0.085)
and 53 ps less at the top (0.153 against 0.100). A margin of 0.09 ns covers the
larger of these and the ECO's loss with about 20 ps to spare, so both levels
now set ``ROUTED_HOLD_MARGIN = 0.09`` in their ``config.mk``. The block keeps
0.15.

The gap between the two extractions moves with the worst endpoint. After the
change it was 22 ps in the lane (0.102 against 0.080) and 52 ps at the top
(0.104 against 0.052). In the first trial build of the top it reached 71 ps
(0.101 against 0.030), and in a trial merge with the lane's packed fill
(below) 88 ps (0.103 against 0.015), so the margin should not be lowered
further without a sign-off run. A margin of 0.11 at the top gave +0.085 ns at
the sign-off, but with 5,551 hold buffers from the routed repair against 3,194
at 0.09 (8,488 at the top in all). We kept 0.09, since hold is met in every
layout and the constraints already hold 50 ps of uncertainty.

Scan paths make up most of the padded endpoints at both levels, since their
short hops from Q to SCD meet hold narrowly. The lower margin cuts them by two
thirds in the lane and by half at the top, and register-to-register paths by
nine tenths in the lane and by half at the top.

.. list-table:: Endpoints padded by hold buffers (make hold-stages)
   :header-rows: 1

   * - class
     - lane before
     - lane after
     - top before
     - top after
   * - level inputs (lane inputs in the lane, chip inputs at the top)
     - 137
     - 131
     - 138
     - 66
   * - level outputs
     - 16
     - 26
     - 27
     - 1
   * - lane pins at the top, both directions
     - 
     - 
     - 0
     - 0
   * - scan paths (SCD and SCE)
     - 2,940
     - 1,000
     - 3,712
     - 1,868
   * - macro pins
     - 
     - 
     - 525
     - 518
   * - register to register
     - 1,012
     - 110
     - 2,470
     - 1,275
   * - all endpoints
     - 4,105
     - 1,267
     - 6,872
     - 3,728

An endpoint is counted where a hold buffer's fanout ends. It is put in the
first class that fits, by its own pin and then by the start of its worst hold
path, so a scan path that starts at a chip input counts as a scan path.

Global route of the top
-----------------------

Every wire between the south and north halves of the top crosses the middle
macro row, whose macros obstruct Metal1 to Metal4. Before the change the row
had five passages: two row ends of 189.6 um, two spacings of 20 um between the
macros of each half and the centre gap of 100 um. The global route after the
tree left two gcell edges one track over the adjusted capacity, at the north
end of the west spacing (2541.6, 763.2) and on the macro beside it, with the
tightest area at the centre gap.

.. code-block:: text

   violation type: Vertical congestion
     comment: capacity:23 usage:24 congestion:1
     bbox = (2541.6000, 763.2000) - (2548.8000, 770.4000) on Layer -

We moved the two outer macros of the middle row outward, so that each
spacing grows and the row ends shrink by the same amount. Each floorplan was
judged at the global route after the tree, with Metal2 and Metal3 adjusted by
0.15, in a copy of the build folder and with the lane views of 071d3b6.

.. list-table:: Middle row spacing at the global route after the tree
   :header-rows: 1

   * - spacing, row ends (um)
     - edges over
     - hold buffers of the tree and global-route stages
   * - 20, 189.6 (before)
     - 2
     - 1,272 and 210
   * - 40, about 170
     - 2, and 1 after the incremental route
     - 980 and 336
   * - 60, 149.28
     - 0
     - 958 and 303
   * - 100, about 110
     - 0
     - 971 and 558

We took 60 um (``L4_MIDDLE_SPACING``), the narrowest that routes. In the
build of 48da6fb, with the new lane views, the full route and every later
incremental route of the stage leave no edge over, and the routed repair's
incremental route leaves none either.

.. code-block:: text

   global route: 0 tracks over in the full route, 0 after the incremental routes, 0 congestion markers (none)

With the macros 60 um apart we then raised Metal2 and Metal3 together, each
time at the global route after the tree, in the copy of the build folder
with the present lane views.

.. list-table:: Metal2 and Metal3 adjustments at 60 um
   :header-rows: 1

   * - Metal2, Metal3
     - tracks over (full route, after the incremental routes)
   * - 0.15 (before), 0.2, 0.25, 0.3, 0.4
     - 0, 0
   * - 0.5, 0.5
     - 0, 1
   * - 0.65, 0.5 (the block's)
     - 26 on 25 edges, 23

At the block's values the overflow lies in the centre gap (x 2959 to 3060 um)
and at the west end of the row (x 2016 to 2059 um), both in the north half of
the row's height. A Metal2 adjustment of 0.65 leaves 5 of the 15 tracks of a
7.2 um gcell, and the crossing wires have only Metal2 and Metal4 upright
there, so the top cannot take the block's values. With the lane views of
071d3b6, 0.3 and 0.4 had left 7 and 5 edges over, so we stay inside the last
value that routes.

Two trial builds went to the end before the settings above. The first, at
0.15 and with the new floorplan, failed the sign-off's ``electrical`` item.
Its tree stage's setup repair had taken the buffer off ``reg_addr[4]`` and put
an ``or4`` on the port net beside a new inverter.

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: reg_addr[4]

The top's placement hook (``flow/jarvis_glrt_l4/report_place.tcl``) now marks
every port net that meets one buffer or inverter as not to be touched, except
the clock ports, 204 nets in all. The second trial, at 0.3, passed
``electrical`` but its trunk repair left one Via4 cut short on
``clknet_0_u_glrt_u_front_u_estimator_g_pipe_2__u_mac__0068_`` at
(3267.27, 1057.47) um. At 0.25 every detailed route of the top ends with no
violation, so we set both layers to 0.25. That leaves the detailed router
more of Metal2 and Metal3 than 0.15 did.

The gate in ``tools/l4.mk`` now reads the log's final congestion table, any
later incremental route and the last congestion report. The router writes no
report for a route without markers, which the old gate had taken as a
failure. Its bad cases (``make check-l4-grt-case``, in CI's tests) are the
route of 6c86dc8 with its report, that report beside a clean route, an
incremental route left over capacity, a log cut off before its table and a
report that cannot be read. The ``l4_global_route`` row is gone from
``signoff/pending``.

Results
-------

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - before
     - after
   * - hold buffers in a lane (tree, global route, routed repair)
     - 3,817 (573, 142, 3,102)
     - 1,467 (573, 142, 752)
   * - hold buffers at the top (placement, tree, global route, routed repair)
     - 9,132 (910 by difference, 1,272, 210, 6,740)
     - 6,131 (916, 1,660, 361, 3,194)
   * - hold buffers of the routed repair, derivative
     - 19,148
     - 6,202
   * - hold buffers, derivative
     - 24,400
     - 11,999
   * - cell area, lane and top (scan-ready)
     - 947,770 and 974,737 um2
     - 918,079 and 937,887 um2
   * - utilization as the outline counts it, lane packing
     - 71.02% and 78.12%
     - 69.09% and 75.68% (``make derivative-utilization``)
   * - top's global route
     - 2 edges 1 track over at 0.15
     - 0 at 0.25
   * - router violations, unrouted and open nets
     - 0 at both levels
     - 0 at both levels (``make lane-route-report l4-route-report``)

.. list-table:: Sign-off timing, worst slack in func (ns; shift has the same hold)
   :header-rows: 1

   * - level and corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - lane, slow
     - 0.518
     - 0.589
     - 0.423
     - 0.341
   * - lane, typical
     - 2.139
     - 2.266
     - 0.227
     - 0.196
   * - lane, fast
     - 2.659
     - 2.738
     - 0.085
     - 0.080
   * - top, slow
     - 0.580
     - 0.591
     - 0.415
     - 0.264
   * - top, typical
     - 2.290
     - 2.131
     - 0.248
     - 0.150
   * - top, fast
     - 2.835
     - 2.753
     - 0.100
     - 0.052

The sign-off figures come from ``signoff run signoff/glrt_lane.toml --only
slack`` and ``signoff run signoff/jarvis_glrt_l4.toml --only
placement,macros,grid,slack,electrical`` on each build, where every item
passed after the change. The top is timed there with the lanes' views.

.. list-table:: Flat timing across both levels (make derivative-flat, ns)
   :header-rows: 1

   * - corner
     - setup func before, after
     - setup shift before, after
     - hold before, after
   * - slow
     - 0.500, 0.369
     - 1.073, 1.482
     - 0.428, 0.254
   * - typical
     - 2.373, 2.158
     - 3.762, 3.999
     - 0.269, 0.181
   * - fast
     - 2.887, 2.757
     - 5.114, 5.268
     - 0.160, 0.114

The flat "before" figures are those of ``runs/derivative_measures.txt``, whose
inputs are the same final netlists and SPEFs. Flat setup at the slow corner
fell by 0.131 ns, which the top's own setup at the sign-off does not show, and
the flat skew stayed within 0.435, 0.269 and 0.192 ns at the three corners
(``make derivative-measures``).

Open and unchecked
------------------

- The stage measure times the flow's two corners, slow and fast. The typical
  corner is read only by the sign-off and the flat timing.
- The margin rests on two sign-off runs per level. The gap between the flow's
  extraction and the sign-off's moved by 44 ps in the lane and 18 ps at the
  top between them.
- No endpoint at a lane pin or behind one takes a hold buffer at the top, so
  the classes of the lane's inputs and outputs seen from the top stay empty.
- The top's tree and global-route stages add more hold buffers than before
  (2,021 against 1,482), since the lane views and the placement changed.
- The lane's trunk now has two spacing misses against one before, and the
  ``derivative_trunk`` row in ``signoff/pending`` still quotes one.
- Only the sign-off's ``slack``, ``placement``, ``macros``, ``grid`` and
  ``electrical`` items were run on the new layouts, not a whole sign-off, and
  the lane ran ``placement``, ``macros``, ``grid``, ``slack`` and
  ``electrical`` only. The merged GDS's density, DRC and LVS were not run.
- The slow corner's flat setup slack fell from 0.500 to 0.369 ns and was not
  traced to its path.
- A trial merge of this branch with main at 602ba9c, whose lane takes packed
  fill on Metal2 and Metal3, ran ``make -k ci`` in a fresh clone with four
  layout threads. Everything passed but two steps. The top's
  ``l4-routed-signoff`` failed ``electrical`` on three ``S`` pins of muxes on
  the ``test_mode`` tree at 0.6024 ns against 0.6 at the slow corner, where the
  flow holds ``test_mode`` constant. ``derivative-flat`` stopped because the
  lane's fill stage ran again beside the other steps of its group. The lane's
  new fill rule lists the lane's ``klayout.lyt`` as an input, and the lane's
  GDS step writes that file after ``6_final.odb``, so every later make redoes
  the lane's fill. Neither miss shows on this branch alone.
