Releases
========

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
