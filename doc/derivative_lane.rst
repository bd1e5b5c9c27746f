Lane level
==========

The four-lane derivative hardens the lane once, as the level ``glrt_lane``, and
places it four times in ``jarvis_glrt_l4`` (the specification, section
Four-lane derivative). The level is built from the same ``rtl/glrt_lane.sv`` as
the two-lane block, has no parameters and has a single clock, ``core_clk`` on
``clk``. It is tested where it stands, by the top's testbench at four lanes,
with ``dut.u_glrt.u_lane[0].lane`` as the instance whose power it counts.

Port budgets
------------

Every load input lands in a register at the lane's pin edge, and every result
output, ``ld_ready`` among them, comes from one. The top registers both buses
where they leave the dispatch and enter the output stage, in the middle of the
strip. Each bus therefore runs from a register to a register, and its wire is
at most one lane long (1.92 mm in the outline below), because the lanes face
the middle with their pin edge.

We timed that longest bus at the slow corner under the grade
(``make lane-bus-estimate``): 1,920 um of wire at the platform's signal wire
resistance and capacitance (2.07 ohm/um, 0.173 fF/um), cut into four segments
by three ``sg13g2_buf_4`` repeaters.

.. list-table:: Longest top-to-lane bus, slow corner, graded
   :header-rows: 1
   :widths: 60 20

   * - item
     - ns
   * - clock-to-output of the launching register (83 fF of wire)
     - 0.648
   * - three repeaters and four wire segments
     - 1.270
   * - arrival at the capturing register, clock at 0
     - 1.918
   * - setup of the capturing register
     - 0.258

The period is 7.692 ns, of which 7.462 ns are left after the setup
uncertainty. We give each side of the boundary 3.0 ns of outside delay:

* an input (``ld_*``, ``res_ready``) may arrive 3.0 ns after the clock. The
  top needs 1.92 ns to bring it to the lane's pin, so it keeps 1.08 ns for a
  bus that does not run straight, and the lane keeps 4.46 ns to its pin
  register.
* an output (``res_*``, ``ld_ready``) must leave 3.0 ns for the outside. The
  top needs 1.27 ns of wire and repeaters and 0.26 ns of setup, which leaves
  1.47 ns in hand, and the lane has 4.46 ns for its clock-to-output.

Hold is counted from the clock edge (``-min 0.0``) on both sides, so that each
level repairs its own hold against the other's earliest change. The top drives
each lane input from a repeater at least as strong as ``sg13g2_buf_2`` and
places its first repeater on each lane output within about 95 um of the pin, so
that an output sees at most 20 fF (3.5 fF of buffer input and 95 um of wire).
Scan ports get a quarter of the period, as at the top, and in shift every port
gets a quarter of the 40 ns shift period.

.. list-table:: Port budgets of the lane (signoff/glrt_lane.ports.toml)
   :header-rows: 1
   :widths: 30 14 28 28

   * - ports
     - mode
     - input delay, min and max
     - output delay, min and max
   * - ``ld_*``, ``res_*``
     - func
     - 0.0 and 3.0 ns
     - 0.0 and 3.0 ns
   * - ``rst_n``
     - func
     - 0.0 and 3.846 ns
     -
   * - ``scan_in*``, ``scan_out*``, ``scan_en``
     - func
     - 0 and 25% of the period
     - 0 and 25% of the period
   * - every port
     - shift
     - 0 and 25% of the period
     - 0 and 25% of the period

The reset ``rst_n`` leaves the top's core reset synchronizer, which releases
it on ``core_clk``. At the lane it is therefore an input of ``core_clk`` like
the buses, and its release is timed by recovery and removal at every lane
flop. The top keeps half the period (3.846 ns) for the synchronizer and its
wire to the four lanes, and the lane's reset tree gets the rest. In shift the
top's ``test_mode`` bypasses the synchronizer, the tester holds the reset
inactive, and the port has the quarter period of every port.

Outline
-------

The lane's core and pin band come from the derivative's outline (the
specification's section Outline of the four-lane derivative), fixed in
``flow/glrt_lane/outline.mk`` (``LANE_CORE_WIDTH``, ``LANE_CORE_HEIGHT`` and
``LANE_PIN_BAND``, in whole sites of 0.48 um and rows of 3.78 um). Two lanes
and a channel of at least 50 um fill the top's core height, and the lanes are
packed at 68%. That gives a core of 1,910.40 by 635.04 um in a die of 1,918.08
by 642.60 um (3.84 um at each side, 3.78 um at top and bottom).

The synthesized lane with its boundary registers (the run record Lane
placement, run 3) counts 44,997 cells and 7,333 registers, and scan twins add
106,817 um2 to its 718,148 um2 of cells (the twin of ``sg13g2_dfrbpq_1`` is
14.5 um2 larger). The scan-ready 824,965 um2 fill 68.0% of the outline's core.

Pins
----

Every signal pin lies on the east edge, the edge that faces the middle of the
strip. The east end's lanes are the same layout mirrored by the top, and the
north lanes are flipped, so every lane counts its pin band from its outer
edge. The top's macro rows cover the rest of the edge, and the pins keep to the
band between them (211.34 to 554.56 um in the outline above). From south to
north the pins come in three groups, each in the order of its bus bits, so that
the wires from the dispatch and to the output stage never cross. The clock pin
divides the band in proportion to the pins on each side.

.. list-table:: Pins on the east edge
   :header-rows: 1
   :widths: 24 56 20

   * - group
     - ports
     - layer
   * - load bus, lowest
     - ``ld_valid``, ``ld_ready``, ``ld_beat``, ``ld_lag_re``, ``ld_lag_im``,
       ``ld_smp``, ``ld_eta``, ``ld_exp``, ``ld_k``, ``ld_range``,
       ``ld_sweep_start``, ``ld_blank`` (128 pins)
     - Metal3
   * - test and reset
     - ``rst_n``, ``scan_en``, ``scan_in[2:0]``, ``scan_out[2:0]``
     - Metal3
   * - clock
     - ``clk``
     - Metal5
   * - result bus, highest
     - ``res_valid``, ``res_ready``, ``res_hit``, ``res_xpow``, ``res_range``,
       ``res_sweep_start`` (42 pins)
     - Metal3

The clock pin sits on Metal5 because the top's trunk reaches the lane along
Metal5 and the lane's own trunk leaves the pin on the same layer, in the free
tracks that the grid keeps at the pin's row.

Power grid
----------

The lane's grid is made of Metal1 rails, vertical Metal4 straps joined to the
rails by stacked vias, and horizontal Metal5 straps joined to the Metal4 straps.
The Metal5 straps are the lane's supply pins, and the top's TopMetal1 straps
land on them where they cross. The top cannot place vias inside the lane, so
without the Metal4 straps nothing would join the rails to the pins.

.. list-table:: Lane grid
   :header-rows: 1
   :widths: 16 22 62

   * - layer
     - width
     - placement
   * - Metal1
     - 0.44 um
     - rails on every row
   * - Metal4
     - 1.6 um
     - a VDD and a VSS strap 4.0 um apart every 50.4 um
   * - Metal5
     - 2.2 um
     - a VDD and a VSS strap one row apart every 16 rows (60.48 um), each
       between two rails, the pairs half a pitch either side of the clock
       pin's row

The floorplan stage checks every rail and strap of VDD and VSS for a path to
the supply pins, with ``check_power_grid``, and stops on the first net that
fails. The check's bad case (``make check-lane-grid-case``) is the grid without
its Metal4 straps: the grid generator then keeps the rails and drops the
Metal5 straps that join nothing, no supply pin is left, and the check stops
the stage.

The Metal4 straps also shape the clock trunk. The trunk ECO lifts every trunk
pin on a straight via stack to a rule-width Metal4 stub, and that stub can
neither sit under a strap nor come within the rule's 0.42 um of one. A strap
and its clearance take 2.84 um, so a pair shadows 5.68 um of every 50.4 um,
and left alone about one trunk pin in nine falls there (165 of 1,468 in the
first routed lane). The tree stage therefore slides each tree cell with a
trunk pin in a shadow along its row, to the nearest site where every one of
its trunk pins has a Via1 point on a Metal4 track clear of the straps, and
then fixes all tree cells on the trunk, so that the later legalizations cannot
push them back. The block and the top have no vertical Metal4 straps, and the
step leaves them alone.

Scan
----

Every flop is swapped for its scan twin after the grid, and after the first
global placement the flops are cut into three bands of equal count from south
to north. Each band is one chain, from ``scan_in[j]`` west along its lower half
and back east along its upper half to ``scan_out[j]``, so both ends lie near
the pins. The top joins lane i chain j into its own chain 3i + j. The lane of
run 3 gives chains of 2,444, 2,444 and 2,445 flops.

Timing views
------------

The top's flow and sign-off read the lane as a Liberty cell and an abstract
LEF. The views are written from the lane's constraints without any
``set_driving_cell`` and without the grade, each corner in a session of its
own. The timing model would otherwise count the clock port's driving cell into
every arc, and with several corners loaded the fast view would take the slow
clock-to-output. The grade is left out because the top's constraints derate
every cell at the slow corner by 1.1235, the lane's Liberty cell as well, and a
graded view would be derated twice (1.262).

``make lane-derate-once`` holds that rule. It times the arc from ``clk`` to
``res_hit[0]`` in the routed lane without the grade, and again at a top that
has the block's ports and reads the block's own constraints, with the lane's
slow view driving ``det_data[0]`` at the same 20 fF. The routed lane's view
gives its clock insertion as a clock tree path, which the top's timer adds to
the lane's arcs only with propagated clocks, so the top is timed that way and
the arc is measured from the lane's clock pin. The top must derate the view by
the grade's late cell derate within 1%, and the ungraded view must match the
lane's own arc within 5%. The second bound covers the timing model's tables
and its clock tree path against the lane's extracted tree, and a graded view
breaks it by the grade's 12.35%. Note that a view written in a session with
the grade in force comes out the same as one without it, because the timing
model leaves derates out. The bad case (``make check-lane-derate-case``) is
therefore the slow view with its delay tables scaled by the grade, as a
hand-off view carries it.

.. list-table:: One lane arc at the top's slow corner, routed lane (build of 6c86dc8)
   :header-rows: 1
   :widths: 40 20 20 20

   * - view
     - lane, ungraded
     - view at the top, ungraded
     - top, graded
   * - ungraded (the lane's views)
     - 2.1081 ns
     - 2.1602 ns
     - 2.4270 ns (1.1235 on the view)

At the lane's placement, with ideal clocks, the same arc was 0.61570 ns in the
lane and 0.69217 ns at the top (1.1242), and the graded bad case 0.77765 ns
(1.2630).

Every other port arc of the three views is compared with the routed lane over
a grid of slews and loads by ``make derivative-lane-views`` (Measures across
both levels, Lane views).
