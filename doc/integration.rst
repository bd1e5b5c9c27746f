=================================
Jarvis-GLRT integration notes
=================================

Jarvis-GLRT is delivered as one hardened block, ``jarvis_glrt``, that sits in a
4.5:1 strip between the pulse compressor to the south and the plot extractor to
the north. These notes give what the chip must provide around it. The ports,
registers and protocols are in the interface document, and the function and
the floorplan in the specification.

Outline and pins
================

The die is 4941.60 by 1111.32 um. Every signal pin is on Metal2 (south and
north edges) or Metal3 (west and east edges), at the sides that the
specification's pin table gives. The block uses every layer up to TopMetal1
and leaves TopMetal2 to the chip. Nothing of the chip may be routed on
TopMetal1 or below over the block.

Supplies
========

The block has one supply, ``VDD`` at 1.2 V, and one ground, ``VSS``. Its supply
pins are vertical TopMetal1 straps, 2.2 um wide, that run the full height of the
core. Each net has a strap every 75.6 um, with the first ``VSS`` strap centred
17.92 um and the first ``VDD`` strap 55.72 um from the west edge of the die.
The LEF abstract gives every strap.

The chip must run horizontal TopMetal2 straps of both nets across the block,
each net at a pitch of 75.6 um or less, with a via stack to every TopMetal1
strap of its own net that it crosses. The static drop analysis of the block
feeds the grid at exactly these crossings, with the ``VDD`` straps at
37.8 um + n x 75.6 um and the ``VSS`` straps at 75.6 um + n x 75.6 um above the
die's south edge. A coarser chip grid must be checked again with the block's
own analysis, because the drop limit of 3% a rail leaves the chip little of
its own.

Clocks and resets
=================

``clk`` enters at the middle of the south edge and ``reg_clk`` on the west
edge. Both clock trees are inside the block, and the timing views give the
latency from each clock pin to the registers. The two clocks are asynchronous
to each other. The chip's clock skew between this block and the stream and
register masters must stay inside the port budgets of the specification.

Each reset must be held for at least 80 ns with both clocks running, as the
specification derives. The reset pins may be asserted asynchronously, and are
released inside the block through synchronizers.

Test
====

``test_mode`` high selects shift: it bypasses the reset synchronizers, and
``scan_en`` then shifts the 16 chains from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 14 run on ``clk`` and chain 15 on ``reg_clk``, both at 40 ns. In
functional use ``test_mode`` and ``scan_en`` must be tied low.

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
clock-to-output. Each clock-to-output arc comes in two groups: the plain group
holds the late times and the group with ``sdf_cond`` the early ones, so a
timer takes the late group for setup and the early group for hold.

The slow model carries the grade, that is a cell derate of 1.1235 late and
0.95 early (the 1.07 end-of-life factor on top of the 5% OCV). A setup arc
holds late data against early capture latency, and a hold arc the reverse, so
no single scale of the model is right. Instead every port arc of the slow
model equals the block's own timing under the grade at the constraints'
operating point (ideal input slew, 0.020 pF on each output), and each slope
of a table carries the derate of the side that it belongs to. For example,
``clk`` to ``det_valid`` rises after 2.81 ns late and 2.33 ns early, against
2.51 and 2.45 ns without the grade. Away from that point the tables keep the
shape that the layout tool wrote: at 0.2 ns input slew and 0.1 pF the register
port outputs come out up to 3.7% later in the model than in the block's own
timing. That is pessimistic for setup but optimistic for hold by up to
0.13 ns (``reg_rdata[7]`` early, 3.75 against 3.62 ns), so hold at the chip on
heavily loaded register port outputs must be judged with flat timing rather
than with the model. The chip must not derate the
block's arcs a second time. Where its constraints derate every cell, they
must exclude the block, for example with
``set_timing_derate -cell_delay -late 1.0 [get_lib_cells jarvis_glrt]`` and the
same for ``-early``.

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
corner, written without the sign-off's helper file. The design's own
constraints count each port budget from the clock arrival at a reference
register inside the block. In the hand-off file that arrival is folded into
the number, since the chip sees the clock at the port: an input budget grows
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
slow arcs     each port arc within 1% of the block's own      ``arcs.txt``
              timing under the grade, at two operating
              points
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
