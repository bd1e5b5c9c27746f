Runs
====

Each run that decided something has a row here and, where it needs more than a row, a record of its
own. Slack is in ns at the slow corner under the long-life grade. A synthesis row gives the
synthesis estimate of the layout (ideal clocks, estimated wires), so its slack is no layout figure.
Area is standard-cell area plus macros, in um2.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC count
     - area
     - cells
   * - ``lag_estimator`` alone (synthesis.rst)
     - 60fc412
     - synthesis
     - -0.78
     - n/a
     - n/a
     - n/a
     - n/a
     - 511,870
     - 31,741
   * - ``glrt_front`` alone (synthesis.rst)
     - 60fc412
     - synthesis
     - +0.009
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,572,192
     - 35,886
   * - ``glrt_lane`` alone (synthesis.rst)
     - 3d1b939
     - synthesis
     - +0.02
     - n/a
     - n/a
     - n/a
     - n/a
     - 838,118
     - 54,175
   * - ``jarvis_glrt`` LANES=1 (synthesis.rst)
     - 3d1b939
     - synthesis
     - +0.03
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,523,589
     - 96,381
   * - ``jarvis_glrt`` LANES=2 (synthesis.rst)
     - 3d1b939
     - synthesis
     - -1.29
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,380,969
     - 151,891
   * - ``jarvis_glrt`` LANES=3 (synthesis.rst)
     - 3d1b939
     - synthesis
     - -2.20
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,238,252
     - 208,619
   * - ``jarvis_glrt`` LANES=4 (synthesis.rst)
     - 3d1b939
     - synthesis
     - -1.65
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,107,256
     - 266,111
   * - ``jarvis_glrt`` LANES=5 (synthesis.rst)
     - 3d1b939
     - synthesis
     - -2.30
     - n/a
     - n/a
     - n/a
     - n/a
     - 6,040,698
     - 327,772
   * - two lanes placed (placement_timing.rst)
     - 3d1b939, f9b7822
     - placement
     - -1.852
     - -357.6
     - +0.072
     - n/a
     - n/a
     - 4,125,138
     - 188,963
   * - sign-off ``--only lock,design,bench``: PARTIAL, all three pass, bench_lane_cycles_per_cell 449.4
     - f9b7822
     - RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - sign-off ``--only lock,design,bench,mutants,coverage`` on the lag-tapered estimate (bench.rst): PARTIAL, all five pass, bench_lane_cycles_per_cell 479.5, 27 of 30 mutants
     - affd9e0, 1580aa0
     - RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - sign-off ``--early`` on the two-lane netlist: PARTIAL, lock, sdc, constrained and exceptions pass
     - 3d1b939
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - sign-off ``--early`` on the placed DEF: PARTIAL, lock, sdc, constrained and exceptions pass
     - 13fe245
     - placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - sign-off ``--only crossings,structure`` on the placed DEF: every crossing passes; structure passes with ``reg_wdata[31:16]`` listed as unread
     - 18192a0
     - placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - placement A, regions held through legalization (placement.rst)
     - 3d1b939, 7788098
     - placement
     - -4.664 (flow)
     - -32,460.9
     - +0.020
     - 21% of die over capacity (estimate)
     - n/a
     - 4,125,138
     - 188,951
   * - placement B, regions released before legalization (placement.rst)
     - 3d1b939, 5ec88df
     - placement
     - -1.151 (flow)
     - -3,376.1
     - +0.019
     - 0% of die over capacity (estimate)
     - n/a
     - 3,940,886
     - 176,499
   * - placement C, two lanes (placement.rst)
     - 13fe245, 59a5e6a
     - placement
     - -0.361 (func), -0.690 (flow)
     - -2.143 (func)
     - +0.023
     - 0% of die over capacity (estimate)
     - n/a
     - 3,972,214
     - 180,391
   * - ``jarvis_glrt`` LANES=2, smaller lane and estimator (synthesis.rst)
     - 92c865f
     - synthesis
     - -1.02
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,023,736
     - 125,391
   * - placement D, two lanes (placement.rst)
     - 92c865f
     - placement
     - -0.327 (func), -0.841 (flow)
     - -9.589 (func)
     - +0.023
     - 0% of die over capacity (estimate)
     - n/a
     - 3,566,706
     - 153,201
   * - CI in a fresh clone, two lanes (placement.rst, run E)
     - 1a99962
     - placement
     - -0.237 (func), -0.463 (flow)
     - -4.903 (func)
     - +0.020
     - 0% of die over capacity (estimate)
     - n/a
     - 3,553,074
     - 150,502
   * - route F, first pass to routing (route.rst)
     - before e50ae7f
     - detailed route
     - -0.621 (func, sign-off)
     - n/a
     - -0.025 (fast)
     - 0% of die over capacity
     - 0
     - n/a
     - n/a
   * - route G, ``scan_en`` setup left to shift (route.rst)
     - e50ae7f
     - detailed route
     - met (sign-off)
     - 0
     - met
     - 0% of die over capacity
     - 0
     - n/a
     - n/a
   * - route H, RTL of S1 and S3, limits in hand (route.rst)
     - 07e8856
     - detailed route
     - met (sign-off)
     - 0
     - met
     - 0% of die over capacity
     - 0
     - n/a
     - n/a
   * - route K, frozen RTL and outline (route.rst, signoff.rst)
     - 62a2496
     - GDS, whole sign-off
     - met (sign-off)
     - 0
     - met
     - 0% of die over capacity
     - 0
     - 3,636,889
     - 158,232
   * - trunk attempt 1, room around the trunk cells, on run K's tree (trunk.rst)
     - 35d94ed
     - detailed route, without timing
     - n/a
     - n/a
     - n/a
     - 0% of die over capacity
     - 0
     - n/a
     - n/a
   * - trunk attempt 2, trunk cells resized after the tree (trunk.rst)
     - 0708575 and the resize
     - final database, no sign-off
     - +0.468 (flow)
     - 0
     - +0.072 (flow)
     - 0% of die over capacity
     - 0
     - 3,697,092
     - 157,958
   * - trunk attempt 3, tree built from buf_16 and buf_8, clock pins on Metal4 and Metal5 (trunk.rst)
     - e48b49b
     - final database, sign-off slack, electrical, clocks, placement, macros, grid, routing and antenna
     - met (sign-off), +0.532 (flow)
     - 0
     - met (sign-off), +0.055 (flow)
     - 0% of die over capacity
     - 0
     - 3,679,745
     - 156,077
   * - sign-off ``--only sdc,constrained,exceptions,slack,electrical,crossings`` of run K with ``scan_en`` free in shift (scan_enable.rst)
     - de3d208
     - routed (layout of run K)
     - +0.347 (func); ``scan_en`` +20.10 (shift)
     - 0
     - +0.055; ``scan_en`` +0.22 (shift, fast)
     - n/a
     - n/a
     - n/a
     - n/a
   * - route L, run K's RTL with ``scan_en`` timed in shift, four threads (scan_enable.rst)
     - de3d208
     - detailed route, sign-off slack and electrical
     - +0.307 (sign-off)
     - 0
     - +0.081 (sign-off)
     - 0% of die over capacity
     - 0
     - 3,622,705
     - 125,356 synthesized
   * - route M, RTL 802f2aa with the lag-tapered estimate, tree from buf_16 and buf_8, ``scan_en`` timed in shift, rebuilt from a clean clone by ``make signoff`` (closure.rst, release.rst)
     - 6f6a96d
     - GDS, whole sign-off
     - +0.720 (sign-off)
     - 0
     - +0.071 (sign-off)
     - 0% of die over capacity
     - 0
     - 3,663,234
     - 155,023
   * - trunk ECO attempt 1, straight stacks at the trunk pins on run M's route (trunk.rst)
     - a3f58d1 (script as then)
     - detailed route of the ECO, trunk report
     - n/a
     - n/a
     - n/a
     - n/a (incremental)
     - 0
     - run M's
     - run M's
   * - trunk ECO attempt 2, with rule-width stubs and the trunk layers (trunk.rst)
     - a3f58d1 (script as then)
     - detailed route of the ECO, trunk report
     - n/a
     - n/a
     - n/a
     - n/a (incremental)
     - 0
     - run M's
     - run M's
   * - release 1.1, trunk ECO attempt 3 on run M's route, rebuilt from a clean clone by ``make signoff`` (trunk.rst, release.rst)
     - 748e2dd
     - GDS, whole sign-off and ``--release``
     - +0.736 (sign-off)
     - 0
     - +0.031 (sign-off)
     - n/a (incremental)
     - 0
     - 3,663,234
     - 155,023
   * - trunk repair attempt 1, keep-outs 0.21 to 0.42 um beside the redrawn pieces (trunk.rst)
     - 992f26f (script as then)
     - detailed route of the repair, trunk report
     - n/a
     - n/a
     - n/a
     - n/a (incremental)
     - 266
     - run M's
     - run M's
   * - trunk repair attempt 2, keep-outs 0.42 to 0.63 um and steps moved off the power vias (trunk.rst)
     - 0d1d6e1
     - detailed route of the repair, trunk report
     - n/a
     - n/a
     - n/a
     - n/a (incremental)
     - 0
     - run M's
     - run M's
   * - metal fill on the release route, with the fill as grounded metal for slack (fill.rst)
     - 219be2f
     - final stage, GDS, ``make fill-timing``, ``make kit-drc``
     - +0.577 (sign-off slack, fill as metal)
     - 0
     - +0.014 (sign-off slack, fill as metal)
     - n/a (incremental)
     - 0
     - run M's
     - run M's
   * - release 1.2, trunk ECO, trunk repair and fill on run M's route, rebuilt from a clean clone by ``make signoff`` (release.rst)
     - 8d83809
     - GDS, whole sign-off and ``--release``
     - +0.736 (sign-off)
     - 0
     - +0.031 (sign-off)
     - n/a (incremental)
     - 0
     - 3,663,234
     - 155,023
   * - synthesis of the two-lane block with the lane's boundary registers (boundary_registers.rst)
     - 6d7c031
     - synthesis
     - -0.42
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,021,090
     - 123,938
   * - sign-off ``--only design,bench,coverage,mutants`` with the lane's boundary registers (boundary_registers.rst): PARTIAL, all four pass, bench_lane_cycles_per_cell 480.5, 27 of 30 mutants
     - 6d7c031
     - RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``jarvis_glrt_l4`` flat with four ``glrt_lane``, first placements of both levels, ideal clocks (record "Flat timing of the four-lane design at placement")
     - 114c41a
     - placement, ``make flat-place``
     - +0.619
     - 0
     - +0.118
     - n/a
     - n/a
     - n/a
     - 249,883
   * - ``jarvis_glrt_l4``, lanes as black boxes (l4_placement.rst)
     - 6d7c031
     - synthesis
     - +0.00
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,594,090 and four lanes
     - 34,990 and four lanes
   * - ``jarvis_glrt_l4`` flat, for comparison (l4_placement.rst)
     - 6d7c031
     - synthesis
     - -1.47
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,473,143
     - 215,328
   * - four-lane placement E, lanes packed at 65% (l4_placement.rst)
     - 6d7c031, 37e21b5
     - placement, global route
     - +1.100
     - 0
     - +0.036
     - 1,135 tracks
     - n/a
     - top's cells and macros
     - top's cells
   * - four-lane placement F, lanes packed at 68% (l4_placement.rst)
     - 6d7c031, 5c202c7
     - placement, global route
     - +1.121
     - 0
     - +0.028
     - 8 tracks
     - n/a
     - 1,811,125
     - 46,229
   * - four-lane placement H, the lane placed at the outline's size (l4_placement.rst)
     - 6d7c031, 5c202c7
     - placement, global route
     - +1.120
     - 0
     - +0.019
     - 17 tracks
     - n/a
     - 1,815,476
     - 46,160
   * - ``glrt_lane`` alone at 7.692 ns with its boundary registers, lane level, run 3 (lane_placement.rst)
     - eeb9f42
     - synthesis
     - +0.005
     - n/a
     - n/a
     - n/a
     - n/a
     - 718,148
     - 44,997
   * - ``glrt_lane`` placed as its own level, run 1, released lane, the plan's 1,800.00 x 646.38 um core (lane_placement.rst)
     - fca77c9
     - global route, views from placement
     - +0.675
     - 0
     - +0.092
     - 0
     - n/a
     - 863,262
     - 50,938
   * - ``glrt_lane`` placed as its own level, run 2, released lane, the derivative's 1,911.36 x 635.04 um core (lane_placement.rst)
     - 195def4
     - global route, views from placement
     - +0.735
     - 0
     - +0.094
     - 0
     - n/a
     - 865,420
     - 50,856
   * - ``glrt_lane`` placed as its own level, run 3, boundary registers, the derivative's core (lane_placement.rst)
     - eeb9f42
     - global route, views from placement
     - +0.792
     - 0
     - +0.089
     - 0
     - n/a
     - 871,520
     - 50,893
   * - sign-off on run 3's lane (lane_placement.rst): ``--early`` PARTIAL with lock, sdc, constrained and exceptions passed; ``--only crossings,structure`` and ``--only lock,design,bench`` pass, bench_lane_cycles_per_cell 486.2
     - eeb9f42
     - placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - derivative's clock trunk, tree cells clear of the lane's Metal4 straps and the trunk repair at the lane (derivative_trunk.rst), lane figures
     - 707b888
     - GDS of both levels, lane sign-off items, ``make derivative-measures``
     - +0.415 (lane sign-off)
     - 0
     - +0.069 (lane sign-off)
     - 0 (top)
     - 0
     - 947,638
     - 56,159
   * - derivative's closure run, ``make signoff-derivative`` in a clean clone (derivative_closure.rst): lane SIGNOFF PASS, top SIGNOFF OPEN on mutants and the TopMetal2 ``tool:`` row, lane figures
     - f67ac02
     - GDS of both levels, both whole sign-offs, ``make derivative-measures``
     - +0.441 (lane sign-off)
     - 0
     - +0.053 (lane sign-off)
     - 0 (both levels)
     - 0
     - 915,390
     - 53,483
   * - release 2.0, ``make signoff-derivative`` and ``make release-derivative`` in a clean clone (release.rst): lane SIGNOFF PASS at the record and at the release, top SIGNOFF OPEN on mutants and the TopMetal2 ``tool:`` row, flat hold missed at the fast corner; top figures
     - e8fad4d
     - GDS of both levels, both whole sign-offs and ``--release``, ``make derivative-measures``, the top's views, the kit's whole deck on the same GDS
     - +0.833 (top sign-off)
     - 0
     - +0.022 (top sign-off); -0.012 flat
     - 0 (both levels)
     - 0
     - 6,804,613
     - 51,545
   * - the release's layouts (76cfa7f) timed with the crossings' hold in mode shift (capture_and_trunk.rst): the top misses it at every corner, the block meets it; top figures
     - 76cfa7f
     - GDS of both designs, ``signoff run --only slack``, ``make crossing-hold``
     - +0.833 (top sign-off)
     - 0
     - -0.639 in shift at slow, 82 endpoints (top)
     - 0 (both levels)
     - 0
     - 6,804,613
     - 51,545
   * - both designs laid out again with the frame-error fix, the crossings' hold at scan capture and the lanes' clock nets under the trunk rule (capture_and_trunk.rst): lane SIGNOFF PASS, top SIGNOFF OPEN on mutants and the TopMetal2 ``tool:`` row; top figures
     - ad159ab
     - GDS of both levels, both whole sign-offs, ``make derivative-measures``, the top's views
     - +0.745 (top sign-off)
     - 0
     - +0.029 (top sign-off); +0.004 flat
     - 0 (both levels)
     - 0
     - 6,829,827
     - 54,445
   * - the two-lane block on the same build (capture_and_trunk.rst): SIGNOFF OPEN on the TopMetal2 ``tool:`` row alone, every check of our own passed
     - ad159ab
     - GDS, ``make signoff``
     - +0.474 (sign-off)
     - 0
     - +0.093 (sign-off)
     - 0
     - 0
     - 3,789,644
     - 164,630
   * - the two-lane block with repeaters on its clock nets over 1,000 um (clock_slew.rst): four clock pins of one 575 um net over 0.3 ns at slow, 0.3371 ns at worst
     - fa58839 with the distance at 1,000 um, not committed
     - GDS, ``make routed-signoff``, ``make clock-slew-routed``
     - +0.726 (routed sign-off)
     - 0
     - +0.059 (routed sign-off)
     - 0
     - 0
     - n/a
     - n/a
   * - the two-lane block with repeaters on its clock nets over 500 um, new nets only (clock_slew.rst): every clock pin within 0.3 ns, 0.2209 ns at worst, four driver-side halves still past 500 um; SIGNOFF OPEN on the TopMetal2 ``tool:`` row alone, every check of our own passed
     - 795ec4d
     - GDS, ``make signoff``
     - +0.362 (sign-off)
     - 0
     - +0.105 (sign-off)
     - 0
     - 0
     - 3,786,186
     - 164,339
   * - the two-lane block with repeaters until no clock load lies past 500 um (clock_slew.rst): every clock pin within 0.3 ns, 0.2180 ns at worst; SIGNOFF OPEN on the TopMetal2 ``tool:`` row alone, every check of our own passed
     - b90b266
     - GDS, ``make signoff``
     - +0.729 (sign-off)
     - 0
     - +0.111 (sign-off)
     - 0
     - 0
     - 3,797,106
     - 164,616
