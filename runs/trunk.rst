Clock trunk
===========

Every clock net above the final buffer level must lie on Metal4 and Metal5 at
the CLOCK_TRUNK rule's double width (0.40 um) for all of its length. The
trunk report (``make trunk``) measures that on the final DEF, now also by clock
and by level from the clock port. On run K it found 99.30%. These
runs looked for the cause and tried three fixes, each on the whole design.

Where the trunk left the rule
-----------------------------

Run K had 1,945 um off the rule, in pieces of a few um at the pins of the tree
cells. We sorted every off-rule piece by the nearest pin of its net:

==================================  ======  ===============  ==============
Pin                                 pins    off the rule     per pin
==================================  ======  ===============  ==============
``sg13g2_buf_8`` output ``X``       368     690 um           1.88 um
``sg13g2_buf_4`` output ``X``       172     298 um           1.73 um
``sg13g2_buf_16`` output ``X``      73      2 um             0.03 um
``sg13g2_buf_2`` input ``A``        1,467   271 um           0.18 um
``sg13g2_inv_2`` input ``A``        826     193 um           0.23 um
``sg13g2_buf_4`` input ``A``        601     130 um           0.22 um
``sg13g2_buf_8`` input ``A``        460     52 um            0.11 um
``sg13g2_slgcp_1`` ``CLK``          145     98 um            0.68 um
``sg13g2_slgcp_1`` ``GCLK``         145     52 um            0.36 um
==================================  ======  ===============  ==============

Three causes show in the DEF:

- The router draws the rule at single width (``TAPER``) wherever the wire runs
  over a shape of the pin it connects. The outputs of ``buf_4`` and ``buf_8``
  are vertical Metal1 strips, 2.5 um tall, with no point on a Metal3 track
  along their horizontal bars, so the via lands on a strip and the Metal4 wire
  that leaves it runs along the strip at single width. ``buf_16`` has a wide
  bar on a Metal3 track (x 1.79 to 3.07 um, y 1.52 to 1.85 um), where the
  stack lands between two strips. That is why its outputs lose almost nothing.
- At an input, the first via sits on the track grid, but in about 30% of
  the cases the Metal2 or Metal3 track straight above it is taken, so the
  stack steps one track sideways on Metal2 or Metal3 (0.42 or 0.48 um).
- The clock gate's ``CLK`` and ``GCLK`` shapes are often too narrow for a via
  centred on a track, and the clock ports were on Metal2 and Metal3. The ``reg_clk``
  port net lost 12 um next to its pin.

The Metal5 straps are no cause, because 13% of the off-rule length lay in the
rows under a strap pair, which is their share of the rows.

Attempt 1, room around the trunk cells
--------------------------------------

If neighbouring pins and wires took the tracks above the trunk pins, room
around the cells would free them. We padded the 3,872 cells on trunk nets by
three sites a side, legalized, and ran global and detailed routing on run K's
tree. Two more trials on the same tree let the router slide wires off the
tracks and routed the trunk nets first. None of them
moved the share (99.30 to 99.31%, with 300 to 360 um on Metal2, 440 to 460 um
on Metal3 and 1,100 to 1,130 um at single width). The losses come from the pin
shapes, not from crowding.

Attempt 2, trunk cells resized after the tree
---------------------------------------------

On the same tree we made every buffer that drives a trunk net a ``buf_16`` and
every smaller buffer or inverter on a trunk net its x8. In the trial route this
cut the single-width length from 1,106 to 205 um and the Metal3 length from
444 to 249 um (99.73%). The whole flow with the resize in the tree stage gave
99.70%. The resize came after the builder had balanced the tree, though, so
it shifted the latencies and raised the skew of ``reg_clk`` and the number of
hold buffers (see Results).

Attempt 3, the tree built from those cells
------------------------------------------

The tree stage now names ``sg13g2_buf_16`` for every buffer above the leaves
and ``sg13g2_buf_8`` for the leaves, and the builder uses no inverters, so the
tree is balanced with the cells that stay in it. The resize remains for any
other cell that ends up on a trunk net, and found none. The clock pins moved
to the trunk's layers (``clk`` on Metal4, ``reg_clk`` on Metal5). This is the
run that we keep.

The trunk report on the final DEF::

   trunk: 844 nets, 266479.5 um, 99.75 % on Metal4 and Metal5 at the rule's width
     clk                  793 nets    255927.80 um   99.75 %
     clk level 8          466 nets    130637.46 um   99.69 %  (off the rule: 235.62 on Metal2@0.20, 157.44 on Metal3@0.20, ...)
     reg_clk               51 nets     10551.67 um   99.66 %
     reg_clk level 0        1 nets        16.50 um   94.90 %  (off the rule: 0.84 on Metal5@0.20)

Levels 0 to 4 of ``clk`` are at 99.9% or better. Most of what is left lies at
level 8, the nets into the leaf buffers, and is the sideways step at their
inputs (the second cause above).

Results
-------

Slack is from the flow (after the tree, and the routed repair's first round
on extracted wires). Skew is ``make skew`` on the final netlist and SPEF,
registers and macro clock pins, ``core_clk`` / ``reg_clk``.

.. list-table::
   :header-rows: 1

   * - figure
     - run K
     - attempt 1 (trial)
     - attempt 2
     - attempt 3
   * - trunk share at the rule's width
     - 99.30%
     - 99.31%
     - 99.70%
     - 99.75%
   * - trunk nets, length
     - 865, 276,686 um
     - 865, 275,515 um
     - 865, 276,327 um
     - 844, 266,480 um
   * - on Metal2, on Metal3
     - 354 um, 455 um
     - 304 um, 463 um
     - 326 um, 278 um
     - 288 um, 273 um
   * - single width on Metal4 and Metal5
     - 1,136 um
     - 1,134 um
     - 212 um
     - 107 um
   * - skew, slow
     - 0.315 / 0.207 ns
     - n/a
     - 0.358 / 0.422 ns
     - 0.448 / 0.099 ns
   * - skew, typical
     - 0.186 / 0.126 ns
     - n/a
     - 0.223 / 0.265 ns
     - 0.271 / 0.061 ns
   * - skew, fast
     - 0.107 / 0.088 ns
     - n/a
     - 0.151 / 0.178 ns
     - 0.182 / 0.041 ns
   * - tree stage: setup, hold slack
     - +0.348, +0.100 ns
     - n/a
     - +0.43, +0.10 ns
     - +0.52, +0.10 ns
   * - tree stage: repair and hold buffers
     - 0, 2,752
     - n/a
     - 1,326, 3,752
     - 1,798, 2,667
   * - routed repair: setup, hold slack
     - +0.365, +0.064 ns
     - n/a
     - +0.468, +0.072 ns
     - +0.532, +0.055 ns
   * - global route overflow
     - 0% of the die
     - 18 tracks on 18 edges
     - 15 tracks on 14 edges
     - 35 tracks on 33 edges
   * - detailed route violations
     - 0
     - 0
     - 0
     - 0
   * - cells, area (no fill)
     - 158,232, 3,636,889 um2
     - n/a
     - 157,958, 3,697,092 um2
     - 156,077, 3,679,745 um2

Global-route overflow is a few dozen tracks on as many gcell edges, 0.0% of
the die in every run, and detailed routing closed each time. The
builder's own figure for the ``core_clk`` tree in attempt 3 is 343 ps (latency
1.50 to 1.85 ns), against 182 ps in run K, because it has only one buffer size
a level to balance with. The skew stays inside the 0.6 ns limit at every
corner.

Sign-off on attempt 3
---------------------

``signoff run --only slack,electrical,clocks`` on the final DEF of attempt 3
passed all three checks::

   PASS  electrical   19 of 19 items passed, 664 s
   PASS  slack        39 of 39 items passed, 669 s
   PASS  clocks       16 of 16 items passed, 1335 s
   figures: period_ns=7.692 setup_slack_ns=0.62316 hold_slack_ns=0.069851

A second run, ``--only placement,macros,grid,routing,antenna``, passed all
five::

   PASS  placement    3 of 3 items passed, 113 s
   PASS  grid         7 of 7 items passed, 266 s
   PASS  macros       7 of 7 items passed, 275 s
   PASS  antenna      1 of 1 items passed, 352 s
   PASS  routing      6 of 6 items passed, 1325 s

The first run's other figures were a clock skew of 0.251 ns, a port skew of 0.081 ns, a
clock slew of 70 ps and a ``core_clk`` latency of 1.98 ns at the slow corner.
Run K's whole sign-off had given +0.347 ns of setup and +0.055 ns of hold.

What is left
------------

The trunk still misses all of its length by 0.25% (667 um). The rest is the
sideways step at about 30% of the leaf-buffer inputs, where other nets hold
the Metal2 or Metal3 track above the pin, the off-track vias at the clock
gates, and 0.96 um at the ``clk`` pin, where the router narrows the rule beside
the port's own shape. Padding did not free those tracks, and routing the trunk
first did not change the route, so ``signoff/pending`` keeps the ``trunk`` row
with this figure.

The leaf buffers' inputs are the next place to look. In attempt 3, 29% of the
1,532 ``buf_8`` inputs on trunk nets stepped sideways, against 14% of the 602
``buf_16`` inputs, whose pin offers two points on the track grid. ``buf_16``
leaves would cost about 64,000 um2 of area and were not tried.

We did not build a separate trunk of placed buffers along the middle band. Its
levels would replace levels 0 to 4 of ``clk``, which are already at 99.9% and
hold under 2% of the miss.

Attempt 1 was judged on global and detailed routing alone, without timing.
The sign-off checks above ran on attempt 3 only, and its DRC, LVS, IR drop and
the checks of the RTL and netlists did not run on these layouts, nor did the
GDS merge. The equivalence proof and the scan flush were not run again, since
the changes touch only the clock tree's buffers and the pins' layers.

Release 1.1: the cause, shown on cases
--------------------------------------

The ``trunk`` row said that other nets hold the track above the pin, and
attempt 1 above said that the pin shapes are the cause. To settle it,
``scripts/trunk_causes.py`` (``make trunk-causes``) takes every off-rule piece
of the trunk in run M, joins the pieces on one layer into runs, and looks at
the point where a straight stack would have landed: the Via1 for a Metal2
step, the Via2 for a Metal3 step. There it reads from the DEF and the LEFs
every shape of another net, of the power grid, of a port or of a cell within
the spacing of the Via2 and Via3 that a straight stack would need, and of the
rule-width Metal4 wire (0.42 um around a 0.40 um square) that would leave it.
The router writes no log of which net took a point first, so the stage is the
one that draws the shape found there: the signal route for another net's wire
or via, the power grid, placement for cell shapes, and the library pin for an
access point that is off the track grid.

Run M, by kind (the repaired route of this build, byte for byte run M's DEF):

========================  ======  ======  ===========================================  ===========================
kind                      pieces  um      what stands at the straight-stack point      stage
========================  ======  ======  ===========================================  ===========================
Metal2 step, buffer pins  644     276.4   another net's Metal3 wire or Via2 (630),     signal route
                                          nothing (14)
Metal3 step, buffer pins  322     211.2   another net's Metal4 wire within 0.42 um     signal route
                                          (182), nothing (140)
clock gate CLK            282     94.7    no via fits the 0.305 x 0.44 um pin on       library pin against the
                                          both track grids (195), nothing (79)         0.42 um Metal3 grid
clock gate GCLK           208     62.4    off-track access (125), nothing (81)         library pin, then the
                                                                                       router's taper over it
clk and reg_clk ports     4       4.7     the port's own Metal4 shape (0.96 um taper)  pin placement
other single width        15      1.4     short tapers at Via4 turns                   signal route
========================  ======  ======  ===========================================  ===========================

The ten first cases of each kind, with the shape found and its distance,
are in ``runs/trunk_causes_run_m.rst``; for example the case of
``clknet_0_u_front_u_estimator__1036_`` at ``clkbuf_2_2_0_u_front_u_estimator__1036_``
A: the straight stack at (2380.32, 742.56) would put its Via2 on a Metal3 wire
of ``net33427`` (distance 0), so the router stepped 0.42 um down on Metal2 to
the next free Metal3 track. In 98% of the Metal2 steps another signal net's
wire or via stands there, and most of the rest of the blockers are leaf clock
nets (``clknet_leaf_*``), which route on the signal layers. So the row's
first reading was right for the buffers, and the pin shapes are the cause
only at the clock gates: the CLK pin of ``sg13g2_slgcp_1`` is 0.305 um wide
and 0.44 um tall, and in neither orientation does a Via1 fit inside it on a
Metal3 track. Routing the trunk nets first (attempt 1) could not help,
because such nets still give way to later ones. "Nothing" means that no shape
is left there in the final route: the router took the step while a wire stood
there and moved that wire later, or tapered the wire over the pin it joins
(GCLK), which attempt 3 below shows.

.. include:: trunk_causes_run_m.rst

Release 1.1: the fix, a metal-only ECO
--------------------------------------

The cause is another net's wire at the straight-stack point, so the fix puts
the stack there first. ``scripts/trunk_stacks.py`` reads the repaired route
and picks, for each of the 4,712 trunk pins, a point inside the pin's Metal1
shape on the Metal2 and Metal3 tracks (for the clock gates' CLK pin, on the
Metal2 track between two Metal3 tracks) where a Via1-Via2-Via3 stack clears
the power grid, the macros and the other stacks, nearest to where the router
had put its Via1. ``flow/trunk_eco.tcl`` then removes the wires of the trunk
nets and of every net within spacing of a new stack, adds each stack as fixed
wiring of its trunk net, and routes those nets again, incrementally, on run
M's cells and placement. It is the last step of the routed stage. Its input
is the repaired route (``5_3_fillcell.odb``), and ``make compare-eco`` holds the
final DEF to that route's DEF with ``scripts/compare_def.py``: components,
fillers, pins, connectivity, special nets, blockages and rules must be
identical, and only the routing of regular nets may differ (it fails on its
case of a cell moved by one site).

Three attempts, each on the whole design and each routed to zero violations:

.. list-table::
   :header-rows: 1

   * - figure
     - run M
     - 1: stacks
     - 2: + rule-width stub, layers
     - 3: + stub to a track, port wires
   * - trunk share at the rule's width
     - 99.75% of 259,656 um
     - 99.97% of 264,197 um
     - 99.97% of 265,676 um
     - 99.99% of 265,658 um
   * - on Metal2, on Metal3
     - 295.1, 239.4 um
     - 5.0, 34.0 um
     - 9.2, 21.1 um
     - 3.8, 19.6 um
   * - single width on Metal4, Metal5
     - 110.6, 5.6 um
     - 36.5, 6.4 um
     - 36.5, 5.1 um
     - 2.5, 4.4 um
   * - other layers
     - none
     - 6.3 um on TopMetal1
     - none
     - none
   * - spacing failure lines
     - 96
     - 85
     - 9
     - 9
   * - nets routed again
     - n/a
     - 1,794
     - 2,065
     - 2,070 (2,375 differ)

Attempt 1 left single width at the clock gates, where the router draws the
wire off the track grid at single width until it reaches a track, and single-width
Metal4 patches on the stacks for the cut's minimum area, and one net
found TopMetal1 because the database does not keep the tree stage's layer
range. Attempt 2 sourced the layer hook again and ended each stack in a
0.42 um Metal4 stub at the rule's width. Attempt 3 ends the stub on a Metal3
track and covers each clock port's pin with a rule-width wire out to the next
track, since the router tapers a wire over the pin that it joins. Attempt 3
is release 1.1.

What stays open
---------------

The trunk report on release 1.1 (``runs/trunk_report.txt``) finds 99.99% of
265,658 um at the rule's width, with 30.3 um off it in 114 pieces
(``runs/trunk_causes_1_1.rst``). None of them stands at a pin's stack any more.

- 19.6 um on Metal3 and 3.8 um on Metal2 in eight detours of 0.5 to 3.4 um
  between two Metal4 points, away from the pins, where nothing of another net
  is left in the final route.
- 83 single-width pieces of 0.03 um on Metal4 where the router's wire joins a
  clock gate's stub, 2.5 um in all.
- 4.4 um of single width on Metal5 in 20 short pieces at Via4 turns, 0.03 to
  1.3 um long, none near a pin.

These are the router's own pieces, and no attempt is left, so the ``trunk``
row stays with this figure.

The stubs leave 1,856 dead ends of fixed wire, which the router reports and
does not count as violations, where its own wire joined the stack below the
stub's end. The sign-off's routing check judges them on the final GDS.

Drawn spacing
-------------

The trunk report now measures the drawn spacing as well
(``scripts/trunk_spacing.py``). For every Metal4 and Metal5 wire, via pad and
patch of a trunk net it finds the nearest shape of another net on the same
layer (wires, vias, power straps and their vias, ports, and the macros' pins
and obstructions) and needs the larger of the rule's 0.42 um and the LEF's
spacing table at the parallel run length. On the bad case it fails on a
signal wire 0.30 um beside the trunk and on a power stripe 0.35 um above it.

=======================================  =====================  =====================
figure                                   run M                  release 1.1
=======================================  =====================  =====================
Metal4 segments checked, below 0.42 um   6,981, 2 (tapered)     12,855, 6
Metal4 via pads, patches below           2, 94 (all tapered)    1, 0
Metal5 segments checked, below           5,430, 2 (tapered)     7,741, 6 (tapered)
worst gap at the rule's width            0.440 um, met          0.216 um
=======================================  =====================  =====================

In run M only tapered pieces at the pins came closer than 0.42 um. In release
1.1 six of the ECO's rule-width stubs have a rerouted signal net 0.216 um
away, and six tapered Metal5 pieces lie 0.335 um from a VDD strap. The router
holds its own rule-width wires to the rule's 0.42 um, but a fixed wire of a
non-default-rule net only to the default 0.21 um. A second trial with routing
obstructions beside every stub kept the neighbours off but pushed the trunk
itself off its rule (96.77%), so it was dropped. The six stubs stay listed in
the ``trunk`` row.

Release 1.2: the last pieces
----------------------------

The routed stage now ends with a trunk repair after the ECO.
``scripts/trunk_repair.py`` reads the DEF of the ECO's result
(``5_4_trunk_eco.odb``), finds every off-rule piece of the trunk, redraws it at
the rule as fixed wire and lists the other nets within 0.42 um of a redrawn
piece or of an ECO stub. ``flow/trunk_repair.tcl`` writes the redrawn trunk
nets, removes the wires of the listed nets and routes only those again. For
that route it puts keep-outs in a band from 0.42 to 0.63 um round the guarded
trunk shapes and takes them out again before the database is written, so the
blockages of the design do not change. The trunk itself is not routed.

On the ECO's route of release 1.1 the 114 pieces fall into five groups by
what the DEF shows at each of them:

=====================================  ======  ========  ===============================================
group                                  pieces  um        cause
=====================================  ======  ========  ===============================================
Metal4 joins at clock gate stubs       83      2.49      the gate's stack sits 0.03 um off the Metal3
                                                         track, and the router's rule-width wire ends on
                                                         the track and joins the stack point at single
                                                         width
Metal5 joins at Via4 turns             24      1.27      the router starts the rule-width wire up to
                                                         0.19 um past the via and joins the via at single
                                                         width. Most of these joins would stand 0.35 to
                                                         0.42 um from a power shape at the rule's width
Metal5 steps beside power via stacks   5       3.12      the trunk's Metal5 track runs into a power via
                                                         stack (Metal5 pad 1.93 x 0.62 um), and the
                                                         router steps round it at single width
Metal2 and Metal3 detours              10      23.40     in four nets the router leaves a stack from its
                                                         Metal2 or Metal3 landing, where the stub points
                                                         away from its wire. In the other five it joins
                                                         two Metal4 points over Metal3
ECO stubs beside a signal net          6       n/a       the router holds fixed wire of a net with the
                                                         rule only to the default 0.21 um, and left
                                                         signal nets 0.216 um from six stubs
=====================================  ======  ========  ===============================================

The counts are paths of the DEF, so the report's 20 Metal5 pieces are 29 here
and its eight detours are ten runs in nine nets. The six tapered Metal5
pieces at 0.335 um from VDD belong to the steps of the third group.

Each group has its own redraw. At a clock gate the stub now starts where the
router's wire ends, on the track, with its end extension shortened by 0.03 um,
so its metal is the same as before. At a Via4 turn the rule-width wire takes
over the join, from the via's centre, with the end extension that it had
(18 joins), or the join is widened where nothing stands within 0.42 um (6). A
step beside a power via moves away from it by one Metal4 pitch (0.48 um) with
the Metal5 wires that meet its ends, and a Metal4 wire and Via4 at its end
follow. A detour goes up to Metal4 where it runs upright or steps by up to
0.96 um, and to Metal5 between two new Via4s where it runs farther. A redraw
that would come within 0.42 um of power, a pin or another trunk net is not
made.

Two attempts, each on the whole design, on the ECO's route of the build at
4739dfd with the router on eight threads, the repair stage on four:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - 1: keep-outs from 0.21 um
     - 2: keep-outs from 0.42 um, steps moved
   * - trunk share at the rule's width
     - 99.99% of 265,658 um
     - 99.91% of 266,596 um
     - 99.996% of 265,659 um
   * - off the rule on Metal2, Metal3
     - 3.78, 19.62 um
     - 90.66, 142.95 um
     - 7.17, 3.36 um
   * - single width on Metal4, Metal5
     - 2.49, 4.39 um
     - 1.19, 7.46 um
     - 0.67, 0.45 um
   * - worst gap at the rule's width
     - 0.216 um (nine failure lines)
     - 0.330 um (four failure lines)
     - 0.420 um, met (none)
   * - other nets routed again
     - n/a
     - 11
     - 13, and 2 that the router moved
   * - router violations
     - 0
     - 266 left after 14 rounds
     - 0
   * - repair stage, wall time
     - n/a
     - 32 s
     - 6 s

In attempt 1 the keep-outs began at the default spacing, 0.21 um from the
trunk. The router holds the trunk's own wires 0.42 um from an obstruction, so
it counted the band as violations, and it tore up the routed parts of the
redrawn nets near it and drew new Metal3 detours (``clknet_leaf_10_clk`` went
back to Metal3 beside its stack). Attempt 2 starts the band at 0.42 um and
leaves out of it the trunk's own wires with 0.42 um round them, and it moves
the five steps off the power via stacks. It redrew 119 of the 121 pieces and
routed clean.

Attempt 2 then ran again with ``make gds LAYOUT_THREADS=8`` at commit 0d1d6e1.
The changed make rule reran every layout stage from the synthesized netlist,
which took 4 min 20 s (peak 2.4 GB).
The repair stage added about a minute to the routed stage, most of it for
reading the DEF. Its figures are those of attempt 2 to the last digit. The
trunk report of that build::

   Metal2     0.20 um wide          7.17 um    0.00 %
   Metal3     0.20 um wide          3.36 um    0.00 %
   Metal4     0.20 um wide          0.67 um    0.00 %
   Metal4     0.40 um wide     119762.15 um   45.08 %
   Metal5     0.20 um wide          0.45 um    0.00 %
   Metal5     0.40 um wide     145885.32 um   54.91 %
   Share on Metal4 and Metal5 at the rule's width: 100.00 % (265647.47 of 265659.11 um)
   Metal4   segments     12781   119762.82      0       0.00        0      0.425  0.420
   Metal5   segments      7720   145885.76      0       0.00        0      0.420  0.420

The share rounds to 100.00%, but the report still fails on the 11.6 um, so the
``trunk`` row stays in ``signoff/pending``. ``make compare-eco`` passed (only
the routing of 2,382 regular nets differs from the repaired route), and
``make check-trunk-case`` still rejects its bad case. The router reported no
violation after the ECO or after the repair.

What is left
------------

Two detours were not redrawn. ``clknet_4_1__f_clk`` runs 2.94 um on Metal2
under a Metal4 column held by ``clknet_0_u_lane_1__lane_u_levinson__00093_``,
and ``clknet_0_u_lane_1__lane__0857_`` runs 3.36 um on Metal3 where Metal4 is
held by ``clknet_0_u_lane_1__lane__0853_`` and Metal5 lies 0.27 um from a VDD
strap. Both need another trunk net moved.

The other 5.3 um are new. The router drew them in three redrawn nets
(``u_reg._0141_``, ``clknet_leaf_4_clk`` and
``clknet_0_u_lane_1__lane__0860_``), as Metal2 steps and single-width joins in
place of wire that the repair had kept as routed. The router's check of the
redrawn design before its route, run once on four threads, shows why. Where a
detour left a stack from its Metal2 or Metal3 landing, the detour's wire also
gave that landing its minimum area, and the stack has no patch of its own
there, so the landing fails the minimum area rule (three stacks) once the
detour is gone. Beside the moved step of ``clknet_0_u_lane_1__lane__0860_`` a
0.02 um patch of the old join is left, which fails the minimum width. The
router mends these by routing the nets again. The next change is to give such
a landing the ECO's own minimum-area patch, to drop the patch of a moved join,
and to write every path of a redrawn net as fixed wire. It was not tried,
because both attempts were spent.

Not checked on this build: timing, skew, the sign-off checks, the kit's DRC
deck and the GDS beyond its being written.
