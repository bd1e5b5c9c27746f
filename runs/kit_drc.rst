The kit's whole DRC deck
========================

The sign-off's DRC runs the kit's main rules, and from release 1.2 on also
its density rules. The kit's extra rules (``sg13g2_maximal.drc``) and its
antenna deck are outside it. ``make kit-drc`` runs the whole deck through the
kit's own driver, ``run_drc.py``, outside CI and ``make signoff``.

Release 2.0
-----------

Release 2.0 is the four-lane top ``jarvis_glrt_l4``, whose merged GDS holds
the top's own cells and fill, the twelve SRAM macros and four copies of the
lane ``glrt_lane`` with the lane's fill. Its die is 6030.24 x 1353.24 um, 1.5
times the block's, so ``make kit-drc`` cuts it into fourteen windows of
430.7 um with 160 um of halo and runs seven at a time.

The first run and the fill fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first run took the merged GDS of the closure run of f67ac02 (sha256
e20d3b85...). Its windows and density part finished. The extra rules found
60 markers of the design's own, on the filler shapes::

    M2Fil.b   52   Metal2 fill closer than 0.42 um to other Metal2 fill
    M3Fil.b    8   Metal3 fill, the same

That is 13 on Metal2 and 2 on Metal3 in each of the four lanes, and none in
the top's own fill. The lane's fill stage packs fill shapes and then cuts
keep-out areas from them (``flow/fill_keepout.tcl``). Where two keep-out cuts
fall close together across one packed shape, they leave two pieces of it from
0.045 to 0.19 um apart, which the kit's fill spacing rule does not allow. The
stage now drops the smaller of two pieces of one shape that lie closer than
0.42 um, which takes out 15 of the lane's 207,740 fill shapes. A new check,
``scripts/check_fill_space.py`` (``make lane-fill-space`` and ``make
l4-fill-space``), measures fill width and spacing per layer by the kit's fill
rules on the filler datatype. On the old merged GDS it reports the same 60
pairs as the deck, on the rebuilt lane none, and its bad case runs in CI.

The antenna part of that run was still running when the machine was
restarted and gave no result. That run also shared the machine with timing
and equivalence runs and, for its last hour, with a sign-off, so its times are
not used here.

The release run
~~~~~~~~~~~~~~~

The deck then ran on the merged GDS of the fixed layout, built by ``make
l4-gds LAYOUT_THREADS=8`` in a clean clone of commit 4035cbc with an empty
build folder (7:57, both levels from the RTL). Its digest is::

    cfa668e64a53d0f161d620a84c2bf25fe9645ab45911ddaee4852feee8f6136c

The later commits up to the release change no layout input, and the release
run's GDS has the same digest (``runs/release.rst``, Release 2.0). ``make
kit-drc`` took 2 h 36 min (00:21 to 02:57 UTC) with nothing else running on
the machine apart from a two-second test of the make steps. It ended with exit
0, and every part finished and reported:

==============================  ==========  =========  ======================================
part                            wall time   peak       markers
==============================  ==========  =========  ======================================
main and extra rules, w0, w13   37:41,      3.7 GB     none in the cores
                                38:06
main and extra rules, w1 to w4  47:47 to    4.6 to     none in the cores
and w9 to w12                   55:05       5.1 GB
main and extra rules, w5 to w8  1:03:22 to  5.8 to     none in the cores
(the SRAM rows)                 1:06:56     6.0 GB
the kit's SRAM cell alone       8:55        1.2 GB     512, all ``metal1_pin_Offgrid``
density, whole GDS              20:46       2.0 GB     TM2.c only (TopMetal2, the chip's)
antennas, whole GDS             34:35       9.2 GB     none
==============================  ==========  =========  ======================================

The windows ran seven at a time, and the machine's used memory stayed under
26 GB. Density and antennas ran together after them, in deep mode on four
threads. The antennas needed 9.2 GB, less than the block's 13.4 GB on a
smaller die.

The merge finds no marker of the design's own in any of the fourteen cores,
so the fill fix cleared the 60 fill markers and left nothing new. Each of the
twelve SRAM instances holds the 512 off-grid Metal1 pin markers that the same
driver finds on the kit's own GDS of ``RM_IHPSG13_1P_512x32_c2_bm_bist``::

    kit cell RM_IHPSG13_1P_512x32_c2_bm_bist at (2071.680, 582.120): 512 of the kit's 512 markers
    ...
    kit cell RM_IHPSG13_1P_512x32_c2_bm_bist at (3541.920, 582.120): 512 of the kit's 512 markers
    markers: 0 in 0 rules, 14 windows
    chip's rule TM2.c: 1 markers, first at (3015.12, 676.62)
    markers: 0 in 0 rules, density
    markers: 0 in 0 rules, antenna

The markers that remain are therefore the kit's SRAM cell's own off-grid pin
shapes (6,144 in all) and the die's TopMetal2 minimum, which is the chip's
layer. Density passes on every layer that the top draws:

=========  ========  ===========
layer      global    kit's range
=========  ========  ===========
Activ      35.30%    35 to 55%
GatPoly    19.73%    15% or more
Metal1     44.35%    35 to 60%
Metal2     38.67%    35 to 60%
Metal3     40.75%    35 to 60%
Metal4     44.30%    35 to 60%
Metal5     46.95%    35 to 60%
TopMetal1  34.61%    25 to 70%
TopMetal2  0%        the chip's
=========  ========  ===========

Activ has 0.30 points of margin over its minimum. The top draws no Activ fill,
so the figure comes from the cells, the taps and the macros alone.

Release 1.2
-----------

The deck ran on release 1.2's filled GDS (sha256 1c4ec0df...062a, the build of
commit 219be2f, whose layout later commits leave unchanged) by ``make
kit-drc KIT_DRC_JOBS=9`` in 86 minutes, with nothing else on the machine
apart from a few short timing runs. Every part finished and reported:

================================  ==========  =========  ======================================
part                              wall time   peak       markers
================================  ==========  =========  ======================================
main and extra rules, w0          35:35       4.2 GB     none in the core
main and extra rules, w1 to w6    46:05 to    5.0 to     none in the cores
                                  47:42       5.3 GB
main and extra rules, w7          35:39       4.2 GB     none in the core
the kit's SRAM cell alone         6:13        1.1 GB     512, all ``metal1_pin_Offgrid``
density, whole GDS                16:48       2.6 GB     TM2.c only (TopMetal2, the chip's)
antennas, whole GDS               38:28       13.4 GB    none
================================  ==========  =========  ======================================

The windows are those of release 1.0 below (eight, 160 um of halo, flat, one
thread each). Their main rules took 315 to 430 s and their extra rules 1,808
to 2,422 s. The nine window jobs ran side by side, and density and antennas
ran together after them, both in deep mode on four threads.

The windows' merge (``scripts/drc_windows.py merge``) finds no marker of the
block's own in any core. Each of the twelve SRAM instances holds 512
off-grid Metal1 pin markers, and for every instance they are the 512 that the
same driver finds on the kit's own GDS of ``RM_IHPSG13_1P_512x32_c2_bm_bist``,
at the same positions once the instance's placement is applied::

    kit cell RM_IHPSG13_1P_512x32_c2_bm_bist at (206.880, 198.900): 512 of the kit's 512 markers
    kit cell RM_IHPSG13_1P_512x32_c2_bm_bist at (206.880, 912.420): 512 of the kit's 512 markers
    ...
    kit cell RM_IHPSG13_1P_512x32_c2_bm_bist at (4318.080, 912.420): 512 of the kit's 512 markers
    markers: 0 in 0 rules, 8 windows

So the off-grid shapes come with the kit's cell, and none lies outside it. The
merge fails where an instance shows another count, and its bad case shows
that. ``doc/integration.rst`` lists them as the kit's.

Density passes on every layer that the block draws, with the metal fill of
``runs/fill.rst``:

=========  ========  ===========
layer      global    kit's range
=========  ========  ===========
Activ      35.46%    35 to 55%
GatPoly    21.18%    15% or more
Metal1     44.51%    35 to 60%
Metal2     36.33%    35 to 60%
Metal3     36.45%    35 to 60%
Metal4     42.49%    35 to 60%
Metal5     46.46%    35 to 60%
TopMetal1  34.65%    25 to 70%
TopMetal2  0%        the chip's
=========  ========  ===========

No 800 um window broke a windowed rule. The one marker, TM2.c, is the global
minimum of TopMetal2, which belongs to the chip (``doc/integration.rst``), so
``make kit-drc`` names TM2.c and TM2.d as the chip's and fails on any other
density marker.

We ran the sign-off's drc again with the command at version 1.6d
(``signoff run signoff/jarvis_glrt.toml --only drc -j 4`` on the clean clone's
build of 8d83809, 2,402 s, 7.7 GB), to see whether a later version leaves
TopMetal2 to the chip. It does not. The check is open on the same item alone::

  OPEN  drc          3 of 4 items passed, 2402 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (2470.80, 555.66) in jarvis_glrt

So the ``tool:`` row for TM2.c stays in ``signoff/pending``.

The antenna deck needs the whole GDS. A probe on one window of release 1.1's
layout, rebuilt (8:46, 3.1 GB), gave 578 Ant.b markers. Ant.b is the rule
for a gate whose net reaches no diffusion at all, which is what a net cut off
from its driver by the clip looks like, and the whole GDS later gave none.
Windows therefore cannot serve the antenna part. A first
whole-GDS probe on that layout was ended by our memory guard after 36 minutes
at 9.3 GB, when other jobs had taken the machine's memory; it had reached the
via rules. The release run then finished in 38 minutes at 13.4 GB with no
marker.

Release 1.0
-----------

The one earlier run of the extra rules on the whole release GDS crashed.
These runs took the whole deck through the kit's own driver on release 1.0's
GDS (the build of 588fdd2).

Why the first run crashed
~~~~~~~~~~~~~~~~~~~~~~~~~

The earlier run gave the extra rules the whole GDS in deep mode on four
threads. It stopped with signal 11 after 12,428 s, before its first rule had
reported, in a worker thread of KLayout's hierarchical processor, inserting a
polygon into a set (address 0x10). That is no memory limit: the machine has
48 GB and the kernel did not end it. We tried to find the statement and the
thread count that fail:

==============================  ==============  =========  ================================================
run                             time            peak       outcome
==============================  ==============  =========  ================================================
200 um strip, deep, 1 thread    38 min          1.2 GB     finished, 3,702 markers
200 um strip, deep, 4 threads   37 min          1.3 GB     finished, the same 3,702 markers
200 um strip, flat, 1 thread    15 min          1.3 GB     finished, 4,625 markers (flat counts every
                                                           instance)
whole GDS, deep, 4 threads      1 h 14 min      6.0 GB     ended by the kernel's out-of-memory killer, when
                                                           our other runs had taken the memory; it was in
                                                           the deck's layer derivations (line 1706)
whole GDS, deep, 1 thread       1 h 41 min      5.3 GB     stopped by us to free memory for the sign-off,
                                                           still in the layer derivations (line 1938)
==============================  ==============  =========  ================================================

Four threads gave no speed in deep mode, and deep mode took about 2.5 times as
long as flat on the same strip. Neither whole-GDS run reached the point where
the first one crashed, so the crash is not reproduced and its cause is not
shown. What the trace shows points at the threaded deep processor, not at a
rule or a layer, but that is a reading of one trace. We therefore run the
extra rules flat on one thread, in windows.

Windows
~~~~~~~

``scripts/drc_windows.py`` cuts the GDS into eight windows along its length,
each with a core of 617.7 um and 160 um of the neighbours on either side, so
that the windows overlap by 320 um, more than the deck's largest rule distance
(150 um, the pad width). Each window runs through the driver
(``scripts/kit_drc_window.sh``: ``--mp=1 --density_thr=1 --no_density
--run_mode=flat``), which runs the main rules and then the extra rules. A
marker counts in the window whose core holds its centre, so a shape cut at a
window's edge, which the clip makes, is never counted. The merge fails on a
window whose main or extra rules did not finish, and its bad case shows that
and the halo rule. Density and antennas run on the whole GDS with
``--density_only`` and ``--antenna_only``.

Results
~~~~~~~

Each window's time and peak memory are from ``/usr/bin/time``; the markers
are those whose centre lies in the window's core. The machine ran other jobs
beside these, so the times are long.

======  =====================  ========  =======  ==========  =========  ========
window  core x (um)            main (s)  extra    wall time   peak       markers
======  =====================  ========  =======  ==========  =========  ========
w0      0.0 to 617.7           690       4745     1:30:53     4.3 GB     1016
w1      617.7 to 1235.4        933       6629     2:06:25     5.1 GB     520
w2      1235.4 to 1853.1       892       6295     2:00:10     5.1 GB     516
w3      1853.1 to 2470.8       946       6337     2:01:45     5.1 GB     1020
w4      2470.8 to 3088.5       1119      6542     2:08:06     5.0 GB     1020
w5      3088.5 to 3706.2       1335      6108     2:04:29     4.9 GB     516
w7      4323.9 to 4941.6       980       4720     1:35:27     4.1 GB     1016
w8      3706.2 to 4015.0       801       -        -           -          not finished
w9      4015.0 to 4323.9       740       -        -           -          not finished
w6      3706.2 to 4323.9       1399      -        1:11:54     -          ended by our guard, rerun as w8 and w9
======  =====================  ========  =======  ==========  =========  ========

The density part finished on the whole GDS in 1 h 7 min at 1.9 GB. The
antenna part (``--antenna_only``) was still building its ratios after
1 h 35 min, at 12 GB, when we stopped it so that the sign-off of release 1.1
would not be killed by the machine's out-of-memory killer, which had already
ended one sign-off run and one of the deep runs above. It reported nothing.
Window 6 was ended by our own guard at 21:09 for the same reason and was run
again as windows 8 and 9, the two halves of its core. Their main rules
finished; their extra rules were still running when this record was written,
so the core from 3706.2 to 4323.9 um has no result of the extra rules yet.

The markers
~~~~~~~~~~~

Every marker of the windows is ``metal1_pin_Offgrid`` from the main rules'
off-grid table: a Metal1 pin shape (layer 8/2) whose edge is off the 5 nm
grid. All of them lie inside the SRAM macros, about 512 a macro. The kit's own
GDS of ``RM_IHPSG13_1P_512x32_c2_bm_bist`` holds 513 such shapes, in its cell
``RM_IHPSG13_1P_BLDRV`` for example (x 235.351 um), so they come with the
macro and not from our flow. No placement on the grid moves them onto it, and
we may not edit the kit's files, so they stay open. The sign-off's DRC leaves
the macro's inside to the kit and does not see them.

The extra rules gave no marker in the core of any window that finished. Their markers in the
overlaps (NWell and pSD enclosures, minimum areas, endcaps and others) lie
where the clip cuts cells and wires, and each of those places is in the core
of the neighbouring window, where the same rule found nothing. The main rules
likewise found nothing else.

The density rules want 35% on Metal1 to Metal5 and 25% on TopMetal1 and
TopMetal2 over the die. The block has 30.57% on Metal1, 13.38% on Metal2,
17.27% on Metal3, 15.29% on Metal4, 12.81% on Metal5, 6.22% on TopMetal1 and
none on TopMetal2, with Activ at 35.46% and GatPoly at 21.18%, which pass. The
flow draws no metal fill, so these need fill, by the chip or by a fill stage
of the block; neither was done, and the markers stay open.

These runs used release 1.0's GDS. Release 1.1 differs in the wiring of 2,375
nets, and the deck was not run on it.
