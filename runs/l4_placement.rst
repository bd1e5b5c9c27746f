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

The final run placed the synthesis of commit 021fcbd (the RTL with the lane's
boundary registers) under the layout scripts of commit 9d41983. The top has
35,251 cells and 7,766 registers of its own, and the lane 44,977 cells and
7,333 registers. The specification's section Four-lane derivative gives the
counts by unit and the outline's derivation: a core of 6021.60 x 1338.12 um at
62.15%, lanes of 1919.04 x 642.60 um packed at 68%, a channel of 52.92 um at
each end, and three rows of four macros in a middle of 2183.52 um.

The lanes' timing views are those that the lane's own flow wrote from its
placement, ungraded, at the plan's lane size of 1807.68 x 653.94 um. That lane
was laid out before its boundary registers and before this outline existed. Its
abstract does not fit the outline, so the top was placed with a stand-in
abstract of the outline's lane size, with the same 179 signal pins on Metal3
along the pin band and Metal5 supply straps. Neither the stand-in nor the
script that wrote it is committed.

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
     - 021fcbd
     - 65%
     - the lane's views
     - 1,135
     - +1.100
     - +0.036
   * - F
     - 021fcbd
     - 68%
     - 
     - 8
     - +1.121
     - +0.028
   * - G
     - 021fcbd
     - 70%
     - 
     - 15
     - +1.300
     - +0.028

Runs A to D timed the lanes by views that OpenSTA wrote from the lane's
synthesized netlist, so their slack is not comparable with E to G. Run A was
repeated and gave the same figures. Run F is the final run, repeated at commit
9d41983 with the same results.

Run F's global route:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          196915         66776           33.91%             0 /  1 /  3
   Metal3          349011        137292           39.34%             0 /  0 /  0
   Metal4          475340        112990           23.77%             0 /  0 /  0
   Metal5          786219        143375           18.24%             0 /  0 /  0
   TopMetal1       144150         13737            9.53%             0 /  1 /  5
   Total          1951635        474170           24.30%             0 /  2 /  8
   [INFO GRT-9011] Tightest area (4032.0, 820.8) (4060.8, 849.6) um: 103% of what detailed routing can fill; 0.0% of the die is above 100%.

Placement and timing
--------------------

Run F holds 46,229 cells of the top (854,486 um2, scan twins, repair and hold
buffers included). Counted as the specification counts it, with the lanes'
scan-ready cells and the macros, the placed design fills 63.4% of the core,
and 83.7% when each lane counts at its full area. ``make check-l4`` passes on
the floorplan and the placed design. Chains 0 to 11 hold 2,444 or 2,445 flops,
chains 12 to 14 2,412 or 2,413, and chain 15 529.

.. list-table:: Slack at placement, ns
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, slow corner, func (test controls held low)
     - +1.121
   * - setup TNS
     - 0
   * - setup WNS with the test controls free, as the flow repairs
     - +1.140
   * - hold WNS, fast corner
     - +0.028

The worst setup path runs inside the estimator, from a lag delay register to
a held product of pipeline 0. The worst paths at the lanes' edges:

.. list-table:: Worst setup slack at each lane's edge, ns
   :header-rows: 1

   * - lane
     - load bus in
     - result bus out
     - ``res_ready`` in
     - scan in
     - scan out
   * - 0
     - +4.466
     - +3.208
     - +3.383
     - +1.827
     - +1.724
   * - 1
     - +3.936
     - +3.258
     - +3.535
     - +1.671
     - +1.722
   * - 2
     - +3.526
     - +3.156
     - +3.549
     - +3.039
     - +3.128
   * - 3
     - +3.647
     - +3.498
     - +3.478
     - +3.062
     - +3.155

The scan paths of the west lanes are the longest at a lane's edge, because the
scan ports stand on the east edge and their wires cross the whole middle. In
func they are timed against a quarter of the period, and in shift against a
quarter of 40 ns.

``signoff run signoff/jarvis_glrt_l4.toml --early`` on the placed DEF, with the
lane's views, passed lock, constrained, exceptions and sdc (SIGNOFF PARTIAL,
43,846 timed endpoints).

.. image:: l4_placement_density.png

Not done
--------

- The lane was not laid out at the outline's size, so the top's placement uses
  a stand-in abstract and timing views of a lane of another size and of the RTL
  before the boundary registers. Both runs must be repeated once the lane is
  placed at 1911.36 x 635.04 um with its pins in the band.
- The lane's count for the outline comes from the lane's synthesis on the trial
  constraints (``make synth-unit UNIT=glrt_lane``), not from the lane's own
  constraints.
- No clock tree, detailed route or extraction. Slack at placement has ideal
  clocks and wires estimated from the placement.
- The flat timing across both levels was not run here.
- The grid was not checked for drop. The TopMetal1 vias onto the lanes were
  checked for presence only.
