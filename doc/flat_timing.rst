Flat timing across the levels
=============================

The four-lane derivative is built in two levels. Each ``glrt_lane`` is placed
and routed once as its own block, and ``jarvis_glrt_l4`` places that block
four times beside the shared units and the twelve SRAM macros. The sign-off
times the top with the lane's Liberty as given, so it never sees a path inside
a lane, and the lane's own sign-off times the lane alone against its port
budgets. Neither run shows that the two levels meet the clocks together.
The top's run also counts a path that ends inside a lane by a setup arc of
the lane's view, and the grade derates cell delays but not checks, so that
part of the path stays ungraded there. We therefore time the whole design
flat, with the netlists and parasitics of both levels, in every corner and
mode. This run is what shows that the derivative meets its clocks (the
specification, section Four-lane derivative, Timing across the levels).

What the run reads
------------------

One session times one corner in one mode. It reads the kit's standard-cell
and SRAM Liberty of that corner, both netlists, the top's parasitics, and the
lane's parasitics once for every lane instance, placed under that instance's
path. The lane's own Liberty view is not read, because the lane instances
must resolve to the lane's netlist.

=====================  ==============================  ==============================
Input                  At placement                    After routing
=====================  ==============================  ==============================
Top netlist            written from the top's placed   the top's final netlist
                       database
Top parasitics         estimated from the placement    the top's final SPEF
Lane netlist           written from the lane's placed  the lane's final netlist
                       database
Lane parasitics        estimated from the placement,   the lane's final SPEF, read
                       read for each instance          for each instance
Clocks                 ideal                           propagated
=====================  ==============================  ==============================

The estimates at placement use the flow's own wire values per layer, the same
ones that the placement stages time with. After routing, each SPEF comes from
the flow's extraction of its level. Either way every corner gets the same
parasitics, so the run does not yet follow the sign-off's RC corners (maximum
RC at the slow corner and minimum at the fast one).

The constraints are those of ``jarvis_glrt``, which ``jarvis_glrt_l4`` shares
(``constraints/jarvis_glrt.sdc``). The run sets the mode and corner the way
the sign-off does, so the scan controls are held by case analysis and the
grade of that corner is applied. The grade derates every cell, the lanes'
cells included, exactly once. After routing, the port budgets count from the
mean clock arrival over the registers of both levels.

=========  =====================  ===================  ================================
Corner     Standard cells         SRAM                 Cell derates (late, early)
=========  =====================  ===================  ================================
slow       1.08 V, 125 C          1.08 V, 125 C        1.1235, 0.95
typical    1.20 V, 25 C           1.20 V, 25 C         1.05, 0.95
fast       1.32 V, -40 C          1.32 V, -55 C        1.05, 0.95
=========  =====================  ===================  ================================

Wires are derated by 1.05 late and 0.95 early at every corner. The modes are
``func`` (core clock 7.692 ns, register clock 20 ns) and ``shift`` (both
40 ns), with 0.23 ns of setup and 0.05 ns of hold uncertainty.

What it reports
---------------

Each session prints one line with its verdict and writes a report with these
parts:

- setup and hold over the whole design: the worst slack, the total negative
  slack and the number of failing endpoints;
- for each lane instance, the worst setup and hold slack of the paths through
  its inputs, through its outputs, and between its own registers;
- the worst endpoints of every path group, and the full worst setup and hold
  path into and out of each lane.

``make flat-place`` runs all three corners in both modes and gathers the
figures in one table (``build/flat/place/figures.txt``). For example,
``make flat-place FLAT_CORNERS=slow FLAT_MODES=func`` runs only the slow
corner in ``func``. ``make flat-final`` does the same on the routed levels.
Each of these targets fails on a violation unless ``signoff/pending`` lists its
check and corner under the stage's key with both appended (for example
``flat_timing_hold_fast`` after ``make flat-final``, ``flat_timing_fill_...``
and ``flat_timing_place_...`` for the other two), and the row's text begins
with a worst slack no better than the measured one. Both modes share a row. A
figures file that is missing or cannot be read fails the target, row or not.

When the run stops
------------------

A flat run that silently leaves something out would look better than the
design is, so the session stops without figures (exit 2) when:

- a Liberty file, netlist, SPEF or the constraints cannot be read;
- a cell is neither a Liberty cell nor a module of the two netlists;
- a listed lane instance does not exist, or an instance of the lane is not
  listed and so would get no parasitics;
- a timed driver has no parasitics or only part of them (tie cells and
  drivers with no load are passed over and counted);
- a constraint matches nothing;
- ``check_setup`` finds an unconstrained endpoint, an output without delay,
  an unclocked register, a register with several clocks, a loop or a
  generated clock without master, or an input that is timed neither by a
  delay nor by a bound (the resets have a bound only).

A session that completes ends with 0 when setup and hold are met and with 1
when either is violated. ``make check-flat-case`` runs a small case of two
lanes with hand-written parasitics (``tests/cases/flat_timing``), which must
pass, and three bad copies of it, each of which must stop with the failures
listed beside it.

Results
-------

The first flat run at placement (commit 114c41a) met setup and hold at every
corner in both modes. The worst setup slack, 0.619 ns at the slow corner in
``func``, lies inside the lanes, and the closest path across a boundary is
the core reset from the top's synchronizer into a lane (1.088 ns). A variant
of the top's placement failed that reset path into the two east lanes by
0.706 ns, where the top timed alone with the lane's view missed it by
0.484 ns. The runs record "Flat timing of the four-lane design at placement"
gives the figures and the cause.
