The kit's whole DRC deck
========================

The sign-off's DRC runs the kit's main rules. The kit's extra rules
(``sg13g2_maximal.drc``), its density rules and its antenna deck are outside
it, and the one earlier run of the extra rules on the whole release GDS
crashed. These runs took the whole deck through the kit's own driver,
``run_drc.py``, on release 1.0's GDS (the build of 588fdd2). They are outside
CI and ``make signoff``; ``make kit-drc`` repeats them.

Why the first run crashed
-------------------------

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
-------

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
-------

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
-----------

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
