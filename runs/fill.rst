Metal fill
==========

Release 1.2 is the first layout with metal fill. The kit's density rules ask
for 35% to 60% of Metal1 to Metal5 over the die and 25% in every 800 um
window, and 25% of TopMetal1. Without fill the block had 12.8% to 30.6% on
Metal1 to Metal5 and 6.2% on TopMetal1 (release 1.0, ``runs/kit_drc.rst``).
TopMetal2 belongs to the chip and stays empty here (``doc/integration.rst``).

The fill stage
--------------

Fill is part of the final stage, after the trunk repair, so ``make`` rebuilds
it. The stock flow's ``density_fill`` places it on rules that
``scripts/fill_rules.py`` writes into the build folder from the platform's own
file. The platform's rules (5 x 2 um shapes kept 1.0 um from other metal)
reached only 17.2% on Metal2 and 22.1% on Metal3, because the routed areas
leave few gaps of that size. The run-time rules keep the platform's shape
direction but let the shapes shrink to 1 x 1 um, at the kit's 0.42 um
spacing, on Metal1 to Metal5 (the kit's minimum filler width is 1.0 um, its
maximum 5.0 um). TopMetal1 keeps the platform's rule, and TopMetal2 is left
out.

``flow/fill_keepout.tcl`` then takes fill out of three places:

========================  ==========================================================
Keep-out                  Nearest fill shape (build of the fill trial)
========================  ==========================================================
clock trunk (856 nets)    1.000 um on Metal1 to Metal5, against the rule's 0.42 um
SRAM macros               0.460 um from the outline on Metal1 to Metal4, none inside
port pins                 3.6 um or more on every layer
========================  ==========================================================

These distances were measured with KLayout queries on the fill trial's build,
which had the same fill stage on release 1.1's route. They were not measured
again on the release build. The stage takes 3.4 s, and the final report's
extraction, which now reads the fill, grows from 5 to 16 s.

``make compare-eco`` holds the final DEF to the route before fill with
``--fill``: on the release build only the FILLS section differs, with 959,511
shapes added, and no net is rerouted.

What fill does to timing
------------------------

The flow's extraction reads the fill, and its SPEF grows from 1,253.9 to
1,362.7 pF (+8.7%). The sign-off's extraction leaves fill out, so its slack
is that of the unfilled route. To see what the fill costs, ``make
fill-timing`` turns every fill shape into VSS wiring (``flow/fill_as_metal.tcl``)
and runs the sign-off's slack check on that DEF. Counting floating fill as
grounded metal is the pessimistic case. The same target extracts the route
before fill for the skew report. All figures are from the build of commit
219be2f (layout unchanged since):

==========================================  ===========  ==========  ===========================
Run                                         setup (ns)   hold (ns)   skew slow/typ/fast (ns)
==========================================  ===========  ==========  ===========================
before fill, the flow's extraction          not run      not run     0.459 / 0.276 / 0.183
with fill, the flow's extraction            not run      not run     0.453 / 0.272 / 0.184
the sign-off's extraction (fill not read)   +0.736       +0.031      not run
fill as grounded metal, sign-off slack      +0.577       +0.014      not run
==========================================  ===========  ==========  ===========================

Setup loses 0.16 ns and stays far from its limit. Hold needed a closer look,
because it was only +0.031 ns. With the fill as metal the worst hold moves to
the fast corner, on a path of the estimator's first MAC
(``g_pipe[0].u_mac.g_lag[9].g_owned.held_re[5]`` to ``fetch_sub``, through
the hold buffer ``hold72927``), at +0.014 ns. In the fill trial on release
1.1's route the same path was the second worst without fill (+0.032 ns), and
the fill loaded its capture clock's branch about 23 ps more than the launch
branch. It stays positive in the pessimistic case. The skew barely moves, because the trunk
keeps 1.0 um of room to the fill.

The sign-off itself signs the block off on its own extraction, without the
fill. The release record gives both figures.
