Four-lane derivative, first routed pass
=======================================

Both levels of the derivative went to GDS and through the whole sign-off in
this pass. The lane was built first, its views were written from the routed
lane, and the top was built against them. Every figure comes from the
build of 6c86dc8 with eight layout threads. The lane's layout there is the
one that 543d66f built, and a clean clone rebuilt its DEF and netlist
byte for byte (the GDS differs only in its time stamp). The lane's own record
is ``runs/lane_routed.rst``.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - time, peak memory
   * - ``make signoff-lane``
     - SIGNOFF PASS, 27 checks passed (``runs/signoff_lane.txt``)
     - 9.8 minutes, 5.5 GB (10.6 minutes, 5.4 GB at 543d66f)
   * - ``make signoff-l4``
     - SIGNOFF FAIL, 28 checks passed, ``drc`` failed and ``mutants`` open
       (``runs/signoff_l4.txt``)
     - 41.0 minutes, 10.7 GB

The top's ``drc`` passes the kit's main rules and fails three density rules of
the merged die. TopMetal2 has 0% against 25% (TM2.c), as in the block, since
the layer is the chip's. Metal2 and Metal3 have 34.50% and 34.82% against 35%
(M2.j, M3.j). Inside each lane's outline, where the lanes cover 60% of the die,
the lane's metal and fill reach only 30.41% and 31.03% (the SRAMs 37.35% and
41.01%, the top's own part more). The lane packs 78% of its core after routing,
and its fill keep-out took 20,088 of 220,579 shapes near its trunk and ports,
so the lane's Metal2 and Metal3 fill must grow in the next pass. Both misses
now stand in ``signoff/pending`` with these figures. The run was not repeated
with them listed, so its verdict stays FAIL.

.. code-block:: text

   FAIL  drc          3 of 6 items passed, 2453 s
     fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
     fail rule/M3.j: 1 of '5.17. M3.j: Min. global Metal3 density [%]: 35.00.'
     fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: tool: ...]
   PASS  levels       1 of 1 items passed, 0 s

The top's first run (without the kit's density rules) passed every check but
two. ``mutants`` stays open at 25 of 30, as listed, and ``lvs`` found no
passing lane run to show that the lane inside is clean. A measures run had
started the lane's sign-off by mistake beside it, which emptied the lane's
run folder. The measures' step list shared its name with that of
``make signoff-derivative``, and the two now have names of their own. The
lane's sign-off was run again (PASS) ahead of the top's second run. That run
also checks the kit's density rules on the merged GDS, which holds the lanes'
fill, so the lanes' density is judged there. The lane's configuration leaves
``density`` off for that reason.

The top
-------

The top's layout went from its floorplan to the merged GDS in 1 minute 43 seconds. Its
synthesis against the routed lane's slow view gave 35,533 cells (35,168 against
the placed view in part 1). The tree builder read each lane's insertion delay
from its view. With the placed lane's views, whose clock pin carried the whole
lane's clock net as 6.7 pF under ideal clocks, the tree came out 36 levels deep,
so only the routed views serve.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - global route
     - 2 edges 1 track over the adjusted capacity, each with free tracks, at
       (2541.6, 763.2) and (2635.2, 763.2) um, listed as ``l4_global_route``
   * - antennas across the lanes' edges
     - 716 diodes at lane inputs and at the gates that lanes drive
   * - routed repair
     - setup +1.072 ns and hold +0.061 ns at first, 6,740 hold buffers, then
       +1.068 and +0.153 ns
   * - trunk ECO, trunk repair
     - 1,746 of 1,746 pins with a via stack, 53 of 57 off-rule pieces redrawn
   * - router violations
     - 0 after each detailed route, no unrouted or open net
       (``make l4-route-report``)
   * - fill
     - 611,580 shapes, 20,282 taken out near the 16 macros (lanes and SRAMs),
       329 trunk nets and 382 port pins
   * - sign-off figures (first run)
     - 56,572 cells, setup +0.580 ns, hold +0.100 ns, skew 0.299 ns over the
       top's own registers, 212.5 mW with the lanes' 41.31 mW each, drop
       0.337% from ideal TopMetal1 pins

Metal2 and Metal3 take a global-route adjustment of 0.15 at the top. After
the tree and about 1,200 hold buffers, the nets between the south and north
halves crowd the gaps of the middle macro row, where only Metal2 and Metal4
run upright, and the block's 0.65 left 5 of 15 Metal2 tracks a gcell there.
The adjustments of 0.3, 0.2 and 0.15 left 17, 4 and 2 edges over. Partial
placement blockages in the passages made it worse (134 and 144 tracks).

Measures across the levels
--------------------------

``make derivative-measures`` ran on the routed levels of 7d60821, whose
final netlists, SPEFs and DEFs are those of 6c86dc8 byte for byte
(``doc/derivative_measures.rst``, excerpts in ``runs/derivative_measures.txt``).

.. list-table::
   :header-rows: 1

   * - measure
     - figure
     - limit
   * - flat timing, slow corner
     - setup +0.500 ns func, +1.073 ns shift, hold +0.428 ns
     - met
   * - flat timing, typical and fast
     - setup +2.373 and +2.887 ns func, hold +0.269 and +0.160 ns
     - met
   * - flat skew of ``core_clk`` (late arrivals)
     - 0.487 ns slow, 0.309 ns typical, 0.223 ns fast
     - 0.6 ns
   * - flat skew of ``reg_clk``
     - 0.216 ns slow
     - 0.6 ns
   * - static drop, lane from its pins
     - 0.068% VDD, 0.065% VSS
     - 1.5%
   * - static drop, top to the lanes' pins
     - 0.230% VDD, 0.252% VSS
     - 1.5%
   * - static drop, both together
     - 0.298% VDD, 0.317% VSS
     - 3%
   * - clock trunk at the rule
     - 99.771% of 442,944 um, one spacing miss at each level
     - all, open (``derivative_trunk``)
   * - utilization as the outline counts it
     - 71.02% after routing (62.14% at the floorplan), lane packing 78.12%
     - figures
   * - scan flush
     - 16 chains, 37,098 flops, each broken copy fails only its own chains
     - every chain

At the slow corner the lanes' registers are clocked 2.047 to 2.317 ns, the
top's 2.300 to 2.534 ns and the SRAMs 2.280 to 2.381 ns, so the tree built
against the lanes' insertion delay lines the three groups up within 0.49 ns.
An earlier estimate of the same from the lanes' views (``make l4-arrivals``)
read 1.199 ns. It took the lanes' insertion at the ends of the view's table
rather than at the pin's slew, and it counted the ``reg_clk`` registers with
``core_clk``'s. It was never judged and had no bad case, so it has since been
removed, and the flat skew stands for it.

The drop takes 29.75 mW a lane and 60.80 mW for the top's own part, the
two-lane block's sign-off power split by instance. Every level and the sum
stay within their limits up to 5.9 times that power.

CI
--

CI now takes both levels through detailed routing, fill and GDS with the
measures. ``.ci/run`` passed in a fresh clone of 65d09b5 with an empty home
folder in 712 s (11.9 minutes), and again in a fresh clone of 442d20d in
1,087 s (18.1 minutes), each time with the top's sign-off running beside it.
In the second run the derivative's lane took 18.1 minutes and set the
total. A last run in a fresh clone of 33b0b9e, with nothing beside it, passed
in 866 s (14.4 minutes), 856 s of them in the derivative's lane.

Open and unchecked
------------------

- The merged die's Metal2 and Metal3 density (``jarvis_glrt_l4:drc:rule/M2.j``,
  ``rule/M3.j``) and TopMetal2 (a ``tool:`` row).
- ``mutants`` of the top at 25 of 30 (``jarvis_glrt_l4:mutants:all``).
- The trunk at both levels (``derivative_trunk``) and the top's global-route
  overflow (``l4_global_route``).
- The lane's route report passes a router violation only while
  ``signoff/pending`` lists it as ``glrt_lane:route``, a key the sign-off
  would refuse, so a violation there can never pass. It has none.
- The lane's port arcs are compared with its own timing in one arc, not swept
  as the block's are.
- The drop's power is an assumption from the two-lane block, and the flat
  skew and flat timing read one extraction for every corner.
- The top's global-route gate has no bad case.
