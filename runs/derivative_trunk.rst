Clock trunk of the derivative
=============================

The first routed pass of the derivative left 99.771% of its 442,944 um of
clock trunk on Metal4 and Metal5 at the rule's double width, with one spacing
miss at each level (``make derivative-measures``, build of 7d60821). The lane
had 99.70% and the top 99.99%. This pass found the lane's cause in its Metal4
straps and made three changes, each judged at the stage where its cause
arises. Every figure below comes from builds in one build folder with four
layout threads. The final figures are those of the build of 707b888, whose
lane DEF and GDS are byte for byte those of c245fdc, f05e7da and 0e96945.

Trunk pins under the lane's Metal4 straps
-----------------------------------------

The trunk ECO (``scripts/trunk_stacks.py``) gave a via stack to 1,303 of the
lane's 1,468 trunk pins:

.. code-block:: text

   trunk stacks: 1303 of 1468 pins, 165 without a clear point, 393 other nets to reroute

We placed every pin left without one against the lane's Metal4 straps, read
from the repaired DEF. Of the 164 cells (one has two such pins), 145 have the
pin under a strap and 19 within 0.5 um of one. They are 107 ``sg13g2_buf_8``,
45 ``sg13g2_buf_16`` and 12 ``sg13g2_slgcp_1``.

A stack ends in a rule-width Metal4 stub, which must stand 0.42 um from a
strap. A 1.6 um strap therefore shadows 2.84 um of stub positions, and a pair
5.68 um of every 50.4 um, which is 11% of the lane and the share of pins that
lost their stack. Those pins kept the router's path, which drops to Metal2 and
Metal3 beside the strap, and the next attempt shows that this was most of the
lane's 252.02 um off the rule.

Attempt 1, tree cells slid out of the shadow
--------------------------------------------

The tree stage (``flow/cts.tcl``) now reads the vertical Metal4 straps, and
for each tree cell on the trunk checks whether every trunk pin has a Metal1
shape that takes a Via1 pad on a Metal4 track clear of the straps. A cell that
fails is slid along its row, one site at a time in either direction, to the
nearest free site where it passes. Then all tree cells on the trunk are fixed
and the design is legalized around them. The first version also counted the
horizontal bars of the ``buf_16`` output, which are too low for a Via1 pad,
and left 20 outputs without a stack. With the pad's height checked as well:

.. code-block:: text

   1215 tree cells on the trunk fixed, 163 of them moved clear of the Metal4 straps
   trunk stacks: 1468 of 1468 pins, 0 without a clear point, 496 other nets to reroute

The lane's trunk rose to 99.963% of 86,211 um, with 31.83 um off the rule,
and the router reported no violation. Two Metal4 segments of the router came
0.216 um from other nets, in ``_0851_`` and ``clknet_leaf_2_clk``.

Attempt 2, the block's trunk repair at the lane
-----------------------------------------------

The trunk repair had been left out of the lane because it drew Via4 turns
beside the Metal5 straps that broke cut spacing. With a stack at every pin,
its pieces are now the router's joins to the stubs and a few detours, and it
runs in the lane's route stage as in the block's (``tools/lane.mk``). It
redrew 21 of 26 pieces, the lane's trunk rose to 99.972% and both spacing
misses went. The router reported no violation, and the lane's sign-off items
below pass on this layout.

The top was rebuilt against the new lane. Its global route now ends with no
overflow, and the router then writes no congestion report, which the top's
global-route gate had taken for a failed route. The gate now reads the log's
final congestion table in that case (``tools/l4.mk``). The top reached
99.995% of 105,222 um with one spacing miss left:

.. code-block:: text

   trunk net clknet_0_u_glrt_u_reg__0133_ has 1 via pad on Metal5 (tapered) closer to another
   net than required, worst 0.275 um to power VSS at (2060.358, 703.995), 0.420 um required

Attempt 3, tapered Via4 turns near power
----------------------------------------

At that point the router had turned up to Metal5 on a tapered Via4 beside the
end of a VSS strap, with a short tapered join to its rule-width wire. The
repair redrew the join at the rule but left the via, whose Metal5 pad reaches
0.145 um past the wire's end. The repair (``scripts/trunk_repair.py``) now
redraws a tapered Via4 at either end of a piece with it, so that the pad is
held to the rule's spacing as well. Where the pad is too near power, the turn
moves along the Metal5 run by one to three Metal4 pitches, on a Metal4 jog.
Here it moved one pitch (0.48 um), and the top's last spacing miss went. The
lane's repair is unchanged by this. A later fix lets two pieces that meet at
one such via both redraw it, which changed neither level's redrawn nets.

The top's route report then failed on the repair's own route, with 4
violations left:

.. code-block:: text

   Violations left: 2 Cut Short on Via4, 2 Metal Spacing on Metal5.

Both sites were Metal5 steps of 0.07 um that the repair took down to Metal4
between two Via4s, whose cuts then overlapped. The old script chose the same,
so the faults came with the top's new route, not with attempt 3. The repair
now takes a step down to Metal4 only where it is at least a cut and the cut
spacing long (0.41 um). The two steps move off the power via instead, as the
block's do, and both route reports pass.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - build
     - lane at the rule
     - top at the rule
     - both levels, four lanes
     - spacing misses (lane, top)
   * - 7d60821, before
     - 99.706% of 85,667 um
     - 99.995% of 100,277 um
     - 99.771% of 442,944 um
     - 1, 1
   * - dcce216, attempt 1
     - 99.963% of 86,211 um
     - not built
     - not measured
     - 2, not built
   * - c245fdc and b05b028, attempt 2
     - 99.972% of 86,220 um
     - 99.995% of 105,222 um
     - 99.977% of 450,102 um
     - 0, 1
   * - f05e7da and 0e96945, attempt 3
     - 99.972% of 86,220 um
     - 99.995% of 105,222 um
     - 99.977% of 450,102 um
     - 0, 0
   * - 707b888, short Metal5 steps
     - 99.972% of 86,220 um
     - 99.996% of 105,199 um
     - 99.977% of 450,079 um
     - 0, 0

The lane's trunk grew by 553 um, from the slid cells and the stubs. The top's
tree was built again on the new lane views, so its trunk differs in length and
net count (305 nets against 329).

What is left
------------

The lane keeps 24.36 um off the rule in six nets, 97.44 um over four lanes:

- Four detours on Metal2 and Metal3 (``clknet_0__0859_``, ``clknet_0__0862_``,
  ``clknet_0_u_levinson__00087_``, ``clknet_0_u_levinson__00090_``, 18.9 um)
  lie in two hubs of the tree, round the bank gates' root buffers near
  (1.50, 0.46) mm and ``u_levinson``'s near (1.39, 0.32) mm. Every way of
  redrawing them on Metal4 or Metal5 crosses another trunk net's wire, which
  the repair does not move.
- ``clknet_2_1__f__0861_`` runs 3.36 um on Metal3 along a row under a Metal5
  VSS strap, where Metal4 is held by ``clknet_2_2__f__0854_``.
- ``clknet_0_u_levinson__00094_`` has 2.10 um at single width near
  (1407.4, 468.3) um. The repair was not given that net, yet its route drew
  that part again, and we did not find why.

The top keeps 4.23 um off the rule in two Metal2 steps (2.52 um and
1.71 um), in nets that the repair redrew and that its router then routed
again. This is the cause that the block's record gives (``runs/trunk.rst``,
What is left), where a removed detour leaves a stack landing without its
minimum area.

The hubs need the tree's root buffers spread, or the repair allowed to move
another trunk net, and the redrawn nets need the landing patches and fixed
wire that ``runs/trunk.rst`` proposes. None of these was tried, since the
three attempts were spent, so ``derivative_trunk`` stays in
``signoff/pending`` with these figures.

Checks on the final layout
--------------------------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run signoff/glrt_lane.toml --only grid,placement,routing,antenna,ir,slack``
     - all six pass; setup +0.415 ns (slow, func), hold +0.069 ns (fast),
       drop 0.068% (0.81 mV), 0 router violations
   * - ``signoff run signoff/glrt_lane.toml --only drc,lvs``
     - both pass, the kit's extra rules and density left out as the lane's
       configuration sets
   * - ``make derivative-measures``
     - all six pass with ``derivative_trunk`` and ``derivative_skew`` listed;
       flat setup +0.526 ns and hold +0.092 ns, skew 0.682 ns slow (over
       the limit), 0.438 ns typical and 0.317 ns fast, utilization 70.73%,
       drop 0.32% summed over the levels, 16 scan chains flushed
   * - ``make lane-route-report``, ``make l4-route-report``
     - both pass, no violation left in any detailed route, no unrouted or
       open net

The lane's setup slack was +0.518 ns and its hold slack +0.085 ns in the lane's
first routed record (``runs/lane_routed.rst``). Setup is 0.10 ns lower now,
and every corner is still met.

The flat skew at the slow corner failed at 0.682 ns. The top's tree was built
again against this pass's lane views and reaches the four lanes' clock pins
up to 0.31 ns apart (lane 2 earliest, lane 1 latest), while each lane spreads
0.211 ns inside and the top's registers come last at 2.715 to 2.900 ns. The
build of 7d60821 spread 0.49 ns. We did not find the cause in the top's tree,
and the miss stands in ``signoff/pending`` as ``derivative_skew``.

Not run: the top's sign-off, the whole sign-off of either level, and the
two-lane block's flow. The block and the top draw no vertical Metal4 straps,
and the top's tree stage log shows that the new step did nothing there. The
repair's changes act only on tapered Via4s at the ends of its pieces and on
Metal5 steps shorter than 0.41 um. On the block's release route the trunk
report found no via pad off the rule's spacing and the router no cut short,
so we expect the same ways there, with such vias written as fixed wire of the
rule. That was not run.
