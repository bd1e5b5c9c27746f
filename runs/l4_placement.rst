Four-lane placement
===================

These runs took the four-lane top ``jarvis_glrt_l4`` from its synthesized
netlist, with the four lanes as black boxes, through floorplan, power grid,
scan swap and stitching, placement, the flow's timing repair and a global route
(``make l4-global-route l4-place l4-timing l4-picture check-l4``, four threads).
Slack is timed at placement with estimated wires and ideal clocks under the
long-life grade, with 5% OCV and the clock uncertainty. The lanes are timed by
their views only, so paths inside a lane are not part of these figures.

.. image:: l4_placement.png

Inputs
------

The final run, H, placed the synthesis of commit 6d7c031 (the RTL with the
lane's boundary registers) under the layout scripts of commit 5c202c7. The top
has 34,978 cells and 7,766 registers of its own, and the lane 44,977 cells and
7,333 registers. The specification's section Four-lane derivative gives the
counts by unit and the outline's derivation: a core of 6021.60 x 1338.12 um at
62.15%, lanes of 1919.04 x 642.60 um packed at 68%, a channel of 52.92 um at
each end, and three rows of four macros in a middle of 2183.52 um.

For run H the lane was laid out at the outline's size by the lane's own layout
scripts, run on the same RTL in a scratch copy outside the repository, and its
abstract and its ungraded timing views of the three corners were taken from
that placement. The lane placed at 72.0% with repair, routed globally with no
edge over capacity, and gave +0.542 ns of setup slack in func and +0.088 ns of
hold. Runs A to G used lanes that do not fit the final outline: A to D a
stand-in abstract and views that OpenSTA wrote from the lane's synthesized
netlist, and E to G the same stand-in abstract, sized to each outline, with
the views of the lane's first placement at the estimated size of 1807.68 x
653.94 um. Neither the stand-in nor the script that wrote it is committed.

Overflow and the lane packing
-----------------------------

The first outline packed the lanes at 65%. Its middle was 2007.84 um wide,
which left 103 um between each row end and the lanes. Every wire between the
south and north halves of the middle must then pass the middle macro row
through five passages (the two row ends, the centre gap and the two 20 um gaps
between the macros of each half), and the global route overflowed there on
Metal2:

::

   [INFO GRT-9010] 671 gcell edges exceed the adjusted capacity by 1135 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (3009.6, 662.4) (3038.4, 691.2) um: 104% of what detailed routing can fill

Before the lane's boundary registers we had tried the middle row's centre gap
at 40 and 160 um and a lower placement density. Each made the overflow worse.
Packing the lanes at 68% widened the middle by 176 um and took the overflow to
8 tracks. At 70% it was 15. The lane's own flow placed the lane at about 70%
and routed it globally with no overflow, so we kept 68%.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - lane packing
     - change
     - overflow (tracks)
     - setup WNS
     - hold WNS
   * - A
     - before the boundary registers
     - 65%
     - middle row gap 100 um, density 0.62
     - 211
     - +1.126
     - +0.031
   * - B
     - before the boundary registers
     - 65%
     - middle row gap 40 um
     - 372
     - +1.118
     - +0.022
   * - C
     - before the boundary registers
     - 65%
     - middle row gap 160 um
     - 1,417
     - +1.093
     - +0.023
   * - D
     - before the boundary registers
     - 65%
     - placement density 0.56
     - 2,765
     - +0.836
     - +0.022
   * - E
     - 6d7c031
     - 65%
     - the lane's views
     - 1,135
     - +1.100
     - +0.036
   * - F
     - 6d7c031
     - 68%
     - 
     - 8
     - +1.121
     - +0.028
   * - G
     - 6d7c031
     - 70%
     - 
     - 15
     - +1.300
     - +0.028
   * - H
     - 6d7c031
     - 68%
     - the lane placed at the outline's size
     - 17
     - +1.120
     - +0.019

Runs A to D timed the lanes by views from the lane's synthesized netlist, so
their slack is not comparable with E to H. Run A was repeated and gave the same
figures, and so did run F at commit 5c202c7.

Run H's global route:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          196557         71055           36.15%             0 /  1 / 15
   Metal3          348863        137450           39.40%             0 /  0 /  0
   Metal4          474803        124542           26.23%             0 /  1 /  2
   Metal5          786271        145004           18.44%             0 /  0 /  0
   TopMetal1       144150         13870            9.62%             0 /  0 /  0
   Total          1950644        491921           25.22%             0 /  2 / 17
   [INFO GRT-9011] Tightest area (4032.0, 964.8) (4060.8, 993.6) um: 106% of what detailed routing can fill; 0.0% of the die is above 100%.

Placement and timing
--------------------

Run H holds 46,160 cells of the top (858,837 um2, scan twins, repair and hold
buffers included). Counted as the specification counts it, with the lanes'
scan-ready cells and the macros, the placed design fills 63.5% of the core,
and 83.75% when each lane counts at its full area. Chains 0 to 11 hold 2,444
or 2,445 flops, chains 12 to 14 2,412 or 2,413, and chain 15 529. The
placement stage's grid check found every shape of VDD and VSS connected, the
lanes' Metal5 supply straps included:

::

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

.. list-table:: Slack at placement, ns
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, slow corner, func (test controls held low)
     - +1.120
   * - setup TNS
     - 0
   * - setup WNS with the test controls free, as the flow repairs
     - +1.120
   * - hold WNS, fast corner
     - +0.019

The worst setup path runs inside the estimator's complex multiplier of
pipeline 0. The worst paths at the lanes' edges:

.. list-table:: Worst setup slack at each lane's edge, ns
   :header-rows: 1

   * - lane
     - load bus in
     - result bus out
     - ``res_ready`` in
     - scan in
     - scan out
   * - 0
     - +4.737
     - +2.511
     - +5.623
     - +1.499
     - +1.514
   * - 1
     - +4.588
     - +2.672
     - +5.837
     - +1.458
     - +1.664
   * - 2
     - +3.972
     - +2.363
     - +5.702
     - +3.006
     - +2.443
   * - 3
     - +4.003
     - +2.520
     - +5.592
     - +2.431
     - +2.507

The scan paths of the west lanes are the longest at a lane's edge, because the
scan ports stand on the east edge and their wires cross the whole middle. In
func they are timed against a quarter of the period, and in shift against a
quarter of 40 ns.

``make check-l4`` passes on the floorplan and the placed design but for one
item. The lane's layout places its 179 signal pins from 107 to 440 um above its
outer edge, and 125 of them lie below the pin band that the outline sets, so
they face the end of the outer macro row:

::

   FAIL 125 lane pins lie outside the pin band 211.34 to 554.56 um, such as ['ld_beat[0]', 'ld_beat[1]']

The top still routed with 17 tracks of overflow, but the lane's pin script must
take ``LANE_PIN_BAND`` from ``build/outline/lane.mk``.

``signoff run signoff/jarvis_glrt_l4.toml --early`` on the placed DEF of run H,
with the views of run H's lane, passed lock, constrained, exceptions and sdc
(SIGNOFF PARTIAL, 43,846 timed endpoints). It passed on run F's DEF too.

.. image:: l4_placement_density.png

Not done
--------

- The lane's views of run H come from a scratch run of the lane's scripts, not
  from a build of this repository. Run H must be repeated on the lane's own
  build once its pins are in the band.
- The lane's count for the outline comes from the lane's synthesis on the trial
  constraints (``make synth-unit UNIT=glrt_lane``), not from the lane's own
  constraints.
- No clock tree, detailed route or extraction. Slack at placement has ideal
  clocks and wires estimated from the placement.
- The flat timing across both levels was not run here.
- The grid was not checked for drop. The TopMetal1 vias onto the lanes were
  checked for presence only.
