Metal density of the derivative
===============================

The first routed pass of the derivative failed the kit's global density rules
M2.j and M3.j on the merged four-lane GDS: Metal2 34.50% and Metal3 34.82%
over the die, against 35%. The top itself was dense enough (about 40.6% on
both layers outside the lanes), but the lanes cover 60% of the die and reached
only 30.41% and 31.03% inside their outlines.

Cause
-----

The lane packs 78% of its core after routing, so we first suspected the fill
keep-outs. We measured each one on the routed lane of 6c86dc8 by running the
fill stage with it alone. The keep-out of 1.0 um around the clock trunk costs
0.32% of the lane on Metal2 and 0.20% on Metal3, the one around the ports and
the supply straps nothing there (it costs Metal4 and Metal5 3.4% and 2.2 to
4.6%, which stay above 42%). The keep-outs were not the cause.

The drawn metal itself is sparse: Metal2 carries 10.42% and Metal3 14.60% of
the lane. The room left for fill, at the kit's 0.42 um from metal (MFil.c) and
wide enough for a 1.0 um shape (MFil.a1), was 38.9% of the lane on Metal2 and
32.1% on Metal3. The platform's fill took only 20.0% and 16.4% of it, because
it lays its shapes on a fixed pitch from the tile's corner. A shape lands only
where the whole pitch cell is free, and in a routed core most free room is
long gaps of 2 to 4 um between wires on the routing direction, which a fixed
pitch straddles. Turning the shapes along the routing direction changed
nothing, since the tool already does so, and a second pass at an offset added
0.2%.

Fix
---

``scripts/fill_pack.py`` reads the routed DEF with the flow's KLayout
technology and packs Metal2 and Metal3 fill into bands across the routing
direction. In each band it takes the free intervals between the metal's
0.42 um halo and fills each with shapes 1.0 to 5.0 um wide, 0.42 um apart
(MFil.a1, MFil.a2, MFil.b). Bands of 5, 4, 3, 2, 1.5 and 1 um at shifted
offsets follow one another, each on the room that the ones before left. The
script checks spacing, spacing to metal, width and length on its own result
and stops on a fault. A unit test packs a small routed patch and shows the
check failing on three broken shapes. The fill stage
(``flow/fill_keepout.tcl``) draws the packed shapes in place of the
platform's on those layers and cuts them back at the keep-outs, where the
platform's shapes are removed whole. The lane uses it for Metal2 and Metal3.
The top keeps the platform's fill, since it is above 40% outside the lanes.

After packing, the room left on Metal2 where a 1.0 um shape still fits is
1.45% of the lane (0.58% on Metal3), so the packing is close to what the rules
allow on that routing.

Results
-------

Per-layer density of drawn metal and fill, in percent. The die's figures come
from the kit's density deck, in the sign-off's ``drc`` of the build of
6c86dc8 and of the final build of f67ac02 (``make signoff-derivative`` in a
clean clone). The lane's window is the lane's own GDS, which each of the four
windows of the merged die holds unchanged (``scripts/metal_density.py`` on the
merged GDS of 6c86dc8 gave the same figure in all four).

.. list-table::
   :header-rows: 1

   * - layer
     - die before
     - die after
     - lane before
     - lane after
     - the kit's minimum
   * - Metal1
     - 43.91
     - 44.30
     - 42.35
     - 42.87
     - 35
   * - Metal2
     - 34.50
     - 38.57
     - 30.41
     - 37.09
     - 35
   * - Metal3
     - 34.82
     - 40.70
     - 31.03
     - 40.41
     - 35
   * - Metal4
     - 44.21
     - 44.18
     - 42.64
     - 42.53
     - 35
   * - Metal5
     - 47.76
     - 46.91
     - 45.23
     - 43.84
     - 35
   * - TopMetal1
     - 34.71
     - 34.52
     - 36.3 to 36.6
     - not measured
     - 25

In the final build the lane's drawn Metal2 fell from 10.42% to 9.83% and its
Metal3 from 14.60% to 13.44%, because the routed repair now adds about a
fifth of the hold buffers it did (``runs/derivative_hold_grt.rst``), and the
packed fill took the room that this freed. TopMetal1 in a lane's window is
the top's own metal over the lane, which only the merged GDS holds, and
``make l4-density`` was not run on the final build.

The sign-off's ``drc`` on the final build fails only TM2.c, the chip's
TopMetal2, which is a ``tool:`` row (``runs/signoff_l4.txt``). The kit's own
density run (``run_drc.py --density_only``) on the merged GDS of the first
packed build (e70fe22, before the hold and trunk changes) gave Metal2 37.22%
and Metal3 38.85% and also failed only TM2.c. Activ is 35.34% in the final
build, 0.34 points over its minimum, and comes from the cells and fill cells
alone. We did not fill Activ, so this margin is thin and stays as it is.

Timing with the fill as grounded metal comes from ``make
derivative-fill-timing`` in the same run. It is the pessimistic case, since
the fill floats. At the slow corner in func, setup falls by 0.108 ns in the
lane (+0.441 to +0.333), by 0.119 ns at the top (+0.962 to +0.843) and by
0.108 ns flat (+0.280 to +0.172). Hold at the fast corner moves by at most
13 ps, and the flat design keeps +0.002 ns there. Every corner and mode is
still met.
