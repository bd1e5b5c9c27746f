Close framing errors, hold at scan capture, the gates and the lanes' clock nets
===============================================================================

Four faults were mended together: a design bug in the frame-error crossing,
a hold check that no mode made between the two clocks, gates that passed any
failure of a listed check, and the four-lane top's clock nets into the lanes,
which the trunk rule left out. The RTL, the constraints and the clock tree
stage changed, so both designs were laid out again from synthesis and signed
off at every level. Unless a line says otherwise, the figures after the
mends come from the build of ad159ab with eight layout threads (``make gds
l4-gds``, then ``make signoff-derivative`` and ``make signoff`` on the same
build), and the figures before them from a build of 76cfa7f, which changes
no layout input of release 2.0 (its top gives the release's trunk figures to
the micron) and builds the two-lane block as it stood. A clean clone
of ad159ab gave the same DEF at all three levels, byte for byte, in CI's run.

Close framing errors
--------------------

The tile writer can flag framing errors on beats one to three core cycles
apart, because a discarded beat leaves ``smp_ready`` high. The frame-error
toggle flipped once for each error, and two flips between two ``reg_clk``
edges left the register side with no change, so ``FRAME_ERR`` stayed 0. The
toggle now flips only once its last flip has come back through a two-stage
synchronizer on ``clk``, and an error in the meantime waits in a pending bit
and merges into the next flip (aeec8f6). The return path is a new crossing,
listed at both sign-off levels.

The crossing's unit testbench (``tests/unit/top/run.sh``) now sends 96 close
pairs a seed, 32 at each spacing, each from a random ``reg_clk`` phase, and
checks ``FRAME_ERR`` through the register port after each pair.

.. list-table:: Pairs whose ``FRAME_ERR`` stayed 0, of 96 a seed
   :header-rows: 1

   * - seed
     - 1 cycle apart
     - 2 cycles apart
     - 3 cycles apart
     - old toggle
     - new toggle
   * - 1
     - 25
     - 5
     - 0
     - 30
     - 0
   * - 2
     - 17
     - 7
     - 0
     - 24
     - 0
   * - 3
     - 16
     - 8
     - 0
     - 24
     - 0
   * - 4
     - 18
     - 5
     - 0
     - 23
     - 0
   * - 5
     - 21
     - 5
     - 0
     - 26
     - 0
   * - 6
     - 17
     - 7
     - 0
     - 24
     - 0
   * - 7
     - 19
     - 9
     - 0
     - 28
     - 0
   * - 8
     - 22
     - 8
     - 0
     - 30
     - 0
   * - 9 (short resets)
     - 22
     - 7
     - 0
     - 29
     - 0
   * - 10 (short resets)
     - 22
     - 10
     - 0
     - 32
     - 0

At three cycles (23 ns) the two flips always straddle a ``reg_clk`` edge in
the simulation, so none was lost there. A second case asserts the register
reset during a close pair and then expects a single error to set the bit
again. The whole bench passes at both designs on the RTL (``signoff run
--only design,bench``, 16 of 16 at each). The pending bit cannot be seen at
the ports at these clock rates: a clear by the register port comes at least
40 ns after the register side has seen a flip, and the return takes at most
about 31 ns, so a version that drops errors while a flip is out passed the
same tests. A mutant of the pending bit would therefore survive every bench.

Hold at a scan capture edge
---------------------------

The constraints false-pathed hold between ``core_clk`` and ``reg_clk`` in
both modes. In mode shift the tester runs both clocks in step at 40 ns, and a
capture edge pulses both, so every path between them is a same-edge path.
The hold false paths now stand in mode func alone, and the flow, which times
func, holds the crossings to a zero minimum delay between the two clocks'
arrivals, which is the same check with the clock latencies, the uncertainty
and the hold time counted. Its hold repair then mends them (f0d018f). The
same change bared a pairing that is no path: ``scan_en`` carries an input
budget from each clock, and the hold of one clock's budget at the other
clock's flops read -0.016 ns at the block's fast corner. Each flop is judged
against its own clock's budget, and the other pairing is false-pathed in
shift.

``make crossing-hold`` reads a level's sign-off database and parasitics and
reports the hold of the paths between the clocks in mode shift, with the
sign-off's own cell libraries (``scan_en`` apart):

.. list-table:: Worst hold between the clocks in mode shift (ns, failing endpoints)
   :header-rows: 1

   * - level and direction
     - slow before
     - slow after
     - typical before
     - typical after
     - fast before
     - fast after
   * - top, ``reg_clk`` to ``core_clk``
     - -0.639 (82 of 234)
     - +0.407
     - -0.370 (45)
     - +0.261
     - -0.297 (108)
     - +0.065
   * - top, ``core_clk`` to ``reg_clk``
     - +1.100
     - +1.268
     - +0.732
     - +0.870
     - +0.478
     - +0.599
   * - block, ``reg_clk`` to ``core_clk``
     - +0.145
     - +0.868
     - +0.132
     - +0.583
     - +0.056
     - +0.358
   * - block, ``core_clk`` to ``reg_clk``
     - +1.236
     - +0.419
     - +0.772
     - +0.250
     - +0.468
     - +0.120

The top's worst path before was ``u_reg.cfg_set_valid`` into the first stage
of ``u_pull.u_sync_valid``. The ``reg_clk`` tree reaches its registers some
0.7 ns before ``core_clk`` reaches the top's at the fast corner, and 1.5 ns at
the slow one, and a short path lost the value launched at the same edge. The
two-lane block met the check by its longer paths alone. After the mend, 235
endpoints lead from ``reg_clk`` to ``core_clk`` (the frame-error return is
the new one) and 21 the other way, and every one meets at every corner. The
sign-off's ``slack`` passes in both modes at both levels, and the flat run of
both levels meets hold in shift at every corner (+0.162, +0.112 and +0.004 ns
at slow, typical and fast).

The top's hold repair grew from 4,667 to 6,731 buffers, counted from the
layout logs of each build. We did not trace how many of the extra 2,064 sit
on the crossings' paths.

Gates that passed any failure
-----------------------------

A gate that allowed a listed miss passed any failure of its command while
``signoff/pending`` held a row under its key, also a check that could not
run. The trunk, view-arc and steady-clutter gates now pass only exit status
1, and our scripts end with 2 when an input cannot be read or they crash,
where a traceback used to end with 1. The derivative's measures pass status 1
only beside the script's own FAIL verdict, because the timer and the router
end with 1 on a Tcl error. The flat gates pass a violated check and corner
only under a row of its own (``flat_timing_hold_fast``, for example), and only
as far as the worst slack that begins the row (28ad852, 0c0751e).

.. list-table:: Bad cases of the gates, each with its row present
   :header-rows: 1

   * - gate
     - bad case
     - before
     - after
   * - ``trunk``
     - a DEF that is not there, a report that cannot be written
     - passed
     - fails, status 2 is no measured miss
   * - ``views`` (both arc checks)
     - missing model arcs, a table with empty values
     - passed
     - fails
   * - ``l4_views``, ``lane_views``
     - a table with empty values
     - passed (the crash ended with 1)
     - fails
   * - ``steady_clutter``
     - a copy of the check that finds no model
     - passed
     - fails
   * - ``flat_timing``, ``flat_timing_fill``, ``flat_timing_place``
     - a setup miss at fast, a hold miss at slow, a hold miss at fast ten
       times the listed one, a row without its slack, empty or missing figures
     - the first two passed, the third was not distinguished
     - fails
   * - ``derivative_skew``, ``derivative_drop``, ``derivative_scan``
     - an empty netlist (a Tcl error), drop figures that cannot be read, a
       missing netlist
     - passed
     - fails
   * - route, lane route, global route
     - a missing or unreadable report
     - failed without a reason
     - fails with its reason

Each of these runs in CI's case targets (``check-trunk-case``,
``check-views-case``, ``check-flat-case``, ``check-derivative-cases``,
``check-steady-clutter-case``), beside a case in which a listed miss still
passes.

The lanes' clock nets and the trunk rule
----------------------------------------

A clock net counted as trunk only when every load was a buffer, an inverter
or a clock gate, so the top's four nets into the lanes' ``clk`` pins were leaf
nets. The clock tree stage and the trunk report now take a hardened lane's
clock pin as a tree load, with the SRAMs' clock pins still leaves (a6616fa).
The four nets' drivers keep the tree builder's ``sg13g2_buf_8``: resized to
``sg13g2_buf_16`` like the other trunk drivers, they put the rest of the top's
tree 12 ps later and took the slow skew of ``core_clk`` to 0.616 ns in a trial
build.

.. list-table:: Clock trunk at the rule's width on Metal4 and Metal5
   :header-rows: 1

   * - level
     - old report, before
     - new report, before
     - new report, after
   * - top
     - 99.991% of 102,753 um (308 nets)
     - 99.185% of 103,588 um (312 nets)
     - 99.996% of 106,908 um (324 nets)
   * - lane, counted once
     - 99.994% of 86,254 um
     - 99.994% of 86,254 um
     - 99.994% of 86,254 um (the same layout)
   * - top and four lanes
     - 99.993% of 447,769 um
     - 99.807% of 448,605 um
     - 99.994% of 451,924 um

Before, the four nets held 835.22 um, none at the rule, most of it on Metal4
at single width. After, they are routed at the rule on Metal4 and Metal5
except a 1.10 um single-width landing at each lane pin, because the lane's
``clk`` pin is 0.72 x 0.20 um inside a Metal5 obstruction over the whole lane.
These 4.40 um are all that the top has off the rule. A wider pin needs a lane
rebuild and was not tried. The report measures a landing on its own lane pin
against the rest of that lane's obstruction only. A DEF whose lane clock net
runs off the rule lowers the share (39.73% in ``tests/cases/trunk_block``,
where the old report gave 100%), and the levels' report fails on a top report
that counts three lane pins.

Verdicts and figures
--------------------

.. list-table:: Sign-off on the build of ad159ab
   :header-rows: 1

   * - level
     - verdict
     - time, peak memory
     - setup at slow, hold at fast
   * - ``glrt_lane``
     - SIGNOFF PASS, 28 checks passed
     - 680 s, 5.7 GB
     - +0.441, +0.053 ns (the release's)
   * - ``jarvis_glrt_l4``
     - SIGNOFF OPEN, 28 passed, ``mutants`` (25 of 30) and ``drc`` (TopMetal2,
       ``tool:``) open
     - 2,797 s beside the writing of the top's views, 10.3 GB
     - +0.745, +0.029 ns (release 2.0: +0.833, +0.022)
   * - ``jarvis_glrt``
     - SIGNOFF OPEN, 28 passed, ``drc`` (TopMetal2, ``tool:``) open
     - 3,784 s, not measured
     - +0.474, +0.093 ns

``make signoff-derivative`` ended with exit 0 after 96 minutes, and ``make
signoff`` with exit 0 after 90 minutes, every check of our own passing. The
TopMetal2 ``tool:`` rows were tried again in both runs with the same result.
The flat run meets every corner and mode as routed (hold +0.162, +0.112 and
+0.004 ns at slow, typical and fast). With the fill read as grounded metal it
misses hold at the fast corner by 0.014 ns on 29 of the top's own endpoints
(the tile writer's beat registers and scan-in hops of the SRAM wrappers and
the normalizer), which stays open as ``flat_timing_fill_hold_fast``, and the
release's flat miss as routed is closed. The two-lane block's slow view now
agrees with its own timing within 1% at the check point (0.93%), so its
``views`` row is closed too. The block's trunk is 99.989% of 285,250 um, with
31.89 um off the rule in seven nets whose causes were not examined.

The lane's layout did not change: its DEF is the release's, byte for byte,
and its sign-off figures are the release's. The top's slow-corner skew of
``core_clk`` rose from 0.572 to 0.593 ns over both levels (``make
derivative-skew``), 7 ps inside the 0.6 ns limit, and is the figure to
watch.

The flat run and our other measures read the kit's cell Liberty (revision
0.1.4), which the flow reads as well, while the sign-off reads the flow
platform's copy (revision 0.1.3). The same crossing path read 42 ps apart
between them at the block's fast corner, which is the likely cause of the
gap between the flat hold and the top's own sign-off hold that the release
left untraced. Only ``make crossing-hold`` takes the sign-off's libraries.
