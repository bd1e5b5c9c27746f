Releases
========

Release 2.0
-----------

Release 2.0 is the four-lane top ``jarvis_glrt_l4`` with the lane
``glrt_lane`` hardened once and placed four times. It was built from a clean
clone of commit e8fad4d with an empty build folder and an empty home folder,
by ``make signoff-derivative LAYOUT_THREADS=8`` and then ``make
release-derivative`` on the same build. The layout inputs are those of
4035cbc, on whose merged GDS the kit's whole deck ran beforehand
(``runs/kit_drc.rst``, Release 2.0), and the release run's merged GDS has the
same digest, so the deck's result holds for it.

``make signoff-derivative`` ran from 02:58 to 04:19 UTC (1 h 21 min, peak
11.0 GB). Beside it ran only a one-minute picture of the same GDS from the
kit deck's build and the lock checks, until a CI run in another clone started
at about 04:03. It ended with exit 2:

.. code-block:: text

   signoff-derivative: lane-gds passed in 328 s, peak 826 MB
   signoff-derivative: lane-fill-space passed in 7 s, peak 218 MB
   signoff-derivative: lane-views passed in 9 s, peak 320 MB
   signoff-derivative: lane-view-checks passed in 7 s, peak 282 MB
   signoff-derivative: lane-route-report passed in 2 s, peak 260 MB
   signoff-derivative: lane-derate-once passed in 3 s, peak 266 MB
   signoff-derivative: signoff-lane passed in 616 s, peak 5629 MB
   signoff-derivative: l4-gds passed in 164 s, peak 1017 MB
   signoff-derivative: l4-fill-space passed in 24 s, peak 524 MB
   signoff-derivative: l4-route-report passed in 2 s, peak 302 MB
   signoff-derivative: signoff-l4+l4-views passed in 2209 s, peak 10767 MB
   signoff-derivative: derivative-measures+l4-view-checks+derivative-equiv FAILED in 1403 s, peak 1468 MB
   signoff-derivative: check-derivative-drop-case passed in 104 s, peak 1414 MB

Two things failed in the step that ran the measures, the views' checks and the
proofs side by side:

- ``derivative-flat`` found a hold miss at the fast corner, flat across both
  levels: 10 endpoints of the top's own logic, worst -0.012 ns (TNS -0.049
  ns in func), ``u_output.det_valid`` and the scan-in pins of the SRAM
  wrappers' registers of macros 9, 10 and 11. Slow and typical meet, and every
  path into, out of and inside the lanes meets at all three corners. At e8fad4d
  ``signoff/pending`` had no row for it, so ``derivative-levels-slack`` and
  ``derivative-fill-timing``, which start from the flat run, failed with it.
  CI's run of b2de411 found the same figures. It is now the row
  ``flat_timing``. The top's own sign-off reads the same layout at +0.022 ns
  of hold at the fast corner, and the closure layout had +0.042 ns there and
  +0.015 ns flat. Why the flat reading of these paths, which stay inside the
  top, lies 34 ps under the sign-off's was not traced.
- The lane's equivalence proof stopped after 1 s on a missing stamp
  (``mv: cannot stat 'build/glrt_lane/flow/stamps/5_route.sha256.new'``).
  The measures and the proofs, run side by side, both checked the lane's
  route stamp, and one moved the other's temporary file. That was a fault of
  the step grouping at e8fad4d, not of the design. Commit 9bcab25 runs those
  steps one after another again.

On the same build we then ran ``make derivative-equiv`` alone (46 s, exit 0)
and ``make derivative-measures`` with the ``signoff/pending`` of d0c97a4,
which lists ``flat_timing`` (5 min 56 s, exit 2). Every measure passed but
``derivative-fill-timing``, whose flat run with the fill as grounded metal
misses hold at the fast corner by 0.019 ns on 41 of the top's own endpoints
(TNS -0.253 ns). That is now the row ``flat_timing_fill``, and with it the
fill timing passed on the same build. Setup with the fill stays met, +0.172
ns flat at the slow corner.

Release verdicts
~~~~~~~~~~~~~~~~

``make release-derivative`` then ran on the same build from 04:19 to 05:08
UTC, with exit 2. The measures' reruns above and two CI runs in another clone
shared the machine with it, so its times are long. By then the clone's
``signoff/pending`` held the rows ``flat_timing`` and ``flat_timing_fill``,
which are our own keys and which the sign-off does not judge.

.. code-block:: text

   release-derivative: release-lane passed in 746 s, peak 5406 MB
   release-derivative: release-l4 FAILED in 2207 s, peak 9912 MB

   SIGNOFF PASS glrt_lane: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 758 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent) [open: ...]
   FAIL  drc          3 of 4 items passed, 2198 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (3015.12, 676.62) in jarvis_glrt_l4 [open: tool: ...]
   SIGNOFF FAIL jarvis_glrt_l4 (not signed off): 28 passed; failed: mutants, drc; not applicable: lock, frozen, rebuilt, faults

A release allows no open item, so the two items that the whole sign-off left
open fail the top's release run, as planned for this release: the TopMetal2
``tool:`` row and the mutants that closure left after three attempts. The
``record`` check passed at both levels against the figures that the
``--record`` runs had written. The lane passes its release bar.

Both levels
~~~~~~~~~~~

.. list-table:: The release run of e8fad4d
   :header-rows: 1

   * - check
     - result
   * - ``signoff run signoff/glrt_lane.toml --record``
     - SIGNOFF PASS, 27 passed (``runs/signoff_lane.txt``)
   * - ``signoff run signoff/jarvis_glrt_l4.toml --record``
     - SIGNOFF OPEN, 27 passed, ``mutants`` (25 of 30) and ``drc`` (TM2.c,
       the ``tool:`` row) open (``runs/signoff_l4.txt``)
   * - sign-off slack, lane
     - setup +0.441 ns (slow), hold +0.053 ns (fast)
   * - sign-off slack, top
     - setup +0.833 ns (slow), hold +0.022 ns (fast)
   * - flat timing across both levels
     - setup +0.280 ns (slow, func); hold +0.191, +0.108 and -0.012 ns at
       slow, typical and fast, 10 endpoints failing at fast, open as
       ``flat_timing``
   * - GDS digest of the merged top
     - cfa668e6...f6136c, the same as the GDS on which the kit's whole deck
       ran
   * - the kit's whole deck
     - every part finished, no marker of the design's own
       (``runs/kit_drc.rst``, Release 2.0)
   * - fill width and spacing by the kit's fill rules
     - 0 faults in the lane's GDS and in the merged GDS (``lane-fill-space``,
       ``l4-fill-space``)
   * - the top's views (``l4-view-checks``)
     - every check passed: GDS, LEF with antenna values on 207 of 223 pins (16
       join nothing inside) and 0 faults against the recount, Liberty at three
       corners with 13,312 arcs each and none outside 1% of the top's own
       timing (worst 2.51%, 4.04% and 17.24% within the 5 ps floor), netlists
       of the top (51,547 logical cells, 134,974 physical) and of the lane
       (53,468 and 91,649), SPEF of the top (223 ports, 52,211 nets, 596.56
       pF) and of the lane (179 ports, 53,599 nets, 380.11 pF), the SDC with
       budgets on 219 of 223 ports, and the lane's copies
   * - equivalence (``derivative-equiv``, the rerun)
     - the lane's final netlist and the top's, the lanes and the macros as
       boxes, proved equal to their RTL with ``scan_en`` (and at the top
       ``test_mode``) at 0, register by register; a planted fault found at each
       level
   * - clock trunk over both levels
     - 99.993% of 447,769 um at the rule's width, open as
       ``derivative_trunk``
   * - static drop, together
     - 0.415% on VDD and 0.445% on VSS at 41.05 mW a lane and 211.04 mW for
       the top with its lanes
   * - the locked limits
     - not compared in the clean clone, which has no locked copy beside it;
       ``signoff lock`` and ``--only lock`` at all three levels passed on the
       working copy of b2de411, whose ``signoff/`` equals e8fad4d's

Not reached
~~~~~~~~~~~

Release 2.0 as built at e8fad4d does not meet the flat timing across the
levels at the fast corner, and its top is not signed off. Beside the two open
items of the top's sign-off, the rows ``flat_timing``, ``flat_timing_fill``,
``derivative_trunk``, ``lane_views`` and the three function rows stay open in
``signoff/pending``. The rebuilt top also holds less margin than the closure
layout in two other figures: the slow skew of ``core_clk`` is 0.572 ns against
0.441 ns, 28 ps inside the 0.6 ns limit, and the top's own sign-off hold at the
fast corner is +0.022 ns against +0.042 ns. The flat hold miss is a layout
matter of the top. Mending it changes the top's GDS, so the kit's deck and the
release run must then be repeated on the new build commit.

Release 1.2
-----------

Release 1.2 was built from a clean clone of commit 8d83809 with an empty
build folder and an empty home folder, by ``make signoff`` with the layout on
eight threads and nothing else running on the machine. It rebuilt run M from
the RTL and ended the routed stage with the trunk ECO and the trunk repair
(``runs/trunk.rst``), then filled the layout (``runs/fill.rst``). It took 53
minutes (3,179 s) at a peak of 16.4 GB and ended with exit 0. Its DEF equals
the one of the build of 219be2f on which the kit's whole deck ran
(``runs/kit_drc.rst``), byte for byte, and its GDS differs from that one only
in 1,350 bytes, all inside the time stamps of the library and cell records.

.. list-table:: ``make signoff`` at 8d83809
   :header-rows: 1

   * - step
     - result
     - time (s)
   * - synthesis, layout with the trunk ECO, trunk repair and fill, and GDS
     - built, 124,545 synthesized cells, 0 router violations
     - about 300
   * - ``unit``
     - passed (the steady-clutter check fails, listed in ``signoff/pending``)
     - 65
   * - ``four-state``
     - passed
     - 0
   * - ``check``, ``check-routed``, ``route-report``
     - passed
     - 8, 12, 3
   * - ``compare-eco``
     - only routing differs from the route before the ECO (2,382 nets
       rerouted), and only fill from the route before fill (959,511 shapes)
     - 34
   * - ``trunk``
     - 99.996% of 265,659 um and no spacing miss, the miss listed in
       ``signoff/pending``
     - 21
   * - ``skew``
     - 0.453, 0.272 and 0.184 ns (slow, typical, fast), limit 0.6 ns
     - 107
   * - ``scan-shift``
     - all 16 chains flushed
     - 7
   * - ``equiv``
     - proved
     - 36
   * - ``views``
     - passed, the slow view within 0.01% of the block's arcs at the
       constraints' point; 2.17% on one hold arc at 0.2 ns and 0.1 pF, listed
       in ``signoff/pending``
     - 442
   * - ``signoff run signoff/jarvis_glrt.toml --record``
     - SIGNOFF OPEN, 28 passed, ``drc`` open
     - 2,152

The whole sign-off ended::

   PASS  lvs          10 of 10 items passed, 1416 s
   OPEN  drc          3 of 4 items passed, 2134 s
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (2470.80, 555.66) in jarvis_glrt [open: tool: ...]
   SIGNOFF OPEN jarvis_glrt (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

The sign-off's DRC now runs the kit's density rules too (``density = true``).
The one item it fails is the die's TopMetal2 minimum, on a layer that belongs
to the chip and that the block leaves empty, and ``signoff/pending`` lists it
with a ``tool:`` reason. Every other check passed.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.2
     - release 1.1
   * - slack, worst setup and hold
     - +0.736, +0.031 ns (the sign-off's extraction leaves the fill out;
       +0.577 and +0.014 ns with the fill as grounded metal)
     - +0.736, +0.031 ns
   * - port skew, ``core_clk``
     - 0.144 ns
     - 0.144 ns
   * - routing
     - 0 violations, 8,152,973 um of wire
     - 0 violations, 8,152,962 um
   * - drc, lvs
     - the kit's main deck, 0 markers; density met but for TopMetal2 (the
       chip's); 0 opens, 0 shorts
     - the kit's main deck, 0 markers; 0 opens, 0 shorts
   * - ir, power
     - 0.12% (1.41 mV) on VDD and 0.09% (1.14 mV) on VSS; 120.1 mW
     - the same
   * - bench, coverage, mutants, equiv, rtl
     - as release 1.0, from the same RTL
     - the same

Slack did not move, because the trunk repair changed few wires and the
sign-off does not read the fill. The record check wrote ``runs/signoff.csv``,
in which setup slack, hold slack and wire length changed in the fourth or
fifth digit.

``signoff run signoff/jarvis_glrt.toml --release --out build/signoff-release``
then ran on the same build, with nothing else running, in 2,205 s at a peak
of 16.5 GB::

   FAIL  drc          3 of 4 items passed, 2186 s
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (2470.80, 555.66) in jarvis_glrt [open: tool: ...]
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL jarvis_glrt (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

A release allows no open item, so the TopMetal2 density item that the whole
sign-off left open fails it. Every other check passed, with the figures of
the whole sign-off. The block's own density is judged by ``make kit-drc``
(``runs/kit_drc.rst``), which leaves TopMetal2 to the chip.

Release 1.1
-----------

Release 1.1 was built from a clean clone of commit 748e2dd with an empty
build folder and an empty home folder, by ``make signoff`` with the layout on
eight threads. It rebuilt run M from the RTL and ended the routed stage with
the trunk ECO (``runs/trunk.rst``). The repaired route before the ECO is run
M's DEF byte for byte, apart from its header, and ``compare-eco`` found that
only the routing of 2,375 regular nets changed.

.. list-table:: ``make signoff`` at 748e2dd
   :header-rows: 1

   * - step
     - result
     - time (s)
   * - synthesis, layout with the trunk ECO, and GDS
     - built, 124,545 synthesized cells, 0 router violations
     - about 760
   * - ``unit``
     - passed (the steady-clutter check fails, listed in ``signoff/pending``)
     - 226
   * - ``four-state``
     - passed
     - 1
   * - ``check``, ``check-routed``
     - passed
     - 27, 36
   * - ``compare-eco``
     - only routing differs (2,375 nets rerouted)
     - 34
   * - ``trunk``
     - 99.99% of 265,658 um and nine spacing lines, the miss listed in ``signoff/pending``
     - 59
   * - ``skew``
     - 0.459, 0.276 and 0.183 ns (slow, typical, fast), limit 0.6 ns
     - 207
   * - ``scan-shift``
     - all 16 chains flushed
     - 23
   * - ``equiv``
     - proved
     - 84
   * - ``views``
     - passed, the slow view within 0.01% and 0.67% of the block's arcs
     - 1,031
   * - ``signoff run signoff/jarvis_glrt.toml --record``
     - killed by the machine's out-of-memory killer after 2,192 s (see below)
     - 2,192

The sign-off run inside ``make signoff`` was killed (exit 137) while the
kit's DRC runs of ``runs/kit_drc.rst`` shared the machine, so ``make signoff``
ended with exit 2 after 4,683 s. Every other step had passed. We stopped the
antenna part of those runs and ran the same command,
``signoff run signoff/jarvis_glrt.toml --record``, again on the same build,
with nothing else changed. It took 3,053 s::

   PASS  slack        39 of 39 items passed, 1086 s
   PASS  routing      6 of 6 items passed, 1953 s
   PASS  ir           2 of 2 items passed, 2331 s
   PASS  lvs          10 of 10 items passed, 2661 s
   PASS  drc          3 of 3 items passed, 3023 s
   SIGNOFF PASS jarvis_glrt: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1
     - release 1.0
   * - slack, worst setup and hold
     - +0.736, +0.031 ns
     - +0.720, +0.071 ns
   * - port skew, ``core_clk`` and ``reg_clk``
     - 0.144, 0.050 ns
     - 0.120 ns (``core_clk``)
   * - routing
     - 0 violations, 8,152,962 um of wire
     - 0 violations, 8,145,876 um
   * - drc, lvs
     - the kit's main deck, 0 markers; 0 opens, 0 shorts
     - the same
   * - ir, power
     - 0.12% (1.41 mV) on VDD and 0.09% (1.14 mV) on VSS; 120.1 mW
     - 0.12% and 0.09%; 120.0 mW
   * - bench, coverage, mutants, equiv, rtl
     - as release 1.0, from the same RTL
     - 479.5 lane cycles a cell, 27 of 30 and 20 of 20 mutants

The hold slack fell by 40 ps. The ECO changed only wires, so the change
comes from the new wiring of the trunk and of the nets routed again round
its stacks. Nothing was repaired after the ECO, so that the cells stay those
of run M. The record check wrote ``runs/signoff.csv``, in which the hold
and setup slack, power and wire length changed.

``signoff run signoff/jarvis_glrt.toml --release --out build/signoff-release``
then ran on the same build, in 2,993 s::

   PASS  lvs          10 of 10 items passed, 2627 s
   PASS  drc          3 of 3 items passed, 2969 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS jarvis_glrt: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its figures equal those of the whole sign-off. The command judges its own
checks only, and the rows of ``signoff/pending`` are the project's own items,
which stay open (see the README, Sign-off verdict).


Release 1.0
-----------

The release was rebuilt from a clean clone of commit 588fdd2 with an empty
build folder and an empty home folder, by ``make signoff`` with the layout on
eight threads. That built run M from the RTL to the GDS, ran every check of
our own and then the whole sign-off with ``--record``. It took 75 minutes
(4,495 s), from 11:59 to 13:14 on the day of the release, and ended with exit
0. Its DEF equals, byte for byte, the one that the same command built at
commit 44d370b earlier that day (4,825 s, exit 0, with the slow view of
before ``runs/slow_view.rst``), and ``runs/signoff.csv`` did not change. The
first release build, at commit 6f6a96d, is described below the table.

.. list-table:: ``make signoff`` at 588fdd2
   :header-rows: 1

   * - step
     - result
     - time (s)
   * - synthesis, layout and GDS
     - built, 124,545 synthesized cells, 0 router violations
     - 455
   * - ``unit``
     - passed (the steady-clutter check fails, listed in ``signoff/pending``)
     - 111
   * - ``four-state``
     - passed
     - 1
   * - ``check``, ``check-routed``
     - passed
     - 19, 27
   * - ``trunk``
     - 99.75% of 259,656 um, the miss listed in ``signoff/pending``
     - 24
   * - ``skew``
     - 0.461, 0.279 and 0.179 ns (slow, typical, fast), limit 0.6 ns
     - 169
   * - ``scan-shift``
     - all 16 chains flushed
     - 22
   * - ``equiv``
     - proved
     - 77
   * - ``views``
     - passed, the slow view within 0.01% and 0.69% of the block's arcs
     - 897
   * - ``signoff run signoff/jarvis_glrt.toml --record``
     - SIGNOFF PASS, 28 checks passed
     - 2,693

The first build of release 1.0, at commit 6f6a96d
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release was rebuilt from a clean clone of commit 6f6a96d with an empty
build folder and an empty home folder, by ``make signoff`` with the layout on
eight threads. That built run M from the RTL to the GDS, ran every check of
our own and then the whole sign-off with ``--record``. It took 83 minutes
(4,976 s), from 06:24 to 07:47 on the day of the release.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time (s)
   * - synthesis, layout and GDS
     - built, 124,545 synthesized cells, 0 router violations
     - 439
   * - ``unit``
     - passed (the steady-clutter check fails, listed in ``signoff/pending``)
     - 162
   * - ``four-state``
     - passed
     - 1
   * - ``check``, ``check-routed``
     - passed
     - 27, 37
   * - ``trunk``
     - 99.75% of 259,656 um, the miss listed in ``signoff/pending``
     - 34
   * - ``skew``
     - 0.461, 0.279 and 0.179 ns (slow, typical, fast), limit 0.6 ns
     - 242
   * - ``scan-shift``
     - all 16 chains flushed
     - 26
   * - ``equiv``
     - proved
     - 95
   * - ``views``
     - failed, then passed with the corrected check (below)
     - 688
   * - ``signoff run signoff/jarvis_glrt.toml --record``
     - SIGNOFF PASS, 28 checks passed
     - 3,225

The view step failed because the GDS and LEF checks still expected every
signal pin on Metal2 or Metal3, while the floorplan now puts ``clk`` on Metal4
and ``reg_clk`` on Metal5::

   gds: 222 cells, 4941.60 x 1111.32 um, 223 port labels: FAIL
   gds: port clk is labelled on Metal4, not Metal2 or Metal3
   gds: port reg_clk is labelled on Metal5, not Metal2 or Metal3

Commit 4a239c2 holds the clock pins to the trunk layers instead. With its two
check scripts in the clone, ``make views`` passed in 28 s on the same build,
and run K's LEF, with the clock pins on Metal2 and Metal3, now fails the
check. The ``make signoff`` run itself therefore ended with exit 2.

Whole sign-off of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   PASS  slack        39 of 39 items passed, 883 s
   PASS  rtl          7 of 7 items passed, 2424 s
   PASS  lvs          10 of 10 items passed, 2770 s
   PASS  drc          3 of 3 items passed, 3201 s
   SIGNOFF PASS jarvis_glrt: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - func and shift at every corner, worst setup +0.720 ns, worst hold +0.071 ns
   * - electrical, clocks
     - 19 of 19, 16 of 16, clock skew 0.246 ns and port skew 0.120 ns as the sign-off counts them
   * - drc, lvs
     - the kit's main deck, 0 markers; 0 opens, 0 shorts
   * - routing, antenna
     - 0 violations, 8,145,876 um of wire; 0 antenna faults
   * - ir, power
     - 0.12% (1.41 mV) on VDD and 0.09% on VSS; 120.0 mW on the workload at the typical corner
   * - bench, gatesim
     - 479.5 lane cycles a cell; every run on the RTL and on both netlists
   * - coverage, mutants
     - 99.56% of lines, 99.09% of branches; 27 of 30 caught (90%), 20 of 20 in control
   * - equiv, rtl
     - final netlist equal to the synthesized one; 1,599 of 68,010 compare points of the RTL check rest on random cycles

``lock`` had nothing to compare in the clone, which has no copy of the locked
limits beside it; ``signoff lock`` in the working copy passed. The record
check wrote 15 figures to ``runs/signoff.csv``.

Not run or not judged by this run: the kit's extra DRC rules (off at a release
of this size) and its density rules (no metal fill), the macros' insides (the
kit's black boxes), glitch power, and the planted faults of the scan flush
(``scan-shift-bad``, which CI runs). The sign-off notes the macro read's
multicycle path as in need of our own proof, which is the read-timing
assertion in the corner-turn macro wrapper.

Release run of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/jarvis_glrt.toml --release --out build/signoff-release``
ran on the build of commit 6f6a96d, in 44 minutes (2,632 s)::

   PASS  drc          3 of 3 items passed, 2612 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS jarvis_glrt: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

It was not run again on the build of 588fdd2, whose layout and figures are
the same, because the session had no time left for its 44 minutes. The
command judges only its own checks, and the rows of ``signoff/pending`` are
our own items, which it leaves to the project. The block is therefore still
not signed off: the trunk report, the loss study, the steady-clutter check and
the reference comparison keep their rows open.

Extra DRC rules of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran the kit's extra rules (``sg13g2_maximal.drc``) once on the release
GDS, outside CI, with KLayout 0.30.8 in deep mode on four threads::

   klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc \
     -rd input=release.gds -rd topcell=jarvis_glrt -rd report=extra.lyrdb \
     -rd log=extra_deck.log -rd run_mode=deep -rd threads=4

It crashed with signal 11 in one of KLayout's worker threads after 12,428 s
(3.5 hours), before it had reported any rule, so it wrote no report::

   ERROR: Signal number: 11
   Program Version: KLayout 0.30.8 (2026-01-01 r0)
   klayout exit 11 in 12428 s

An earlier run on one thread, on run M's GDS of commit 6f6a96d, had reported
no rule either when it was stopped after 2.5 hours. The extra rules are
therefore unchecked on release 1.0 in that run. The later runs in windows,
which finished, are in ``runs/kit_drc.rst``.
