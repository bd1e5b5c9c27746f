Antennas across the lane's edge
===============================

The four-lane top used to place an ``sg13g2_antennanp`` at every lane input
and beside every gate that a lane drives, 716 in all, on the belief that the
lane's abstract carries no antenna values. It does. The abstract that the
layout tool writes from the routed lane gives every signal pin its gate area,
its diffusion area, and the lane's wire and cuts by layer, and a recount from
the routed lane's DEF and the kit's LEFs (``scripts/lane_antenna.py``, run by
``make lane-view-checks``) matches it on all 179 pins. So we removed the
blanket diodes from the top's global route and left the antennas to the
router's own repair, which was already on at global and detailed route.

The first route without the diodes passed the router's check and failed the
sign-off's ``antenna`` item on one net::

   net8475 on Metal4 at u_glrt.u_lane[1].lane/ld_smp[28] (ratio 205.83, at most 200.00)

The abstract gives each input's gate area on the layer at which the lane's
wire joins the gates to the pin, Metal5 for ``ld_smp[28]``. The router reads
it there, so at Metal4 it saw no gate on that net, and at Metal5 it saw the
top driver's diffusion too (ratio 181.75 against an allowed 28,272). The
sign-off's check takes the gate area on the pin's own layer whatever layer is
named, and so counts the gate from Metal3 up. The stricter copy of the kit's
antenna deck found nothing in that layout's merged GDS, so the miss was one of
reading, not of the wafer. We now ship the abstract with each input's gate
area moved onto the pin's own layer (93 of 134 inputs change), which is the
earliest the gates can join and is safe for both readings. The router then
repaired that net as well, and the sign-off passed.

.. list-table:: Top after route, from the main build of 071d3b6 (before) and ``make lane-gds lane-views l4-gds`` at 6603b8a (after)
   :header-rows: 1

   * - figure
     - blanket diodes
     - gate area on the joining layer
     - gate area on the pin's layer
   * - antenna diodes at the top
     - 716 at the lanes' pins
     - 0
     - 6, placed by the detailed router's repair
   * - the router's antenna repairs (global route; detailed route; trunk ECO)
     - 14 nets; 92 jumpers; 4 jumpers
     - 9 nets; 136 jumpers; 6 jumpers
     - 10 nets; 138 jumpers and 6 diodes; 8 jumpers
   * - the flow's ``check_antennas`` after global and detailed route
     - 0 nets
     - 0 nets
     - 0 nets
   * - sign-off ``antenna`` (``--only antenna``)
     - pass, 0 nets
     - fail, 1 net (above)
     - pass, 0 nets
   * - stricter antenna deck on the merged GDS
     - no marker
     - no marker
     - no marker
   * - router violations, unrouted and open nets (``make l4-route-report``)
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - sign-off ``slack``, worst setup and hold
     - +0.580 ns (slow), +0.100 ns (fast)
     - not run
     - +0.950 ns (slow), +0.117 ns (fast)
   * - edges over the adjusted capacity at global route, first route and last
     - 2, none reported
     - 2, 9
     - 2, 9

The worst setup path in both sign-off runs ends at ``u_glrt.u_lane[3].lane/rst_n``,
whose net carried a diode at each lane, and gains 0.37 ns without them.
Every edge over the capacity has free tracks, and the detailed router leaves no
violation. The incremental route of the routed repair reports 21 edges over,
against 1 before.

The stricter deck is the kit's ``antenna.drc`` with a diode counted only
above 0.16 um2, as ``signoff help closing`` gives it, run with KLayout on four
threads in 32 minutes a GDS. Its copy lay under ``/tmp`` and is not kept. It
finished every rule on all three GDS files and wrote no marker, so it was not
seen to fail on this design, and a net that it should flag was not tried.

Not checked: the abstract's side areas (``ANTENNAPARTIALMETALSIDEAREA``) and
its cumulative ratios (``ANTENNAMAX*CAR``) are shipped as written and not
recounted. The diffusion at a lane output stays on the layer that joins it,
which the router honours and the sign-off's check does not, so for outputs the
sign-off reads the lane as protected earlier than it is. The stricter deck on
the merged GDS covers both. The row ``l4_global_route`` in ``signoff/pending``
still gives the 2 edges of its own run.
