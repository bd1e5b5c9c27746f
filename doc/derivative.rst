Four-lane derivative
====================

The four-lane derivative ``jarvis_glrt_l4`` is a thin top with exactly the
ports of ``jarvis_glrt``, around one instance ``u_glrt`` of ``jarvis_glrt``
with ``LANES`` = 4. At four lanes the design is too large for one level of the
sign-off, so the lane ``glrt_lane`` is hardened once as its own level and placed
four times (``u_glrt.u_lane[0..3].lane``). Everything else, the twelve macros
included, forms the top level. This section gives the top's size, the outline
of both levels and the top's floorplan. The figures come from the synthesis and
placement that the run record Four-lane placement describes.

Cell count
----------

We synthesize the lane alone from its own RTL and constraints (``make
lane-synth``), and the top with the four lanes kept as black boxes, timed by
the lane's ungraded slow view (``make l4-synth``). The figures below come from
the build of commit 7e55b78, on the RTL with the lane's boundary registers.
The table counts the top's own cells by unit, without the lanes and the
macros, beside run K of the two-lane block. Scan-ready area counts every flop
as its scan twin, as the outline does. A ``sg13g2_dfrbpq_1`` grows by 14.5 um2
in the swap. The top's count moves with the lane's view that it is timed
against: views of lanes placed at other sizes gave 34,978 and 35,251 cells,
about 1% apart, while the scan-ready area moved by less than 0.2%.

.. list-table:: Cells of the top by unit, lanes and macros apart
   :header-rows: 1
   :widths: 28 14 14 16 14 14

   * - unit
     - cells
     - registers
     - scan-ready area (um2)
     - run K cells
     - change
   * - estimator (``u_front.u_estimator``)
     - 27,276
     - 4,668
     - 510,576
     - 27,770
     - -494
   * - store (``u_front.u_store``)
     - 2,441
     - 1,035
     - 77,691
     - 2,438
     - +3
   * - tile writer (``u_front.u_writer``)
     - 1,141
     - 648
     - 45,619
     - 1,146
     - -5
   * - front end, the rest of ``u_front``
     - 59
     - 0
     - 475
     - 65
     - -6
   * - register port (``u_reg``)
     - 1,483
     - 524
     - 42,430
     - 1,554
     - -71
   * - configuration pull (``u_pull``)
     - 601
     - 484
     - 32,091
     - 
     - 
   * - dispatch (``u_dispatch``)
     - 1,330
     - 261
     - 26,472
     - 
     - 
   * - output stage (``u_output``)
     - 742
     - 136
     - 14,720
     - 
     - 
   * - pull, dispatch and output stage together
     - 2,673
     - 881
     - 73,283
     - 1,802
     - +871
   * - glue (resets, frame-error toggle, top level)
     - 95
     - 10
     - 1,295
     - 288
     - -193
   * - top
     - 35,168
     - 7,766
     - 751,370
     - 35,063
     - +105

Run K's store count of 2,450 includes its twelve macros, so the table gives
2,438 for its cells. The dispatch and the output stage grow with the lane count
(two groups of two lanes and the registers on both lane buses), which accounts
for most of the difference. The top level of run K held 288 cells against 95
here. We have not traced that difference cell by cell.

The lane comes to 44,997 cells, 7,333 of them registers, 718,346 um2 of cells
and 824,786 um2 scan-ready, against 44,979 cells in run K. By unit
(``scripts/lane_counts.py``, areas from the slow Liberty):

.. list-table:: Cells of the lane by unit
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

The outline's script reads cell areas from the LEF and gets 198 um2 more for the
whole lane, a difference of 0.03%. The boundary
registers added 127 flops to the 7,206 that the lane had before them.
Synthesized flat for comparison (``make l4-flat-synth``, commit 5c202c7), the
whole four-lane design gives 215,328 cells and 37,098 registers, 44,910 cells
a lane and 35,688 for the rest. Flat synthesis also estimates the clock missed
by 1.47 ns inside a lane's whitening multiplier, where the lane synthesized
alone meets it with 0.005 ns to spare by its own estimate.

Outline
-------

Utilization is counted as in the two-lane block: the scan-ready standard-cell
area of both levels' synthesized netlists plus the macro area, over the top's
core. ``scripts/outline.py`` makes the derivation from the two netlists. We
fixed its result at commit 7e55b78 in ``flow/jarvis_glrt_l4/outline.mk`` (die,
core, macro rows) and ``flow/glrt_lane/outline.mk`` (the lane's core and pin
band), which the two layouts read. The lane's floorplan then does not wait for
the top's synthesis, which needs the lane's views. ``make l4-outline`` derives
the outline again from the present netlists and prints any difference. On the
build of 7e55b78 it gives the fixed outline. Heights are whole rows of 3.78 um
and widths whole sites of 0.48 um, so the lanes sit on the top's row grid in
any orientation.

.. list-table:: Outline of the derivative, fixed at commit 7e55b78
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - four lanes, scan-ready
     - 4 x 0.8248 = 3.2991 mm2
   * - top, scan-ready
     - 0.7514 mm2
   * - macros, 12 x 416.64 x 191.34 um
     - 0.9566 mm2
   * - core at 62%
     - 5.0072 / 0.62 = 8.076 mm2
   * - core height at 4.5:1
     - sqrt(8.076 / 4.5) = 1.3397 mm, 354 rows = 1338.12 um
   * - core width
     - 4.5 x 1338.12 = 6021.60 um
   * - utilization
     - 5.0072 / (6021.60 x 1338.12 um) = 62.14%
   * - die, with the block's margins of 4.32 and 7.56 um
     - 6030.24 x 1353.24 um (8.161 mm2)
   * - lane height
     - (1338.12 - 50) / 2 rounded down, 170 rows = 642.60 um
   * - channel between the lanes of an end
     - 1338.12 - 2 x 642.60 = 52.92 um (14 rows)
   * - lane core height, one row of margin each side
     - 635.04 um
   * - lane core width at 68% packing
     - 0.8248 / (0.68 x 635.04 um) = 1910.40 um
   * - lane, with 3.84 um of margin each side
     - 1918.08 x 642.60 um
   * - middle, between the lanes
     - 6021.60 - 2 x 1918.08 = 2185.44 um

The middle takes rows of four macros (1666.56 um) with a pin gap of 100 um at
the centre and 20 um between the two macros of each half row, which leaves
189.44 um between each row end and the lanes. Six macros a row (2.50 mm) do not
fit, so the twelve macros take three rows of four. The top's cells then fill
43.9% of the middle's area outside the macros and their halos.

The middle row carries no pins, and every wire between the south and north
halves must cross it. Its two macros of each half stand 60 um apart
(``L4_MIDDLE_SPACING``), and the 40 um that this adds to each passage comes
from the row ends, which keep 149.28 um from the lanes. With the 20 um of the
outer rows, two gcell edges in the passage west of the centre stayed one track
over capacity after the tree (the run record Hold repair and global route).

The lane's packing is 68%, above the 62% of the whole, because the macros fill
their share of the core completely. We chose it from two placements of the top
(the run record Four-lane placement). At 65% the middle was 176 um narrower,
and the global route overflowed by 1,135 tracks in the five vertical passages
through the middle macro row. At 68% it overflowed by 8 tracks, and at 70% by
15. The lane's own placement at about 70% (a core of 1800 by 646 um, the
specification's estimate) routed globally with no overflow, so 68% leaves the lane some
margin. Laid out at the fixed outline, the lane fills 72.1% of its core after
repair and routes globally with no edge over capacity (``runs/derivative.rst``).

The outline stays fixed until the derivative's RTL freeze, when it joins the
limits. A change of either level's synthesis moves it only if the fixed files
are written again from ``make l4-outline``.

Floorplan
---------

The lanes fill both ends of the core, flush with its edges. Each lane's pins
lie on its east edge, and each lane is turned so that its pin edge faces the
middle and its outer edge lies on the core's long edge:

.. list-table:: Lane places
   :header-rows: 1
   :widths: 20 20 20 40

   * - lane
     - place
     - orientation
     - pin edge
   * - 0
     - south-west
     - R0
     - east
   * - 1
     - north-west
     - MX
     - east
   * - 2
     - south-east
     - MY
     - west
   * - 3
     - north-east
     - R180
     - west

The lane must place its pins in a band from 211.34 to 554.56 um above its
outer edge (``LANE_PIN_BAND``). That band faces the logic between the outer
macro row and the middle row, so no lane bus has to pass a macro row.

The channel at mid-height between the two lanes of each end carries the
register port and ``reg_clk`` from the west edge, and the test pins from the
east edge, to the middle. The stream pins, ``clk`` and ``rst_n`` enter through
the pin gap of the south row and the detection pins leave through the gap of
the north row.

The macros stand in three rows of four in the middle. The outer rows are flush
with the core's long edges and face inward. The store's two read chains run
from the end macros of each half of the two-lane block's rows (pulses 0, 5, 6
and 11) towards the macros beside the centre (2, 3, 8 and 9), so the end macros
move to the middle row, next to the next macro of their chain:

.. list-table:: Macro rows, pulses from west to east
   :header-rows: 1
   :widths: 20 40 40

   * - row
     - pulses
     - orientation
   * - north
     - 7, 8, 9, 10
     - R0, pins facing south
   * - middle
     - 0, 6, 11, 5
     - R0, MX, MX, R0 (0 and 5 face south, 6 and 11 north)
   * - south
     - 1, 2, 3, 4
     - MX, pins facing north

The grid is the two-lane block's: Metal1 rails, horizontal Metal5 straps and
vertical TopMetal1 straps, and Metal5 straps across every macro's Metal4 supply
pins. The core's Metal5 straps stop at the lanes, whose abstract blocks Metal5.
The TopMetal1 straps cross the lanes, and a macro grid of the lane drops them
onto the lane's horizontal Metal5 supply straps wherever they cross.

Scan
----

The top keeps its sixteen chains on its ports. Chain 3i + j runs from
``scan_in[3i+j]`` through chain j of lane i to ``scan_out[3i+j]``, and the
top's own ``clk`` flops fill chains 12 to 14 in bands from south to north.
Where a lane chain is shorter than the mean of chains 0 to 14, the top's flops
nearest to the lane's scan pin make up the difference. Chain 15 holds the 529
``reg_clk`` flops. With lane chains of 2,444, 2,444 and 2,445 flops, chains 0
to 11 need no top flops, and chains 12 to 14 hold 2,412 or 2,413 each, so the
longest of chains 0 to 14 is 1.3% longer than the shortest.

Floorplan check
---------------

``scripts/check_floorplan_l4.py`` (``make check-l4``) holds the floorplan and
the placed top to the targets below. ``make check-l4-case`` shows it rejecting
a bad floorplan (``tests/cases/floorplan_l4``) with each expected failure.

.. list-table:: Floorplan targets of the four-lane top
   :header-rows: 1
   :widths: 30 70

   * - target
     - rule
   * - outline
     - the core of ``outline.json``, at 4.5:1 within 0.5%
   * - utilization
     - 62% within 1 point, as counted above
   * - lanes
     - four, fixed, flush with their end and outer edge, oriented as in
       the table, every signal pin within 1 um of the edge facing the middle
       and within the pin band
   * - channels
     - 45 to 65 um between the lanes of each end, centred within a row of
       mid-height
   * - macros
     - twelve, fixed, on the 5 nm grid, clear of the lanes, the outer rows
       flush with the core's long edges and facing inward
   * - middle row
     - four macros, each passage between them at least ``L4_MIDDLE_SPACING``
       wide and the centre gap at least ``L4_MIDDLE_GAP``, each row end at
       least ``L4_MIDDLE_SPACING``
   * - pins
     - each interface on its edge, the stream and detection pins within the
       gap of their row, the register and test pins within their channel
   * - grid
     - Metal1, Metal5 and TopMetal1 on both supplies, Metal5 straps over
       every macro, TopMetal1 vias of both supplies on every lane
   * - scan
     - every flop a scan flop on one chain of one clock, chain 3i + j through
       chain j of lane i, chains 0 to 14 within 10% of each other in length

Clock tree, routing and GDS
---------------------------

The lane is routed first, with the block's stages: the tree with the trunk
rule, the detailed route with the routed repair, the trunk ECO, the trunk
repair and metal fill on Metal1 to Metal5. The lane's vertical Metal4 straps
are the one difference the trunk sees, so the tree stage keeps every trunk pin
clear of them (see the lane's document, Power grid). The lane's views are then
written from the routed lane, and the top is built against them.

The top's tree builder reads each lane's insertion delay from the clock tree
path of its view (1.36 ns at the slow corner) and drives the lanes' clock pins
that much earlier than the top's registers and the SRAMs' clock pins. The flat
skew over all three groups is 0.441 ns at the slow corner on the sign-off's
parasitics (``make derivative-skew``, clean-clone run of f67ac02). Every net between
the south and north halves crosses the middle macro row through its five
passages, where only Metal2 and Metal4 run upright, so the top's global route
adjusts Metal2 and Metal3 by 0.25 instead of the block's 0.65 and 0.5. With
the macros 60 um apart the route after the tree leaves no edge over capacity
up to 0.4. At the block's values the centre gap and the west end of the row run out
of upright tracks, because a Metal2 adjustment of 0.65 leaves only 5 of the 15
tracks of a gcell to the wires that cross there.

The lane's abstract gives every signal pin its antenna values, recounted from
the routed lane's DEF by ``make lane-view-checks``: the gate area behind an
input (on the pin's own layer, where the sign-off's antenna check reads it),
the diffusion at an output (the driver's and any diode of the lane's own
repair), and the lane's wire and cuts by layer. The top's router repairs the
nets across the lanes' edges from these values by the kit's rule, with no
diode at the lanes' pins.

The routed repair of each level aims 0.09 ns past zero on hold, against the
block's 0.15. The trunk ECO and the fill cost the derivative's levels at most
9 ps of hold, while the sign-off read up to 71 ps less than the repair's own
extraction at the fast corner. Scan paths take most of the hold buffers at
both levels (``make hold-stages``).

The lane's Metal2 and Metal3 fill is packed between the routed wires by
``scripts/fill_pack.py`` rather than laid on the platform's fixed pitch, which
left both layers near 31% inside the lane and the merged die under the kit's
35% (``runs/derivative_density.rst``). The top's fill covers Metal1 to
TopMetal1 outside the macros, and the lanes' abstract obstructs Metal1 to
Metal5, so TopMetal1 is filled over the lanes too. The merged GDS takes every lane from the lane's own GDS, fill included,
and the top's sign-off judges the density of both levels on it.
