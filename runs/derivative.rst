The four-lane derivative through placement
==========================================

This is the record of the derivative's first pass through placement at both
levels on the fixed outline. The build is that of commit 7e55b78, made with
``make lane-views lane-grt lane-derate-once check-lane-derate-case
check-lane-grid-case lane-early`` and then ``make l4-place l4-global-route
l4-timing check-l4 l4-early flat-place l4-outline``, four layout threads, in
4 minutes 27 seconds. CI's fresh-clone build of 7535547, at eight threads,
gave the same figures. The placement pictures of this record,
``lane_placement.rst`` and ``l4_placement.rst`` come from this build. The later commits of this record change no input of
these stages. The runs that led here, with their failures, are in
``lane_placement.rst``, ``l4_placement.rst``, ``flat_timing_place.rst`` and
``boundary_registers.rst``.

.. image:: l4_placement_density.png

The picture shows the top's cell density at placement. The lanes at both ends
and the three macro rows in the middle hold no top cells (grey), and the
channels between the lanes of each end hold only the register and test paths.

Syntheses and outline
---------------------

==================  ========  =========  ==================  =======================
level               cells     registers  cell area (um2)     scan-ready area (um2)
==================  ========  =========  ==================  =======================
``glrt_lane``       44,997    7,333      718,346             824,786
``jarvis_glrt_l4``  35,168    7,766      638,645             751,370
four lanes and top  215,156   37,098     3,512,029           4,050,514
==================  ========  =========  ==================  =======================

The top's count leaves out the lanes and the twelve macros (0.9566 mm2). With
them the derivative's scan-ready area is 5.0072 mm2, and at 62% and 4.5:1 the
outline is a core of 6021.60 x 1338.12 um (62.14%) in a die of 6030.24 x
1353.24 um, with lanes of 1918.08 x 642.60 um packed at 68% and a channel of
52.92 um between the lanes of each end. ``make l4-outline`` on this build
prints that the present netlists give the fixed outline. The specification's
section Outline of the four-lane derivative gives the derivation and the
counts by unit.

Placement
---------

Both levels were placed, repaired and routed globally. Slack is at the slow
corner under the grade, with 5% OCV, the clock uncertainty and ideal clocks,
in func with ``scan_en`` held low.

==========================  ==============  ===========================
figure                      ``glrt_lane``   ``jarvis_glrt_l4``
==========================  ==============  ===========================
cells after repair          51,161          46,308
utilization after repair    72.13%          83.67% (lanes at full area)
setup WNS (ns)              +0.566          +1.133
setup TNS (ns)              0               0
hold WNS (ns)               +0.089          +0.020
global-route overflow       0               3 tracks on 3 edges
==========================  ==============  ===========================

The lane's worst setup path runs inside the reciprocal
(``u_levinson.u_recip``), and its global route ends with no edge over
capacity, the tightest area at 97%. The top's worst path lies in the
estimator's complex multiplier. Its global route leaves 3 tracks on 3 Metal2
edges beside the middle macro row over the adjusted capacity, each with free
tracks, so it is not yet ready for detailed routing.

The floorplan check passes on the top::

  floorplan: core 6021.60 x 1338.12 um, 4.500:1, utilization 62.14 % as the specification counts it, channels 52.92, 52.92 um, macro rows of [4, 4, 4]
  placed: 46324 instances, scan chains of [2444, 2444, 2445, 2444, 2444, 2445, 2444, 2444, 2445, 2444, 2444, 2445, 2412, 2412, 2413, 529] flops (a lane chain counted as [2444, 2444, 2445])
  check_floorplan_l4: pass

The lane's grid check passes at its floorplan and stops the floorplan of its
bad case, a grid without Metal4 straps. The check of the grade on a lane arc
passes, and fails on a view scaled by the grade::

  top derate on the view 1.1235, view against the lane 1.0007, in all 1.1243 against 1.1235
  the top derates the lane's arc exactly once

``signoff run --early`` on each placed DEF gives SIGNOFF PARTIAL with lock,
sdc (22 items at the lane, 23 at the top), constrained (19) and exceptions
(3) passing.

Flat timing at placement
------------------------

``make flat-place`` timed the two placed levels flat, the lane's netlist and
estimated parasitics read for each of the four instances, with ideal clocks:

========  =====  ==========  =======  ==========
corner    mode   setup (ns)  TNS      hold (ns)
========  =====  ==========  =======  ==========
slow      func   +0.566      0        +0.079
slow      shift  +1.703      0        +0.079
typical   func   +2.284      0        +0.054
typical   shift  +4.075      0        +0.054
fast      func   +2.815      0        +0.020
fast      shift  +5.266      0        +0.020
========  =====  ==========  =======  ==========

So every level, and the two together, meet the mission's clock at placement
with margin, against the goal of about 5% of the period (-0.38 ns). No long
path needed a fix in the RTL or the floorplan.

Sign-off's function and logic groups
------------------------------------

We ran both groups at each level, each run with its own ``--out``. The logic
group needs a final netlist, which a placed design does not have, so it read
each level's placed DEF in its place (``-D results=`` a folder whose
``6_final.def`` is the placed DEF). So did the gate-level runs' final netlist.

========================  =======================================  =======================================
check                     ``glrt_lane``                            ``jarvis_glrt_l4``
========================  =======================================  =======================================
design, bench             pass                                     pass (486.2 lane cycles a cell)
coverage                  pass                                     pass (99.57% of lines, 98.81% of branches)
gatesim                   pass, 24 of 24                           pass, 24 of 24
mutants                   pass, 27 of 30 and 16 of 20              fail, 25 of 30 and 16 of 20
size, structure           pass                                     pass
crossings                 pass                                     pass
equiv, rtl                pass                                     pass
frozen                    not applicable                           not applicable
========================  =======================================  =======================================

The function group ran on the cases of f6cff10 (``bench.rst`` gives the
mutants before and after them), the logic group on the placed DEFs of this
build. The first gate-level run of the lane failed from its second random
start, where the bench judged ``det_valid`` at the first clock edge before a
reset synchronizer that started low had cleared its domain, and the bench now
judges the power-on reset from each domain's first clock edge
(``bench_diff_power_on.txt``). The top's first comparison with its RTL failed
on the lanes' scan inputs, which the layout joins to the chains, and they are
now held low in the functional comparison, as the lane's own proof with
``scan_en`` at 0 allows. The top's mutants stay one short: four of its five
survivors cannot be reached from any port and the fifth was not reached, so
the item stands in ``signoff/pending``.

The two-lane block on the derivative's RTL
------------------------------------------

The lane's boundary registers and scan ports reach the two-lane block too, so
its layout was built again from the new RTL. Its routed sign-off items then
failed hold at the fast corner on scan paths inside a lane, whose capture
clock arrives 0.3 ns after the launch clock behind the whitening stage's clock
gates (``make routed-signoff``)::

  fail hold/func/fast_1p32V_m40C: -0.043296 ns (at least 0), u_lane[1].lane.u_whiten.snap_reciprocal[1]$_DFF_P_/Q to u_lane[1].lane.u_whiten.u_dft.v_re[13]$_DFF_P_/SCD; 14 of 44881 endpoints miss, by 0.1844 ns in all

The flow's repair on extracted wires had left +0.098 ns of hold by its own
reckoning, before the trunk ECO and repair moved the clock's wires. We raised
its hold margin and built the block again at the eight threads that CI uses:

===========  =======  ===================  ===================  ================
hold margin  threads  sign-off hold (ns)   sign-off setup (ns)  cell area (um2)
===========  =======  ===================  ===================  ================
0.05         4        -0.043 (14 ends)     +0.347               2,733,300
0.10         8        -0.028 (6 ends)      +0.347               2,742,100
0.15         8        +0.016               +0.338               2,828,100
0.20         8        +0.114               +0.341               2,963,113
===========  =======  ===================  ===================  ================

We kept 0.15, which passes for 3.1% more cell area than 0.10, where 0.20 costs 8.1%. At
0.15 and 0.20 two of our own checks failed on what the larger repair did,
and both were mended. The route report failed because the router started a
route again before it reported it complete, which it does when it repairs
antennas, and the report now fails only on a log that ends inside a route
(its unfinished case still fails, and a restarted case passes). The floorplan
check counted 0 of 22,404 scan enables reached, because the repair put a
delay cell on ``scan_en`` at its port, and the check now follows delay cells
as it already did along the chains. With both, the routed checks of CI pass on
the 0.15 build.

What was not run
----------------

Clock trees, detailed routing, extraction, GDS, the lane's timing views from
a routed lane, the sign-off's layout, timing and deck groups at either level,
the static drop of either level and the flat skew. These are the next part of
the derivative's work.
