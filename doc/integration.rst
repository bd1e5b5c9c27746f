=============================
Jarvis-GLRT integration notes
=============================

Jarvis-GLRT is the adaptive Doppler detector of the radar processor, in IHP
SG13G2. It sits in a 4.5:1 strip between the pulse compressor to the south
and the plot extractor to the north. Samples come in at the south edge,
detection words leave at the north edge, the register port is on the west
edge and the test pins are on the east edge. Release 2.0 is the four-lane top
``jarvis_glrt_l4``, and release 1.2 the two-lane block ``jarvis_glrt``. The
ports and their protocols are specified in the interface document, and the
function, floorplan and long-life grade in the specification.

******************************
Release 2.0: the four-lane top
******************************

``jarvis_glrt_l4`` holds the detector with four lanes. The lane
``glrt_lane`` is hardened once as a block of its own and placed four times,
two at each end of the strip, and the top's own logic fills the middle with
the twelve SRAM macros in three rows of four. The top has exactly the ports,
clocks, modes and port budgets of the two-lane block, so the resets, the shift
procedure and the budgets that the notes on release 1.2 give below hold for
it as written, and the long-life grade is the same. The specification
describes the top's outline and floorplan (Four-lane derivative) and the
lane's own level (Lane level).

Every figure in this part comes from the release run of e8fad4d, which is
``make signoff-derivative`` in a clean clone of commit e8fad4d with an empty
build folder and eight layout threads, unless the text names another run. The
sign-off gave ``SIGNOFF PASS`` for the lane and ``SIGNOFF OPEN`` for the top in
that run, with the top's ``mutants`` and the TopMetal2 density item open
(``runs/signoff_lane.txt``, ``runs/signoff_l4.txt``).

Top outline and pins
====================

The die is 6030.24 x 1353.24 um, with the core of 6021.60 x 1338.12 um at
(4.32, 7.56) um, the block's margins. The top is placed as drawn (orientation
N), with the stream pins facing the pulse compressor.

``flow/jarvis_glrt_l4/pins.tcl`` gives each interface the edge that it has in
the block. The stream and detection pins lie in the 100 um gap at the centre
of the south and north macro rows, at least 10 um in from the macros. The
register and test pins lie in the channel of 52.92 um between the two lanes
of each end, at least 3 um in from the lanes, since the lanes cover the rest
of both short edges. The clock pins have fixed places where their trunks
start, ``clk`` at the centre of the south edge and ``reg_clk`` at the centre
of the west channel. The pin placer chose the other positions.

.. list-table:: Signal pins of the top, from its final DEF in the release run of e8fad4d
   :header-rows: 1
   :widths: 14 38 6 9 7 14 12

   * - interface
     - ports
     - pins
     - layer
     - edge
     - span (um)
     - pitch (um)
   * - sample stream
     - ``rst_n``, ``smp_valid``, ``smp_first``, ``smp_last``,
       ``smp_data[63:0]``, ``smp_ready``
     - 69
     - Metal2
     - south
     - x 2975.52 to 3036.48
     - 0.48 or a multiple of it
   * - core clock
     - ``clk``
     - 1
     - Metal4
     - south
     - x 3015.36
     -
   * - detections
     - ``det_valid``, ``det_data[39:0]``, ``det_ready``
     - 42
     - Metal2
     - north
     - x 2975.52 to 2995.20
     - 0.48
   * - register port
     - ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr[7:0]``,
       ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``
     - 76
     - Metal3
     - west
     - y 653.52 to 699.72
     - 0.42 or a multiple of it
   * - register clock
     - ``reg_clk``
     - 1
     - Metal5
     - west
     - y 676.62
     -
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 34
     - Metal3
     - east
     - y 653.52 to 699.72
     - 0.42, in three groups

The 223 signal pins and their edges agree with the pin table of the
specification (Floorplan and clocking, Placement), edge by edge: 70 on the
south edge, 42 on the north, 77 on the west and 34 on the east. The pins
have the block's sizes and layers. A Metal2 pin is 0.20 um wide and 0.72 um
deep, a Metal3 pin 0.72 by 0.20 um, and each touches the die edge. ``clk`` is
on Metal4 and ``reg_clk`` on Metal5, the layers of the trunks that start at
them. The main change from the block is the spread. The block's register and
test pins spread over 692 um between its macro rows, while the top's span
46.2 um of their channels and sit mostly on every Metal3 track. The test
pins form three groups, the chains of the two south lanes and chains 12 and
13 with ``test_mode`` from y = 653.52 um, ``scan_en`` alone at 677.46 um, and
the chains of the two north lanes and chains 14 and 15 up to 699.72 um.

Top supplies
============

The top has the block's supplies, ``VDD`` at 1.2 V and ``VSS``, and its pins
are vertical TopMetal1 straps, 2.2 um wide, at a pitch of 75.6 um. Inside,
the grid has Metal1 rails, horizontal Metal5 straps and a Metal5 grid over
each macro, as in the block. The top's Metal5 straps stop at the lanes. Each
lane's supply pins are its own horizontal Metal5 straps, 11 of ``VDD`` and 11
of ``VSS`` at a pitch of 60.48 um, and the top's TopMetal1 straps cross the
lanes and join those straps with a via stack wherever the nets meet.

.. list-table:: TopMetal1 supply straps of the top, release run of e8fad4d
   :header-rows: 1

   * - net
     - straps
     - first centre
     - pitch
     - last centre
     - pin shapes
   * - ``VSS``
     - 80
     - x = 17.92 um
     - 75.6 um
     - x = 5990.32 um
     - 80
   * - ``VDD``
     - 79, and two short pieces
     - x = 55.72 um
     - 75.6 um
     - x = 5952.52 um
     - 110

The straps run from y = 7.34 um to 1345.90 um, and five of the ``VSS`` straps
reach 0.41 um further at each end. ``VDD`` also has two short pieces off the
pitch in the passages of the middle macro row, at x = 2518.58 um and
3512.66 um between y = 555.03 um and 798.21 um, written as 31 pin shapes.
Seven of the feed points below lie on them.

Chip straps over the top
------------------------

The chip must run horizontal TopMetal2 straps of both nets across the whole
top, each net at a pitch of 75.6 um and the two nets half a pitch apart, as
for the block, with a via stack at each crossing with a TopMetal1 strap of
the same net. ``scripts/power_sources.py`` finds these crossings in the top's
final DEF, and ``make derivative-drop`` feeds the grid there.

.. list-table:: TopMetal2 straps and feed points of the top, die coordinates
   :header-rows: 1

   * - net
     - strap centres
     - straps
     - feed points
   * - ``VDD``
     - y = 37.8 um + n x 75.6 um, n = 0 to 17
     - 18
     - 1,429
   * - ``VSS``
     - y = 75.6 um + n x 75.6 um, n = 0 to 16
     - 17
     - 1,360

Top drop budget
---------------

The drop of the two levels adds, so the specification's 3% a rail is shared
out. The limits give the top 1.5% from its supply pins to any cell pin or
lane pin, and the lane 1.5% from its own supply pins, and ``make
derivative-drop`` holds the sum to 3%. It runs at each level's sign-off
power, from the bench's workload at the typical corner, which is 41.05 mW a
lane and 211.04 mW for the top with its lanes.

.. list-table:: Static drop at the typical corner, release run of e8fad4d
   :header-rows: 1

   * - part
     - run
     - VDD
     - VSS
   * - inside a lane, from its Metal5 pins
     - ``make derivative-drop``
     - 0.098% (1.17 mV)
     - 0.097% (1.16 mV)
   * - top, from the feed points to the lanes' pins
     - ``make derivative-drop``
     - 0.318% (3.81 mV)
     - 0.348% (4.18 mV)
   * - lane cells, from the feed points (the two rows above added)
     - ``make derivative-drop``
     - 0.415%
     - 0.445%
   * - top, from the feed points to any of its own cells
     - ``make derivative-drop``
     - 0.580% (6.96 mV)
     - 0.753% (9.03 mV)
   * - top, fed over every TopMetal1 pin shape as an ideal supply
     - sign-off ``ir`` of the top
     - 0.306% (3.67 mV)
     - 0.335% (4.02 mV)

The worst point is a filler cell of the top at (4097.28, 514.08) um on
``VSS``, at 9.03 mV from the feed points. That leaves the chip 27.0 mV (2.25%)
of each rail from the supply to the feed points. Like the block's, the share
holds only for the feed points above, and a chip grid with another pitch or
offset needs the analysis again on its own crossings. The top's sign-off
configuration lists no feed points, unlike the block's, so its ``ir`` check
takes all 110 ``VDD`` and 80 ``VSS`` pin shapes on TopMetal1 as ideal supplies
along their whole length. It therefore reads less drop than the feed points
give, and the chip's grid should be planned from the figures of ``make
derivative-drop``.

TopMetal2, fill and density
===========================

The top routes and fills every layer from Metal1 to TopMetal1, so the chip
must route nothing over it below TopMetal2. TopMetal2 belongs to the chip, and
the top draws none, so its TopMetal2 density is 0%. The sign-off's ``drc``
runs the kit's density rules on the merged GDS and holds the top to the die's
TopMetal2 minimum (TM2.c, 25%), which it fails with one marker at the die's
centre (3015.12, 676.62) um. That item stands in ``signoff/pending`` as a
``tool:`` row (``jarvis_glrt_l4:drc:rule/TM2.c``), as the block's does. Every
other density rule passed in the same run. The chip's TopMetal2 straps and its
own TopMetal2 fill must bring the layer to between 25% and 70% over the chip,
and they may cover the whole top.

Both levels are filled in their final stage. The lane is filled on Metal1 to
Metal5, with its Metal2 and Metal3 fill packed between the routed wires by
``scripts/fill_pack.py``. The top is filled on Metal1 to TopMetal1 outside
the macros, and on TopMetal1 over the lanes too, since the lanes leave that
layer free. The merged GDS takes each lane from the lane's own GDS, fill
included. The chip's own fill must leave Metal1 to TopMetal1 inside the top's
outline alone.

.. list-table:: Metal density, die in the release run of e8fad4d, lane window in the closure run of f67ac02 (``runs/derivative_density.rst``)
   :header-rows: 1

   * - layer
     - die (%)
     - lane window (%)
     - the kit's minimum (%)
   * - Metal1
     - 44.35
     - 42.87
     - 35
   * - Metal2
     - 38.67
     - 37.09
     - 35
   * - Metal3
     - 40.75
     - 40.41
     - 35
   * - Metal4
     - 44.30
     - 42.53
     - 35
   * - Metal5
     - 46.95
     - 43.84
     - 35
   * - TopMetal1
     - 34.61
     - not measured
     - 25
   * - TopMetal2
     - 0
     - 0
     - 25, over the chip

The die's figures come from the kit's density deck inside the sign-off's
``drc``. A lane window is the lane's own GDS, which each of the four lane
windows of the merged die holds unchanged. TopMetal1 over a lane is the top's
metal, which only the merged GDS holds, and ``make l4-density`` was not run in
either run, so that figure is missing. Activ is at 35.30% over the die,
0.30 points above the kit's minimum, from the cells and fill cells alone.
Nothing in the flow fills Activ, so that margin is thin.

The kit's whole deck on the merged GDS (``make kit-drc``) is recorded with the
release in ``runs/release.rst`` (Release 2.0). The top uses the block's SRAM,
so the off-grid Metal1 pin shapes described under `The kit's SRAM`_ will show
at its twelve instances too.

Top clocks
==========

The clock pins, their clocks and periods are the block's. ``clk`` is on
Metal4 at x = 3015.36 um on the south edge and ``reg_clk`` on Metal5 at
y = 676.62 um on the west edge. Both trees are inside the top, and both
clocks are asynchronous to each other as in the block. Every clock net above
the final buffer level carries the rule ``CLOCK_TRUNK`` at both levels, the
top's four nets into the lanes' clock pins among them, so the chip's nets that
bring the clocks to the top should take it as well, and can reach each pin on
its own layer.

The top's tree drives the lanes' clock pins earlier than its own registers,
by the lane's insertion delay from the clock tree path of its view (1.362 ns
at the slow corner and no input slew), so that the arrivals at the lanes'
registers come near the top's. They do not line up well. On the build of
ad159ab the lanes' registers arrive from 2.223 to 2.798 ns at the slow corner
and the top's from 2.579 to 2.816 ns, and the skew of 0.593 ns leaves 7 ps of
the 0.6 ns limit (0.572 ns in the release run of e8fad4d). The table gives the
insertion delay that the chip sees at every register and SRAM clock pin of
both levels, measured from the clock pin driven by ``sg13g2_buf_2``. It comes
from ``make derivative-skew``, which times both final netlists together with
the sign-off's extraction of each level and the design's constraints in mode
func. ``core_clk`` reaches 7,240 registers of the top, 29,332 in the lanes and
12 macro clock pins, and ``reg_clk`` 529 registers of the top.

.. list-table:: Clock arrival, build of ad159ab (``make derivative-skew``)
   :header-rows: 1

   * - corner
     - clock
     - late arrival (ns)
     - early arrival (ns)
     - skew (ns)
   * - slow
     - ``core_clk``
     - 2.223 to 2.816
     - 1.856 to 2.345
     - 0.593
   * - slow
     - ``reg_clk``
     - 1.545 to 1.674
     - 1.292 to 1.403
     - 0.129
   * - typical
     - ``core_clk``
     - 1.411 to 1.827
     - 1.237 to 1.590
     - 0.416
   * - typical
     - ``reg_clk``
     - 0.971 to 1.076
     - 0.853 to 0.946
     - 0.105
   * - fast
     - ``core_clk``
     - 1.010 to 1.332
     - 0.879 to 1.146
     - 0.322
   * - fast
     - ``reg_clk``
     - 0.686 to 0.775
     - 0.593 to 0.676
     - 0.089

We also timed the top alone on the closure run's files of f67ac02, with the
lanes read through their views as the sign-off reads them, in a timer session
run by hand for these notes and not part of any target. The top's registers
then arrive within 1 ps of that run's flat timing (2.370 to 2.704 ns late at
the slow corner), and the lanes' clock pins at 0.820 to 0.902 ns (late) at
the slow corner, 0.545 to 0.608 ns at typical and 0.403 to 0.450 ns at fast.
The lane's own tree makes up the rest from its clock pin to its registers.

The port budgets count from the mean clock arrival at the registers, as in
the block. The sign-off's ``clocks`` check reports that mean from the top's
own timing, with the lanes read through their views, and the chip should
clock the neighbours of each interface in step with it. The 194 registers on
``core_clk`` port paths lie within 0.079 ns of it and the 269 on ``reg_clk``
port paths within 0.098 ns, at every corner.

.. list-table:: Mean clock arrival at the registers, sign-off ``clocks`` of the top, release run of e8fad4d
   :header-rows: 1

   * - clock
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``core_clk``
     - 2.397
     - 1.573
     - 1.129
   * - ``reg_clk``
     - 1.468
     - 0.956
     - 0.679

Top scan chains
===============

The top keeps the block's 16 chains on the same ports and the same shift
procedure (see `Scan test`_). Chain 3i + j runs from ``scan_in[3i+j]``
through chain j of lane i to ``scan_out[3i+j]``, and the top's own flops fill
chains 12 to 15. ``make derivative-scan`` traced the chains through both
final netlists and flushed all 16 in the simulator, with 37,098 scan flops.

.. list-table:: Scan chains, release run of e8fad4d (``make derivative-scan``)
   :header-rows: 1

   * - chains
     - flops
     - clock
     - flops each
   * - 0 to 11 (3i + j)
     - chain j of lane i
     - ``clk``
     - 2,444, and 2,445 for j = 2
   * - 12, 13
     - the top's
     - ``clk``
     - 2,412
   * - 14
     - the top's
     - ``clk``
     - 2,413
   * - 15
     - the top's
     - ``reg_clk``
     - 529

The longest chain holds 2,445 flops, so a full shift takes 2,445 cycles of
40 ns.

The lanes as hard blocks
========================

The top reads each lane as a Liberty cell and an abstract, and its GDS holds
the lane's GDS four times. A chip that takes the top as one block needs none
of the lane's files. A chip tool that reads the hierarchy, for example a
timer on the top's netlist and SPEF, needs the lane's views beside the top's.
``make l4-views`` writes them into ``build/l4/views/lane``.

.. list-table:: Views of the lane
   :header-rows: 1

   * - file
     - contents
   * - ``glrt_lane.lef``
     - abstract of 1918.08 x 642.60 um with 179 signal pins on one edge, on
       Metal3 but for ``clk`` on Metal5, the supply straps on Metal5,
       obstructions on Metal1 to Metal5 and antenna values on every signal pin
   * - ``glrt_lane.gds``
     - the routed and filled lane
   * - ``glrt_lane_slow.lib``, ``glrt_lane_typ.lib``, ``glrt_lane_fast.lib``
     - timing models of the three corners, without the grade

Antenna values
--------------

The lane's abstract carries antenna values on every signal pin: the gate
area behind each input, the diffusion area at each output (the driver's and
any diode of the lane's own repair), and the partial metal and cut area of
the lane's own wire by layer. Each input's gate area is given on the pin's
own layer, although the lane's wire may join the gates higher up. That is the
earliest layer at which the gates can join, so it is safe for a router, and
it is the layer where the sign-off's antenna check reads the gate area.
``make lane-view-checks`` recounts every value from the routed lane's DEF and
the kit's LEFs, and ``make check-views-case`` runs its bad case.

The top's router repairs the nets across the lanes' edges from these values.
In the release run the top's final DEF holds 14 antenna diodes, 12 of them
from the detailed router's repair, where a diode had stood at each of the 716
lane pins before (``runs/derivative_antenna.rst``), and the sign-off's
``antenna`` check passed at both levels.

The abstract's side areas and cumulative ratios are shipped as written and
were not recounted. An output's diffusion stays on the layer that joins it,
which a router honours and the sign-off's check does not, so that check reads
a lane output as protected earlier than it is.

The top's own abstract, ``build/l4/views/jarvis_glrt_l4.lef``, carries
antenna values on its pins in the same way. ``make l4-views`` writes it and
``make l4-view-checks`` checks it.

Grade applied once
------------------

The grade derates cell delays at the slow corner by 1.1235 late, and it must
reach every cell exactly once. The lane's views carry no grade, because the
top's constraints derate every cell, the lane's Liberty cell included, and a
graded view would be derated twice (1.262). The top's slow model
(``jarvis_glrt_l4_slow.lib``) carries the grade, as the block's does. So the
chip applies it in one of two ways:

* A chip that reads the top as one cell takes the top's slow model as it is
  and must not derate it again, for example with ``set_timing_derate
  -cell_delay -late 1.0 [get_lib_cells jarvis_glrt_l4]`` and the same for
  ``-early``.
* A chip that reads the hierarchy must derate every cell of the top and each
  lane's Liberty cell once by the grade, as the top's own constraints do with
  ``grade.tcl``.

``make lane-derate-once`` holds the second way on one arc, from ``clk`` to
``res_hit[0]``, at a top that drives ``det_data[0]`` from a lane under the
top's constraints.

.. list-table:: One lane arc at the slow corner, release run of e8fad4d (``make lane-derate-once``)
   :header-rows: 1

   * - timed
     - arc (ns)
     - ratio
   * - in the routed lane, without the grade
     - 2.060
     -
   * - from the lane's slow view, without the grade
     - 2.112
     - 1.0252 to the lane
   * - from the lane's slow view at the top, graded
     - 2.373
     - 1.1235 to the view

The view is 2.5% slower than the lane itself on this arc, and the top
derates it by exactly the grade. ``make derivative-lane-views`` compares every
port arc of the three views with the routed lane over a grid of slews and
loads. About 515 of 7,302 arcs a corner are more than 1% and 5 ps off, mostly
the clock-to-output arcs of ``res_*`` and ``ld_ready`` away from 20 fF, a miss
that stands in ``signoff/pending`` as ``lane_views``. The lane's port budgets
assume about 20 fF on each output, where the views agree within 1%, and flat
timing reads the lane's netlist, not its views.

Top hand-off views
==================

``make l4-views`` writes the top's views into ``build/l4/views`` from the
final layouts of both levels. The last column gives the target that checks
each file.

.. list-table::
   :header-rows: 1
   :widths: 34 48 18

   * - file
     - use at the chip
     - checked by
   * - ``jarvis_glrt_l4.gds``
     - the merged stream with the four lanes, as the top's DRC and LVS read
       it, to be placed in the chip's GDS
     - ``make l4-view-checks``
   * - ``jarvis_glrt_l4.lef``
     - abstract for floorplanning and routing the chip, with antenna values on
       every signal pin
     - ``make l4-view-checks``
   * - ``jarvis_glrt_l4_slow.lib``
     - timing model at the slow corner, derated to the grade
     - ``make l4-view-checks``
   * - ``jarvis_glrt_l4_typ.lib``, ``jarvis_glrt_l4_fast.lib``
     - timing models at the typical and fast corners
     - ``make l4-view-checks``
   * - ``jarvis_glrt_l4.v``, ``glrt_lane.v``
     - final netlists of the top and the lane without physical-only cells,
       for simulation and timing
     - ``make l4-view-checks``
   * - ``jarvis_glrt_l4_physical.v``, ``glrt_lane_physical.v``
     - the same with every fill, decap, tap and antenna cell and the
       supplies, for the chip's LVS
     - ``make l4-view-checks``
   * - ``jarvis_glrt_l4.spef``, ``glrt_lane.spef``
     - parasitics of each level, the lane's to be read under each of the four
       instances
     - ``make l4-view-checks``
   * - ``jarvis_glrt_l4.sdc``
     - the top's constraints in mode func at the slow corner
     - ``make l4-view-checks``
   * - ``grade.tcl``
     - the derates by corner and the transition limits (see `Long-life
       grade`_)
     - a copy of the grade that ``make unit`` tests
   * - ``trunk.txt``
     - the clock trunk report over both levels, the lane counted four times
     - ``make derivative-trunk``, whose bad case runs in ``make
       check-derivative-cases``
   * - ``lane/``
     - the lane's views (see `The lanes as hard blocks`_)
     - ``make l4-view-checks`` on these copies, and ``make
       lane-view-checks``, ``make lane-derate-once`` and ``make
       derivative-lane-views`` on the lane's own views

The trunk report on the build of ad159ab gives 99.994% of 451,924 um of trunk
on Metal4 and Metal5 at the rule's width, 99.994% in the lane and 99.996% in
the top's own nets, with no spacing miss (``make derivative-trunk``). The
top's only pieces off the rule are a 1.10 um single-width landing at each
lane's ``clk`` pin, which lies inside the lane's Metal5 obstruction. The
shortfall stands in ``signoff/pending`` as ``derivative_trunk``.

*******************************
Release 1.2: the two-lane block
*******************************

Release 1.2 is one flat hardened block, ``jarvis_glrt``. It contains two
detector lanes and twelve 512x32 SRAM macros, six along each long edge.

These notes give what the chip must provide around the block. The layout
figures come from run M, the layout of release 1.0 (RTL of commit 802f2aa,
layout rebuilt at commit 6f6a96d), unless a section names another run or
command. Release 1.1 keeps run M's cells, placement, pins and netlist and
changes only wires and vias of the clock trunk and the nets round its pins,
so its pins and outline are run M's. A
few figures still come from run K, the frozen layout of commit 62a2496, and
say so.

Outline and pins
================

The die is 4941.60 x 1111.32 um, with the core of 4932.96 x 1096.20 um at
(4.32, 7.56) um. The LEF abstract is of class BLOCK with its origin at the lower
left corner of the die. The block is placed as drawn (orientation N), so that
the stream pins face the pulse compressor.

``flow/pins.tcl`` sorts the ports into four interfaces by name and gives each
interface a stretch of one edge. The stream and detection pins stay
within the middle gaps of the two macro rows, and the register and test pins
stay between the macro rows. Only the clock pins have fixed places, each where
its clock trunk starts: ``clk`` at the middle of the south edge and ``reg_clk``
at the middle of the west edge. The other positions were chosen by the pin
placer inside those stretches, and the LEF abstract gives each one.

.. list-table:: Signal pins of run M
   :header-rows: 1
   :widths: 14 40 8 10 8 20

   * - interface
     - ports
     - pins
     - layer
     - edge
     - stretch (um)
   * - sample stream
     - ``clk``, ``rst_n``, ``smp_valid``, ``smp_first``, ``smp_last``,
       ``smp_data[63:0]``, ``smp_ready``
     - 70
     - Metal2
     - south
     - x 2471.04 to 2663.52
   * - detections
     - ``det_valid``, ``det_data[39:0]``, ``det_ready``
     - 42
     - Metal2
     - north
     - x 2536.80 to 2644.32
   * - register port
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``,
       ``reg_addr[7:0]``, ``reg_wdata[31:0]``, ``reg_ack``,
       ``reg_rdata[31:0]``
     - 77
     - Metal3
     - west
     - y 209.58 to 901.74
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 34
     - Metal3
     - east
     - y 209.58 to 901.74

The counts agree with the pin table of the specification (Floorplan and
clocking, Placement). We checked them against the PINS section of run M's
routed DEF, which holds these 223 signal pins and the two supply pins, each
signal pin on the stated edge and layer. A pin is 0.20 um wide and 0.72 um deep
on Metal2, and 0.72 by 0.20 um on Metal3, and it touches the die edge. The clock
pins are the exception. ``clk`` is on Metal4 and ``reg_clk`` on Metal5, the
layers of the clock trunk that starts at each of them, with the same sizes as
the pins of their edges. ``clk`` is at x = 2471.04 um and ``reg_clk`` at
y = 555.66 um. The block does not read ``reg_wdata[31:16]``, because no
register field is wider than 16 bits.

Supplies
========

The block has one supply, ``VDD`` at 1.2 V, and one ground, ``VSS``. Their pins
are vertical TopMetal1 straps, 2.2 um wide, that run the full height of the core
(y = 7.34 um to 1103.98 um). In run M, 32 of the 66 ``VSS`` straps reach
0.41 um further at each end (y = 6.93 um to 1104.39 um). Inside, the grid has
Metal1 rails and horizontal Metal5 straps, and a Metal5 grid over each macro.

.. list-table:: TopMetal1 supply straps
   :header-rows: 1

   * - net
     - straps
     - first centre
     - pitch
     - last centre
   * - ``VSS``
     - 66
     - x = 17.92 um
     - 75.6 um
     - x = 4931.92 um
   * - ``VDD``
     - 65
     - x = 55.72 um
     - 75.6 um
     - x = 4894.12 um

Chip straps
-----------

The chip must run horizontal TopMetal2 straps of both nets across the whole
block, each net at a pitch of 75.6 um, with the two nets half a pitch apart.
Each crossing with a TopMetal1 strap of the same net needs a via stack. The
static drop analysis of the block fed the grid at these crossings, which
``scripts/power_sources.py`` finds in the routed DEF and writes to
``signoff/power_sources.toml``. The analysis takes each feed point as an ideal
source, and the resistance of the TopMetal2 straps themselves belongs to the
chip.

.. list-table:: TopMetal2 straps and feed points, die coordinates
   :header-rows: 1

   * - net
     - strap centres
     - straps
     - feed points
   * - ``VDD``
     - y = 37.8 um + n x 75.6 um, n = 0 to 14
     - 15
     - 975
   * - ``VSS``
     - y = 75.6 um + n x 75.6 um, n = 0 to 13
     - 14
     - 924

Drop budget
-----------

The specification's static drop limit is 3% a rail, 36 mV at 1.2 V. In a
hierarchy the limit is shared between the chip and the block, because the
drops of the levels add. In run M the block's share, from the feed points to
the cells, was 1.41 mV on ``VDD`` and 1.13 mV on ``VSS``, 0.12% and 0.09% of
the rail (the ``ir`` group of the whole sign-off of run M, with 0.120 W from the
testbench workload at the typical corner). That leaves the chip 2.88% of each
rail, 34.6 mV, for its drop from the supply to the feed points. Run K gave
0.84 and 0.86 mV with 105.5 mW.

The block's share holds only for the feed points above. A chip grid with
another pitch or offset moves them, and then the block's analysis must be run
again on the new points before the chip counts on 34.6 mV. For example, straps
every 151.2 um would feed the block at about half the points.

Metal fill
==========

The block is filled on Metal1 to Metal5 and TopMetal1 in the final stage of
its layout, so that each of these layers meets the kit's density rules inside
the block outline. The fill shapes are floating rectangles on the kit's filler
datatype (22) in the block's top cell, from 1 x 1 um to 5 x 2 um on Metal1 to
Metal5 and 10 x 5 um on TopMetal1. They keep 0.42 um from other metal, 1.0 um
from the clock trunk and the pins, and stay off the macros on Metal1 to Metal4.
The chip's own fill must therefore leave Metal1 to TopMetal1 inside the block
outline alone.

The table gives the densities over the whole die (4941.60 x 1111.32 um) and
the lowest and highest of the 800 x 800 um windows, stepped by 400 um, that
the kit's windowed rules (MFil.h, MFil.k) check. The global figures are those
of release 1.2, from the kit's density deck (``run_drc.py --density_only``,
``make kit-drc``, ``runs/kit_drc.rst``), which passed every rule of the
block's layers there. The fill shares and the window figures were measured
with KLayout on the fill trial, which had the same fill stage and the same
global figures on release 1.1's route; they were not measured again on 1.2.

.. list-table:: Metal density of the filled block
   :header-rows: 1

   * - layer
     - global (%)
     - of which fill (%)
     - windows (%)
     - kit's limits (%)
   * - Metal1
     - 44.51
     - 13.94
     - 43.12 to 46.15
     - 35 to 60, windows 25 to 75
   * - Metal2
     - 36.33
     - 22.95
     - 33.01 to 38.44
     - 35 to 60, windows 25 to 75
   * - Metal3
     - 36.45
     - 19.17
     - 34.00 to 38.29
     - 35 to 60, windows 25 to 75
   * - Metal4
     - 42.49
     - 27.18
     - 37.39 to 44.05
     - 35 to 60, windows 25 to 75
   * - Metal5
     - 46.46
     - 33.62
     - 39.98 to 50.81
     - 35 to 60, windows 25 to 75
   * - TopMetal1
     - 34.65
     - 28.43
     - 33.93 to 35.63
     - 25 to 70
   * - TopMetal2
     - 0
     - 0
     - 0
     - 25 to 70, over the chip

TopMetal2 belongs to the chip. The block draws no TopMetal2 and no TopMetal2
fill, so its TopMetal2 density is 0%, and the block alone breaks the kit's
rule TM2.c (at least 25%), which is the only density rule that the deck
reported. The chip's straps (see `Chip straps`_) and its own TopMetal2 fill
must bring the layer to between 25% and 70% over the chip. They may cover the
whole block, since it has nothing on TopMetal2 to keep clear of.

The kit's SRAM
==============

The kit's DRC deck (main rules, off-grid table) flags 512 Metal1 pin shapes
(layer 8/2) off the 5 nm grid in each of the twelve instances of
``RM_IHPSG13_1P_512x32_c2_bm_bist``, 6,144 in all. They are the kit's: the
same deck finds the same 512 on the kit's own GDS of the macro, at the same
positions in every instance, and no such marker lies outside the macro
(``runs/kit_drc.rst``, release 1.2). The chip's own run of the deck will show
them too, and only the kit can change them.

Clocks
======

.. list-table::
   :header-rows: 1

   * - pin
     - clock in the constraints
     - function
     - scan shift
   * - ``clk``
     - ``core_clk``
     - 7.692 ns (130 MHz)
     - 40 ns
   * - ``reg_clk``
     - ``reg_clk``
     - 20 ns (50 MHz)
     - 40 ns

The two clocks are asynchronous to each other. The block synchronizes each
crossing between them, and the chip need not relate them. Both trees are inside
the block. The block was timed with a clock uncertainty
of 0.23 ns for setup and 0.05 ns for hold on both clocks, which has to cover the
jitter of the chip's clock sources.

The table gives the clock arrival at the register and macro clock pins,
measured from the clock pin with the pin driven by ``sg13g2_buf_2``. It comes
from ``make skew`` on run M, which times the final netlist with its SPEF and the
design's constraints in mode func, with the derates of each corner.
``core_clk`` reaches 21,473 registers and 12 macro clock pins, ``reg_clk`` 529
registers. Skew is the larger of the two spreads, which is the late one
everywhere, and the specification's limit is 0.6 ns.

.. list-table:: Clock arrival in run M (``make skew``)
   :header-rows: 1

   * - corner
     - clock
     - late arrival (ns)
     - early arrival (ns)
     - skew (ns)
   * - slow
     - ``core_clk``
     - 1.567 to 2.028
     - 1.302 to 1.672
     - 0.461
   * - slow
     - ``reg_clk``
     - 1.426 to 1.532
     - 1.190 to 1.264
     - 0.106
   * - fast
     - ``core_clk``
     - 0.654 to 0.833
     - 0.573 to 0.724
     - 0.179
   * - fast
     - ``reg_clk``
     - 0.607 to 0.646
     - 0.532 to 0.561
     - 0.039

Inside the block each clock net above the final buffer level carries the
non-default rule ``CLOCK_TRUNK`` and is routed on Metal4 and Metal5 only, at
0.40 um width and 0.42 um spacing, twice the kit's minimum of 0.20 um and
0.21 um. The grade script derives the rule from the kit (see `Long-life
grade`_), and the trunk report measures it (see `Clock trunk report`_). Because
the grade changes the technology, the chip's clock nets above its final buffer
level should take the same rule, the nets that bring ``clk`` and ``reg_clk`` to
the block included. The pins are on the trunk layers, so those nets can reach
them on Metal4 (``clk``) and Metal5 (``reg_clk``) without a step down. A pin is
only 0.20 um wide. Inside the block, release 1.1 covers each clock pin with a
rule-width wire out to the next track, so both port nets are at the rule's
width (see `Clock trunk report`_).

Resets
======

.. list-table::
   :header-rows: 1

   * - pin
     - edge
     - clears
     - released through
   * - ``rst_n``
     - south
     - the core, on ``clk``
     - a two-stage synchronizer on ``clk``
   * - ``reg_rst_n``
     - west
     - the register port, on ``reg_clk``
     - a two-stage synchronizer on ``reg_clk``

Both resets are active low and may be asserted asynchronously at any time. The
block synchronizes the release itself, and the logic leaves reset at the second
rising edge of its clock after the pin rises. The chip needs no synchronizer
in front of either pin. Each reset must be held low for at least 80 ns (four
``reg_clk`` periods) with both clocks running, alone or together with the
other, and both clocks must run while it is released. The specification
derives this length (Clocks and resets), and the interface document gives what
each reset does alone (Resets). The constraints bound each reset input to
one core period from the pin to its synchronizers and give it no hold check.

Scan test
=========

The block has 16 scan chains with all 22,002 of its flops. They were stitched
after placement and traced in run M's final netlist by
``tests/scan/trace_chains.py``. No chain inverts its data.

.. list-table:: Scan chains of run M
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0 to 12, even
     - ``clk``
     - 1,431
   * - 1 to 13, odd, and 14
     - ``clk``
     - 1,432
   * - 15
     - ``reg_clk``
     - 529

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. To shift:

1. Hold ``rst_n`` and ``reg_rst_n`` high. ``test_mode`` bypasses the reset
   synchronizers, so a reset pin then clears its flops directly.
2. Set ``test_mode`` to 1 and keep it there for the whole test.
3. Set ``scan_en`` to 1. It puts each flop on its scan input and opens the
   clock gates.
4. Run ``clk`` and ``reg_clk`` at 40 ns (25 MHz). No chain crosses between the
   clocks, and they may run in phase, as in the flush below.
5. Change ``scan_in[i]`` between a rising edge and 10 ns after it, and sample
   ``scan_out[i]`` between 30 ns after an edge and the next edge. The block was
   timed in shift with a quarter of the period as input and output delay on
   all ports.

A chain of L flops returns the bit applied to ``scan_in[i]`` at ``scan_out[i]``
L cycles later. ``make scan-shift`` simulates the final netlist this way, all
chains at once, for 1,496 cycles (the longest chain and 64 more), and checks a
marker and a pattern at each output. It passed on all 16 chains of run M.
``make scan-shift-bad`` builds two broken copies, on which the flush must fail.
It did on run M's layout, rebuilt in a CI trial at commit 537c06d. Capture (``scan_en``
low with ``test_mode`` high) is not simulated. Its data paths are the
functional ones, whose setup is timed at 7.692 ns in mode func. A capture edge
pulses both clocks at once, so mode shift times hold at that edge on every
path, also on the paths between ``clk`` and ``reg_clk`` (the first stages of
the crossings' synchronizers, the pulled words that the core takes from the
register side's held word, and the frame-error toggle and its return), and the
layout's hold repair holds them to the same check.

In shift the tester runs ``clk`` and ``reg_clk`` in step. It may change
``scan_en`` between shift and capture in any cycle, as long as it drives the
enable within 10 ns of the clock edge, like ``scan_in[i]``. The shift mode's constraints time
the change before the next capture edge at every flop of both clocks. On run K
the enable reaches its farthest flop 8.75 ns after the port at the slow corner.
In functional use ``test_mode`` and ``scan_en`` must be tied low.

Port budgets
============

The constraints (``constraints/jarvis_glrt.sdc``) give each port a share of
the period, counted from the clock's arrival at the register nearest the mean
arrival of the clock's registers. The block's insertion delay is therefore not
part of a budget, and the chip should clock the pulse compressor, the plot
extractor and the register master in step with the block's registers, with the
latencies of `Clocks`_ as the block's insertion delay. Every minimum delay is
0 ns. An input must therefore hold until the clock edge at the block's
registers, and an output holds at least until that edge.

.. list-table:: Port budgets in function
   :header-rows: 1

   * - ports
     - clock
     - input delay (ns)
     - output delay (ns)
   * - ``smp_valid``, ``smp_first``, ``smp_last``, ``smp_data``, ``smp_ready``
     - ``core_clk``
     - 3.5
     - 3.5
   * - ``det_ready``, ``det_valid``, ``det_data``
     - ``core_clk``
     - 3.1
     - 3.1
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - ``reg_clk``
     - 10
     - 10

An input delay is the time after the edge at which the chip's logic delivers
the signal at the pin, and an output delay is the time that the chip's logic
needs after the pin before the next edge. For example, a stream input may
arrive 3.5 ns after the edge, which leaves the block 7.692 - 3.5 - 0.23 =
3.96 ns to its first register. The budgets assume that each input is driven
by the kit's ``sg13g2_buf_2`` and that each output drives 20 fF. A weaker
driver or a larger load must be timed with the block's views. The scan
ports get a quarter of the period of their clock in both modes, and in shift
all ports get a quarter of the 40 ns period, 10 ns.

The tables give the worst port arc of each group in run M at the slow corner
under the grade. ``make views`` writes them with ``scripts/view_arcs.tcl`` into
``build/views/checks/arcs_sweep.txt`` (the rows at the constraints' operating
point, ideal input slew and 0.020 pF on each output), and they are the arcs of
the slow model there (see `Timing models`_). An arc is counted from the clock edge at the
block's clock pin and holds neither the port budget nor the clock uncertainty.
An input must reach its pin the setup arc before the edge and hold until the
hold arc after it, and an output changes between the early and the late arc
after the edge. For example, ``smp_last`` must be at its pin 1.352 ns before
the edge at ``clk``, and ``smp_first`` must hold until 1.130 ns after it.

.. list-table:: Input arcs of run M, slow corner (``make views``)
   :header-rows: 1

   * - ports
     - clock pin
     - setup (ns)
     - hold (ns)
   * - stream inputs
     - ``clk``
     - 1.352 (``smp_last``)
     - 1.130 (``smp_first``)
   * - ``det_ready``
     - ``clk``
     - 0.514
     - 0.992
   * - register inputs
     - ``reg_clk``
     - 3.054 (``reg_req``)
     - 0.733 (``reg_wdata[8]``)

.. list-table:: Output arcs of run M, slow corner (``make views``)
   :header-rows: 1

   * - ports
     - clock pin
     - late (ns)
     - early (ns)
   * - ``smp_ready``
     - ``clk``
     - 3.923
     - 2.595
   * - ``det_valid``, ``det_data``
     - ``clk``
     - 2.733 (``det_data[10]``)
     - 2.158 (``det_data[8]``)
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 3.434 (``reg_rdata[1]``)
     - 1.974 (``reg_rdata[30]``)

The slack that each port keeps against its budget is checked by the sign-off
in its ``slack`` check. It was not read out port by port for run M.

Long-life grade
===============

The block signs off with end-of-life margins. At the slow corner each cell
delay carries a late derate of 1.07 on top of 5% OCV, 1.05 x 1.07 = 1.1235,
while the early derate stays at 0.95. Scaling the Liberty tables instead would
slow the early paths as well and give hold repair false credit. The data
transition limit is 0.6 ns and the clock transition limit 0.3 ns, at all
corners and in both modes. ``make clock-slew`` measures every pin of every
clock net against the clock limit in both modes at each corner on a level's
sign-off extraction, since the sign-off's electrical check does not show a
clock pin over it. The block's clock nets reach 0.2180 ns at worst at the slow
corner, the lane's 0.2352 ns and the four-lane top's 0.2836 ns (build of
b90b266, whose lane and top are those of ad159ab byte for byte). Each Via4 is
a single cut of 20 ohms in the kit, and the clock trunk steps between Metal4
and Metal5 often, so a tree buffer's net of over 500 um can pass the limit.
The block's tree therefore has a repeater wherever a load lies more than 500
um from its driver.

.. list-table:: Derates by corner
   :header-rows: 1

   * - corner
     - cell late
     - cell early
     - net late
     - net early
   * - slow (1.08 V, 125 C)
     - 1.1235
     - 0.95
     - 1.05
     - 0.95
   * - typical (1.20 V, 25 C)
     - 1.05
     - 0.95
     - 1.05
     - 0.95
   * - fast (1.32 V, -40 C)
     - 1.05
     - 0.95
     - 1.05
     - 0.95

The constraints apply these derates and limits in both modes. The slow
Liberty view of run M carries the transition limits, except on the unread
``reg_wdata[31:16]``, which keep the kit's default. The timing model writer
leaves the derates out, so ``make views`` folds the slow corner's derates into
the slow view's arcs afterwards (see `Timing models`_). The chip must therefore
not apply the table above to the block's arcs again.

Grade script
------------

``scripts/grade.py`` writes the grade from the installed kit at build time. It
reads the kit's technology LEF (the minimum width, minimum spacing and spacing
table of Metal4 and Metal5), the standard-cell Liberty of each corner that the
sign-off limits name (for its default transition limit, 2.5074 ns), and the
macro's Liberty of each corner. The kit characterizes the macro's fast view
at -55 C, and the script then takes the view at the same voltage. It writes
four files into ``build/grade``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``grade.tcl``
     - the derates by corner and the two transition limits, which the
       constraints source
   * - ``clock_ndr.tcl``
     - the rule ``CLOCK_TRUNK``, 0.40 um width and 0.42 um spacing on Metal4
       and Metal5
   * - ``sg13g2_tech_grade.lef``
     - a copy of the kit's technology LEF with the same rule added, for tools
       that read rules from LEF only
   * - ``grade.json``
     - every value above and the kit files that it was read from

The script only tightens the kit, and it stops with an error when a value would
not. A transition limit must be below the kit's, the clock limit must not be
looser than the data limit, no derate may be looser than 5% OCV, and the
doubled spacing must meet what the kit's spacing table asks of a wire of the
doubled width. It does not change the installed kit.

``tests/grade/test_grade.py`` runs the script into a temporary folder and times
a buffer and its wire from ``tests/cases/grade`` at each corner with and
without the grade. The ratios must match the table above within 5e-5. It also
checks that a wrong derate (1.07 alone at the slow corner) is caught and that an
unknown corner stops the timing run. ``make unit`` runs it, and CI runs
``make unit`` on each landing. On the base commit of these notes (6a897a3) it
printed ``6 passed, 0 failed``.

Clock trunk report
==================

``make trunk`` runs ``scripts/trunk_report.py`` on the kit's LEFs and the
routed DEF and writes ``build/clock/trunk.txt``. A trunk net is a clock net
reached from ``clk`` or ``reg_clk`` whose loads are all buffers, inverters or
clock gates, which are the nets above the final buffer level. The report lists:

* the rule ``CLOCK_TRUNK`` against twice the kit's minimum width and spacing
  on Metal4 and Metal5
* every trunk net with its clock, rule, loads, total length and length on each
  layer at each width
* the totals by layer and width, and the share on Metal4 and Metal5 at the
  rule's width
* trunk nets without the rule, and nets with the rule that are no trunk nets
* each piece of a trunk net that lies off those two layers or below the
  rule's width

* for every Metal4 and Metal5 wire, via pad and patch of a trunk net, the
  nearest shape of another net on the same layer (power, ports and macro
  shapes included), against the rule's 0.42 um or the LEF's spacing table,
  whichever is larger

.. list-table:: Trunk report of release 1.1
   :header-rows: 1

   * - layer and width
     - length (um)
     - share
   * - Metal4 at 0.40 um
     - 119,757
     - 45.08%
   * - Metal5 at 0.40 um
     - 145,871
     - 54.91%
   * - Metal4 at 0.20 um
     - 2.5
     - 0.00%
   * - Metal3 at 0.20 um
     - 19.6
     - 0.01%
   * - Metal2 at 0.20 um
     - 3.8
     - 0.00%
   * - Metal5 at 0.20 um
     - 4.4
     - 0.00%
   * - all 856 trunk nets
     - 265,658
     - 100%

All 856 trunk nets carry the rule, and 99.99% of their length is on Metal4 and
Metal5 at the rule's width. Each trunk pin is reached by a straight via stack
that the routed stage's trunk ECO draws before the nets round it are routed
again. The rest is short pieces that the router drew away from the pins, and
six of the ECO's stubs lie 0.216 um from another net, so the report ends with
FAIL and the miss stands in ``signoff/pending`` under ``trunk``.
``runs/trunk_report.txt`` holds the report's totals for release 1.1 and
``runs/trunk_report_1_0.txt`` those of release 1.0 (99.75%).

Over the block
==============

The block uses all layers from Metal1 to TopMetal1, and its LEF abstract
blocks all of them over the whole outline. The chip must route nothing on
TopMetal1 or below over the block, its supply straps included, and reaches
the signal pins from outside the outline. TopMetal2 belongs to the chip, which
runs its supply straps there (see `Chip straps`_).

The GDS of release 1.2 carries the block's own metal fill on Metal1 to
TopMetal1 (see `Metal fill`_), so the chip adds no fill inside the outline
below TopMetal2. Release 1.0 and 1.1 had no fill, and there the kit's density
rules (``runs/kit_drc.rst``) found every metal from Metal1 (30.6%) to
TopMetal1 (6.2%) under its minimum.

Hand-off views
==============

``make views`` writes the views of the routed block into ``build/views`` from
the final layout as the build holds it. It never reruns a layout stage, so the
views always describe the database that was signed off. Every view is checked
by a script of its own before the target passes.

=============================  ==========================================================
File                           Use at the chip
=============================  ==========================================================
``jarvis_glrt.gds``            the merged stream, as the block's DRC and LVS read it, to be
                               placed in the chip's GDS
``jarvis_glrt.lef``            abstract for floorplanning and routing the chip
``jarvis_glrt_slow.lib``       timing model at the slow corner under the long-life grade
``jarvis_glrt_typ.lib``        timing model at the typical corner
``jarvis_glrt_fast.lib``       timing model at the fast corner, for hold
``jarvis_glrt.v``              final netlist for simulation and timing, without fill cells
``jarvis_glrt_physical.v``     final netlist with every fill cell and the supplies, for the
                               chip's LVS
``jarvis_glrt.spef``           parasitics of the block, for flat timing of the chip
``jarvis_glrt.sdc``            the block's constraints in mode func at the slow corner
=============================  ==========================================================

Abstract and GDS
----------------

The LEF gives the die outline, every signal pin on its edge and layer, the
``VDD`` and ``VSS`` straps on TopMetal1 as supply pins, and obstructions over
the whole block on Metal1 to TopMetal1. Nothing of the block is on TopMetal2,
which the chip routes over it. The GDS carries a label for every port on its
pin layer and for both supplies on TopMetal1, so the chip's LVS can join the
block by name.

Timing models
-------------

Each model was written in a session with its own corner alone, because with
several corners loaded the fast model takes the slow corner's
clock-to-output. Each clock-to-output arc comes in two groups. The plain group
holds the late times and the group with ``sdf_cond`` the early ones, so a
timer takes the late group for setup and the early group for hold.

The slow model carries the slow corner's derates of `Long-life grade`_. A
setup arc holds late data against early capture latency, and a hold arc the
reverse, so no single scale of the model is right. We therefore fill every
port arc of the slow model from the block's own timing under the grade. Each
of the three table variables (the clock pin's slew, the data pin's slew and
the output load) is swept alone from the constraints' operating point (ideal
input slew, 0.020 pF on each output): 8 slews from 0 to 0.6 ns and 9 loads
from 0 to 1.2 pF. A table gets the sweep's points as its own index, and each
entry is the value at the operating point plus the change that each
variable's sweep gives alone. The sweep's points replace the layout tool's
index because some outputs' delay bends between the tool's load points. For
example, ``scan_out[12]`` rises after 2.619 ns up to 0.05 pF and then by 2.4
ns a picofarad. An output's load index counts the whole net, which is the
pin's own capacitance and the load on the port, as a timer sums them.

``make views`` times the finished model alone in a one-cell top
(``scripts/view_wrapper.py``) under the hand-off SDC, with every derate at 1,
and compares its arcs with the block's own at the operating point and at
0.2 ns input slew and 0.1 pF. In run M the worst difference is 0.01% at the
first point and 0.69% at the second (``scan_in[12]`` setup), against a limit
of 1% or 5 ps. The chip must not derate the block's arcs a second time. Where
its constraints derate every cell, they must exclude the block, for example
with ``set_timing_derate -cell_delay -late 1.0 [get_lib_cells jarvis_glrt]``
and the same for ``-early``. The run behind these figures is recorded in
``runs/slow_view.rst``.

The typical and fast models have no end-of-life factor. They are checked for
their ports and for the order of the corners only (nominal voltage rising
from slow to fast, each clock-to-output arc slowest at slow and fastest at
fast), not against the block's timing.

Netlists and parasitics
-----------------------

``jarvis_glrt.v`` leaves out the physical-only cells (fill, decap, tap and
antenna cells). ``jarvis_glrt_physical.v`` holds every placed cell with its
``VDD`` and ``VSS`` connections, and differs from the first only by those
cells.

The SPEF comes from the layout flow's one extraction. The kit's flow has one
set of extraction rules, so there is no separate extraction for each corner.
The same SPEF serves all three models, and the spread of the wires between
corners is left to the 5% net derate of the constraints.

Constraints
-----------

``jarvis_glrt.sdc`` is the block's constraints in mode func at the slow
corner, written without the sign-off's support file. The design's own
constraints count each port budget from the clock arrival at a reference
register inside the block. In the hand-off file that arrival is folded into
the number, since the chip sees the clock at the port. An input budget grows
by the reference register's late arrival (early for ``-min``), and an output
budget shrinks by its early arrival (late for ``-min``). The file is written
only if every port then shows the same slack as with the design's own
constraints. Its numbers hold at the slow corner alone.

Checks
------

============  ==============================================  ========================
View          Check                                           Bad case
============  ==============================================  ========================
GDS           one top cell on the die, no placed master       written by
              without geometry, a label on every port and     ``bad_gds.py``
              supply, nothing on TopMetal2
LEF           size, every port on its side and layer, the     ``bad.lef``
              supplies on TopMetal1, obstructions on every
              block layer, nothing on TopMetal2
Liberty       every port in each model, corners in order      ``slow.lib`` and others
slow arcs     each port arc, as a timer reads the model,      ``arcs.txt``,
              within 1% of the block's own timing under the   ``arcs_view.txt``
              grade, at two operating points
netlists      ports as in the RTL, fill only in the physical  ``bad_logical.v``,
              netlist, the same cells otherwise               ``bad_physical.v``
SPEF          design, units, every port with its direction    ``bad.spef``
              and a net
SDC           plain constraints only, both clocks, test       ``bad.sdc``
              controls held low, the grade, both budgets of
              every data port as numbers
============  ==============================================  ========================

The bad cases are in ``tests/cases/views`` and ``make check-views-case`` runs
them in CI. ``make views`` itself is not part of CI, because it needs the
routed layout.
