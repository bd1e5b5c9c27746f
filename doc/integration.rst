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

In shift the tester runs ``clk`` and ``reg_clk`` in step. It may change
``scan_en`` between shift and capture in any cycle, as long as it drives it,
like ``scan_in[i]``, within 10 ns (a quarter of the 40 ns period) of the clock
edge. The shift mode's constraints time the change before the next capture
edge at every flop of both clocks. On run K the enable reaches its farthest
flop 8.75 ns after the port at the slow corner.

Hand-off views
==============

``make views`` writes the views of the routed block into ``build/views``: the
GDS, the LEF abstract, a Liberty timing model for each corner (the slow one
with the long-life grade in force), the netlist, the parasitics as SPEF and
the constraints. The slow corner's Liberty is the one to time the chip with
under the long-life grade.
