Measures across both levels
===========================

The sign-off judges ``glrt_lane`` and ``jarvis_glrt_l4`` one level at a time.
The top reads each lane as a Liberty cell and an abstract, so its timing, skew,
trunk, utilization and drop figures stop at the lanes' pins, and the lane's
figures stop at its own. We therefore measure the routed derivative once more
with both levels together. Each measure is a script of ours with a make
target, and ``make derivative-measures`` runs all of them in order on the
final files of both levels (``6_final.v``, ``6_final.spef`` and
``6_final.def``), the lane's views and each level's own sign-off runs of the
power and slack checks. It fails if any measure fails, and a
measured miss passes only while ``signoff/pending`` lists it under the
measure's key.

The results folders default to those of the build's own layouts. Another
build's levels are measured by naming them on the command line, for example::

  make derivative-measures DERIVATIVE_TOP_RESULTS=DIR DERIVATIVE_LANE_RESULTS=DIR LANE_VIEWS=DIR

.. list-table:: The measures
   :header-rows: 1
   :widths: 18 26 36 20

   * - measure
     - target and key
     - what it judges
     - limit
   * - flat timing
     - ``derivative-flat``, ``flat_timing_CHECK_CORNER``
     - setup and hold of the whole design at every corner in ``func`` and
       ``shift``, with the grade and the clock uncertainty, on each corner's
       parasitics as the sign-off forms them
     - no violated endpoint
   * - flat against the levels
     - ``derivative-levels-slack``
     - the flat slack beside each level's own sign-off slack
     - figures only
   * - fill timing
     - ``derivative-fill-timing``, ``flat_timing_fill_CHECK_CORNER``
     - setup and hold of each level (by its sign-off) and flat, with the fill
       as grounded metal, against the same without it
     - no violated endpoint
   * - clock skew
     - ``derivative-skew``, ``derivative_skew``
     - the spread of clock arrivals over the top's registers, the lanes'
       registers and the SRAMs' clock pins, per clock and corner, on the
       same parasitics as flat timing
     - 0.6 ns
   * - lane views
     - ``derivative-lane-views``, ``lane_views``
     - every port arc of the lane's three views over a grid of slews and loads,
       against the routed lane's own timing
     - 1% of the arc or 5 ps
   * - clock trunk
     - ``derivative-trunk``, ``derivative_trunk``
     - every clock net above the final buffer level at the rule's width on
       Metal4 and Metal5, at each level
     - all of it
   * - utilization
     - ``derivative-utilization``, ``derivative_utilization``
     - the outline's count after routing, and the lane's packing
     - figures only
   * - static drop
     - ``derivative-drop``, ``derivative_drop``
     - the drop inside the lane, the drop from the top's sources to the
       lanes' pins, and both added, at each level's sign-off power
     - 1.5% each, 3% added
   * - scan flush
     - ``derivative-scan``, ``derivative_scan``
     - every chain of the flat design shifts a stream through exactly its
       traced length, and broken copies fail
     - all 16 chains

Unless a section says otherwise, the figures below come from ``make
derivative-measures`` at commit b9ad172 on the routed levels of the build of
071d3b6 (excerpts in ``runs/derivative_measures_corners.txt``). From empty
measure folders the whole target took 28 minutes at commit 876c00e, of which
the two power runs and the drop took 12, the sign-off's slack runs and fill
timing 10 and the lane's views 4, and it gave the same figures again.

The closure's final figures come from the same target inside ``make
signoff-derivative`` in a clean clone of f67ac02 (``runs/derivative_closure.rst``,
excerpts in ``runs/derivative_measures_final.txt``).

Parasitics
----------

Flat timing, flat skew and fill timing read each level's parasitics as the
sign-off forms them, not the flow's ``6_final.spef``. The sign-off extracts a
level once from its final DEF with the kit's extraction rules and writes the
slow and fast corners' SPEFs from that one by their unit of capacitance alone
(``*C_UNIT 1.12 PF`` and ``0.88 PF``, resistance unchanged), as its own
``parasitics`` folder shows. ``flow/extract_def.tcl`` extracts each level the
same way, and its nominal SPEF of the lane equals the sign-off's line for line
below the header. ``tools/flat.mk`` keeps them in ``build/flat/parasitics``,
one folder a level, and writes them again only when a level's DEF changes.

The two extractions differ most on the clock. Over the top's 1,364 clock nets
the sign-off's extraction has 5.4 times the wire resistance of the flow's
(766 against 143 kOhm in all) and 18% less capacitance. On the root net
(``clknet_0_clk``, 555 against 148 ohm) most of the difference lies in the
vias of the trunk's stacks, each at 20 ohm a cut. The final netlists also leave out the
antenna diodes that the DEFs hold (716 at the top, 18 in each lane), so the
timer warns that their pins are missing and leaves their few femtofarads out.

Flat timing
-----------

This is ``make flat-final`` (the section Flat timing across the levels) on
the routed levels, each lane instance annotated with the lane's own SPEF of
the corner. ``make derivative-levels-slack`` puts the flat slack beside each
level's own sign-off slack (``signoff run ... --only slack`` at each level,
on the same extraction):

.. list-table:: Worst slack in ``func`` (ns)
   :header-rows: 1

   * - corner, check
     - lane's sign-off
     - top's sign-off
     - flat
     - flat, the flow's extraction
   * - slow, setup
     - +0.518
     - +0.580
     - +0.330
     - +0.500
   * - slow, hold
     - +0.423
     - +0.415
     - +0.350
     - +0.428
   * - typical, setup
     - +2.139
     - +2.290
     - +2.395
     - +2.373
   * - typical, hold
     - +0.227
     - +0.248
     - +0.193
     - +0.269
   * - fast, setup
     - +2.659
     - +2.835
     - +2.911
     - +2.887
   * - fast, hold
     - +0.085
     - +0.100
     - +0.035
     - +0.160

Every corner and mode is met. In ``shift`` the flat setup is +0.982, +3.810
and +5.208 ns at the three corners against the top's +1.933, +4.356 and
+5.555 ns, and hold is as in ``func``. Flat hold is lower than either level's at
every corner, by up to 0.07 ns, and so is flat setup at the slow corner, by
0.19 ns. The slow setup path is the reset bound from the top's reset synchronizer
through lane 3's ``rst_n`` to its compare registers, which neither level sees
whole, since each stops at the lane's pin with the lane's view or its port
budget. The fast hold path is a scan path into the top's estimator
(``held_im[22]``, pin SCD), which the top's own sign-off reads at +0.100 ns or
better. We have not traced where the two part. At typical and fast the flat setup
is better than either level's, because the levels' worst setup endpoints are
port budgets and recovery checks that the flat design replaces with real
paths. The figures from the flow's extraction (last column, build of
6c86dc8) read every corner from one SPEF, which at the slow corner missed
0.17 ns of setup.

Clock skew
----------

``scripts/clock_skew.tcl`` reads both netlists, the top's SPEF and the lane's
SPEF once under each of the four instances, both of the corner (above), with
propagated clocks and the design's constraints at the corner, one session a
corner. For each clock it
takes the rise arrival at every rising-edge register and SRAM clock pin, late
and early apart, and judges the larger of the two spreads (latest minus
earliest) against 0.6 ns. The report splits the arrivals into the top's
registers, each lane's registers and the macros, so a tree that treats the
lanes as early or late sinks shows at once.

The report also gives the worst pair that ``report_clock_skew`` finds, but it
is not judged. That figure sets the late arrival at the launch pin against the
early arrival at the capture pin and adds the setup uncertainty. At the slow
corner the grade derates cells by 1.1235 late and 0.95 early, so a path of
2 ns to a sink differs by about 0.35 ns between its own late and early
arrival before any imbalance. In the two-lane block the pair read 1.1 ns where
the arrivals spread by 0.35 ns. The derates and the uncertainty are margins
that flat timing already counts on every path, whereas the limit of 0.6 ns is
on the balance of the tree, which the spread measures.

On these parasitics ``core_clk`` spread by 0.771 ns at the slow corner on the
layout of 071d3b6, with lanes 2 and 3 about 0.25 ns ahead of lanes 0 and 1,
where the flow's extraction had read 0.487 ns. The tree was built and
repaired on the flow's parasitics, which give the trunk's vias far less
resistance. On the final layout (clean-clone run of f67ac02), whose top was
built again on the wider middle row and with fewer hold buffers,
``core_clk`` spreads by 0.441 ns at slow, 0.331 ns at typical and 0.266 ns at
fast, and ``reg_clk`` by 0.133 ns at slow, all within the limit. No change
was aimed at the skew, so the spread is a figure to watch whenever the top's
floorplan or tree changes.

Clock trunk
-----------

``scripts/trunk_report.py`` runs on each level's final DEF, from ``clk`` at
the lane and from ``clk`` and ``reg_clk`` at the top, with the lane's LEF
among the top's. ``scripts/derivative_levels.py trunk`` then adds the two
reports, the lane counted four times, and fails if either level fails.

Utilization
-----------

``scripts/routed_utilization.py`` counts as the outline does (the section
Four-lane derivative, Outline): the standard-cell area of the top and of four
lanes, plus the twelve SRAMs, over the top's core. Fill and decap cells are
left out, and a flop without its scan twin would be counted as the twin. The
lane's packing is the lane's cells over the lane's core. Both figures are
reported beside the outline's 62% and 68%, since tree, repair and hold
buffers raise them after placement. The script fails only on inputs that
would make the figures wrong: a top without four lanes and twelve SRAMs, a
lane DEF that its LEF does not fit, a core off the outline, an unplaced cell
or a master without LEF.

Static drop
-----------

``scripts/static_drop.tcl`` runs OpenROAD's grid analysis on one level at the
typical corner, VDD and VSS in turn, and reports the worst drop at any cell
pin. The lane is fed over its Metal5 straps, which are its supply pins and
which the top's TopMetal1 straps land on. The top is fed where the chip's
TopMetal2 straps cross its TopMetal1 straps, at the pitch of 75.6 um that
``signoff/power_sources.toml`` uses for the block, written from the top's own
DEF by ``scripts/power_sources.py``. Each lane instance draws the lane's power
at its own supply pins, and the drop at those pins is what the lane sees from
outside. The lane's own worst drop and the top's worst drop at a lane's pins
are added against 3%.

The power of each level comes from its own sign-off's ``power`` check, which
runs the bench's workload on the final netlist at the typical corner. The
make target runs that check at each level (``signoff run ... --only power``
into ``build/derivative/signoff-lane-power`` and ``signoff-l4-power``) and
``scripts/level_power.py`` reads the figure from the run's ``report.json``.
The top's run gives each lane the power of the lane's own run only where it
finds that run, so the top's own part is its total less whatever its lane
rows hold. In the whole sign-off of 6c86dc8 the top drew 212.5 mW with 41.31 mW
in each lane, and a top run without the lane's gives 47.26 mW with the lanes at
0, so both ways give the same part.

.. list-table:: Power and drop at the typical corner
   :header-rows: 1

   * - part
     - power (mW)
     - drop, VDD and VSS
     - limit
   * - each lane, from its pins
     - 41.31
     - 0.094% and 0.090%
     - 1.5%
   * - the top's own cells and SRAMs, to the lanes' pins
     - 47.26
     - 0.320% and 0.350%
     - 1.5%
   * - both together
     -
     - 0.414% and 0.440%
     - 3%

The power is spread over each level's cells as the timer's default activities
spread it. The drop is linear in the currents, so the script runs at the
timer's own distribution and scales the drops once, and the report gives the
factor by which the power could grow before a limit is reached (4.3). The
two-lane block's power split by instance, which the drop took before, gave
0.298% and 0.317% together.

The router's own grid analysis gave the lanes a small fraction of the power
set for them, so the drop runs in OpenROAD.

Fill timing
-----------

The sign-off's extraction leaves the metal fill out. ``make
derivative-fill-timing`` measures what the fill would do, as ``make
fill-timing`` does for the block: ``flow/fill_as_metal.tcl`` turns every fill
shape of a level's final DEF into VSS wiring, and each level's sign-off runs
its slack check on that DEF and on the plain one, while flat timing runs on
the extractions of both (``make flat-fill`` for the filled one). The lane's
fill is read inside each lane and the top's fill in the top, so coupling
between the top's wires and the lanes' fill is not counted. The target
rebuilds whatever a change of the lane's fill touches, so it can be run again
after the lane's Metal2 and Metal3 fill grows.

.. list-table:: Change of worst slack with the fill as grounded metal, ``func`` (ns)
   :header-rows: 1

   * - corner, check
     - lane
     - top
     - flat
     - flat with the fill
   * - slow, setup
     - -0.102
     - -0.188
     - -0.261
     - +0.069
   * - slow, hold
     - +0.001
     - +0.017
     - -0.004
     - +0.346
   * - typical, setup
     - -0.053
     - -0.117
     - -0.108
     - +2.287
   * - typical, hold
     - +0.006
     - -0.013
     - +0.006
     - +0.199
   * - fast, setup
     - -0.030
     - -0.069
     - -0.091
     - +2.820
   * - fast, hold
     - +0.002
     - -0.013
     - +0.019
     - +0.054

Every level and the flat design still meet every corner, with flat setup at
the slow corner down to +0.069 ns on the same reset bound into lane 3. In
``shift`` the flat setup falls by 0.307 ns at slow, to +0.675 ns. A denser
lane fill will take more of that margin, so this target should be run after
each change of the lane's fill.

Lane views
----------

``make lane-derate-once`` compares the lane's slow view with the routed lane
in one arc. ``make derivative-lane-views`` compares every port arc of all
three views, as the block's ``make views`` check does at its two points, over
the block's sweeps: the clock slew and the data slew from 0 to 0.6 ns and the
load from 0 to 1.2 pF, one at a time from the constraints' own point (no
input slew, 20 fF), and the check point of 0.2 ns and 0.1 pF. The routed lane
is timed as its views were written, with the flow's extraction, the views'
SDC and no grade, and each view alone in a wrapper under the same SDC. The
latency of the falling clock edge is left out, because the lane's own timing
gives the registers' rising-edge arrival for both edges. An arc passes within
1% of itself or 5 ps.

.. list-table:: Arcs beyond the tolerance
   :header-rows: 1

   * - view
     - arcs compared
     - beyond
   * - slow
     - 7,302
     - 495
   * - typical
     - 7,302
     - 514
   * - fast
     - 7,302
     - 529

The clock-to-output arcs of the ``res_*`` ports and ``ld_ready`` agree at
20 fF but not away from it. At 0 pF the view is up to 5.9% early
(``res_xpow[7]``, 0.125 ns at slow), and from 0.05 to 1.2 pF and at the check
point 2.7% to 4.4% late (``res_xpow[3]``, 0.098 ns at 0.1 pF). The view's
output tables slope unlike the lane's own timing, as the block's did before
its slow model took its arcs from the sweeps. A few setup and hold arcs of
``ld_smp`` and ``ld_eta`` are 5 to 8 ps off at data slews from 0.1 ns, where
the worst register of the port changes between the model's index points. Both
stand in ``signoff/pending`` as ``lane_views``. Flat timing, which reads the
lane's netlist and not its views, is not affected.

Scan flush
----------

``tools/scan_shift.sh`` traces the chains through the top's final netlist
with the lane's final netlist as the module of its four instances
(``tests/scan/trace_chains.py`` flattens them), so chain 3i + j is followed
through chain j of lane i. It then shifts a marked stream through all 16
chains at once in the simulator and checks that each comes out after exactly
its traced length. Three broken copies must then fail: the top's chain 13
with one flop skipped, the same chain fed from chain 14, and the lane's
netlist with a flop of chain 1 skipped, which must fail chains 1, 4, 7 and 10
and no other.

Bad cases
---------

``make check-derivative-cases`` shows each script of ours failing on a bad
input. ``make check-derivative-drop-case`` needs the routed top and both
levels' power runs, and the scan flush runs its broken copies as part of its
measure.

=====================  ===========================================================
script                 bad case
=====================  ===========================================================
clock skew, flat       the two-lane case of flat timing with a lane clock wire of
                       6 kOhm and 0.2 pF (``tests/cases/skew_flat``)
trunk, both levels     a lane report with one trunk net partly on Metal3
                       (``tests/cases/derivative_levels``)
drop, both levels      a lane at 0.8% and a top at 2.5% at the lanes' pins
utilization            three lanes, one SRAM, an unplaced cell, a lane DEF narrower
                       than its LEF and a small core (``tests/cases/utilization``)
static drop            the routed top fed only at the first source of each net
level power            a failed power check, and a top whose power table lacks a
                       lane (``tests/cases/level_power``)
slack table            a sign-off report without one corner's hold slack, and a
                       flat table with a short line (``tests/cases/slack_table``)
view arcs, grid        an arc 1.7% off at a swept point and one missing at the
                       check point (``tests/cases/lane_views``)
scan flush             the three broken copies above
=====================  ===========================================================
