Clock transition on the two-lane block
======================================

The specification limits the transition on clock nets to 0.3 ns at every
corner (Long-life grade), and the constraints set it with
``set_max_transition -clock_path``. On the block as built at d2b7e49, whose
layouts are those of ad159ab, one clock pin was over it at the slow corner in
both modes:

.. code-block:: text

   jarvis_glrt:electrical:slew/func/slow_1p08V_125C: clkbuf_leaf_0_reg_clk/A 0.3295 ns (at most 0.3)
   jarvis_glrt:electrical:slew/shift/slow_1p08V_125C: clkbuf_leaf_0_reg_clk/A 0.3295 ns (at most 0.3)

The sign-off's electrical check passed that build (``signoff run
signoff/jarvis_glrt.toml --only electrical``, 19 of 19 items, 310 s), so the
sign-off does not show this miss. Figures below come from our own check
unless a line names the sign-off.

The check
---------

``make clock-slew`` (``scripts/clock_slew.sh`` and ``scripts/clock_slew.tcl``)
reads a sign-off run's database and the extraction of each corner, with the
sign-off's cell libraries, sources the constraints in mode func and in mode
shift, one mode and corner a session, and compares the slew at every pin of
every clock net with the clock limit that the grade script writes. It prints
the misses and the five highest pins, exits 1 on a measured miss and 2 when a
session gives no figure. ``CLOCK_SLEW_LEVEL`` picks the lane, the block or
the four-lane top, and ``CLOCK_SLEW_RUN`` the sign-off run; ``make signoff``
runs it after the block's whole sign-off, ``make signoff-derivative`` after
each level's, and CI on each level's routed sign-off run.

Bad cases (``make check-clock-slew-case``, on CI's routed sign-off run): a
0.1 ns clock limit gives a measured miss (848 pins on the build of the first
attempt below), a grade without a clock limit and a missing extraction give
no figure. On the build of d2b7e49 the check failed with the miss above.

Before, build of d2b7e49 (``make clock-slew`` on the electrical run's
extraction), worst clock pin in ns:

.. list-table::
   :header-rows: 1

   * - level
     - slow
     - typical
     - fast
     - pins over 0.3 ns
   * - block
     - 0.3295 (``clkbuf_leaf_0_reg_clk/A``)
     - 0.2852
     - 0.2508
     - 1 at slow, in both modes
   * - lane
     - 0.2352 (``clkbuf_leaf_3_clk/A``)
     - 0.1919
     - 0.1664
     - 0
   * - four-lane top
     - 0.2836 (``clkbuf_3_0_0_reg_clk/A``)
     - 0.2368
     - 0.2059
     - 0

The next highest pins of the block at slow were ``clkbuf_1_0__f_reg_clk/A``
and ``clkbuf_2_0_0_clk/A`` at 0.2886 ns and ``clkbuf_2_1_0_clk/A`` at
0.2874 ns.

Cause
-----

The block's ``reg_clk`` port is on the west edge, and its 529 registers sit
in the register bank about 1.8 mm east of it. The tree builder reached them
by a chain of three tree buffers: ``clkbuf_0_reg_clk`` beside the port,
1,399 um (pin to pin, Manhattan) to ``clkbuf_1_0__f_reg_clk``, and 1,170 um
on to ``clkbuf_leaf_0_reg_clk``. The trunk nets keep to Metal4 and Metal5 at
the rule's width, and the router steps between the two layers every few tens
of microns: ``clknet_1_0__f_reg_clk`` has 54 Via4 cuts, and the kit's LEF
gives each 20 ohms, so 1,080 of the net's 1,814 ohms on the sign-off's
extraction are vias (180 fF). The flow reads the platform's RC values, with
2 ohm vias: its estimate gave the same pin 0.115 ns after the tree and
0.096 ns at global route, and its own extraction of the first attempt's
layout below read no clock pin above 0.2373 ns where the sign-off's read
0.3371 ns.
So nothing in the flow could see these slews, and the flow's repairs do not
touch clock nets.

The block's tree buffers' nets that span 575 um to 1.4 mm read 0.18 to
0.34 ns at slow, and no tree buffer's net under 500 um passed 0.21 ns at any
level (those read on the two block builds, the lane and the four-lane top).
How a long net's route steps between the layers decides its worst pin, so
the same net moved by 87 ps between two routes.

The mend
--------

The tree stage (``flow/cts.tcl``) now gives each load that lies farther than
``CLOCK_REPEATER_DISTANCE`` (um, Manhattan, pin to pin) from its clock
driver, with the loads within half that distance of it, an
``sg13g2_buf_16`` halfway between the driver and their centre, and checks the
new nets, and the nets that gained a repeater, in turn until no load lies
past the distance. The repeaters are tree cells to the trunk rule and to the
placement clear of the Metal4 straps, which follow in the same stage. Only the block's
configuration sets the distance, so the lane and the four-lane top build as
before: after the change both rebuilt from their tree stage to the same DEF
and GDS, byte for byte.

.. list-table:: Attempts, block, ``make clock-slew-routed`` on ``make routed-signoff``
   :header-rows: 1

   * - distance
     - repeaters
     - worst at slow
     - pins over 0.3 ns
     - routed sign-off setup at slow / hold at fast
   * - none (d2b7e49)
     - 0
     - 0.3295 ns
     - 1
     - +0.474 / +0.093 ns (whole sign-off of ad159ab)
   * - 1,000 um
     - 4, on the two ``reg_clk`` nets and the two level-1 nets of ``clk``
     - 0.3371 ns at ``clkbuf_7_58__f_clk/A``
     - 4, all loads of ``clknet_6_9_0_clk``
     - +0.726 / +0.059 ns
   * - 500 um, new nets only (795ec4d)
     - 71
     - 0.2209 ns at ``clkbuf_0_u_lane_1__lane__0851_/A``
     - 0
     - +0.362 / +0.105 ns (whole sign-off)
   * - 500 um, nets checked again (b90b266)
     - 75
     - 0.2180 ns at ``clkbuf_leaf_6_u_lane_1__lane__0862_/A``
     - 0
     - +0.729 / +0.111 ns (the same in the whole sign-off)

At 1,000 um the four long nets and their repeaters' nets fell to 0.076 to 0.106 ns, but
``clknet_6_9_0_clk`` (575 um, seven loads), unchanged in place, was routed
anew with 70 Via4 cuts and rose from 0.2505 to 0.3371 ns. At 500 um the
pass of 795ec4d took up only the repeaters' own nets, so the driver-side
halves of the four longest nets, 561 to 716 um, kept their repeater past the
distance (at 0.08 to 0.11 ns). That layout went through ``make signoff``
(SIGNOFF OPEN on the TopMetal2 ``tool:`` row alone, ``make clock-slew``
0.2209 / 0.1637 / 0.1414 ns, ``core_clk`` skew 0.424 ns at slow, trunk
99.986% with one spacing miss). b90b266 checks a net again after it gains a
repeater, which adds four repeaters on those halves; no tree buffer's net of
the final layout spans more than 503 um (cell origin to cell origin).

After, build of b90b266
-----------------------

.. image:: block_routed.png

The routed block of b90b266, 4941.60 x 1111.32 um, drawn by ``make picture``
from its GDS without TopMetal1 and TopMetal2; the twelve SRAM macros are
yellow.

The block was built at b90b266 with eight layout threads, and ``make
signoff`` ran on that build (2,998 s, exit 0, largest process 16.4 GB). The
tree stage placed 75 repeaters: 37 on the free trees of ``clk`` and
``reg_clk`` (four of them on a first repeater's net) and 38 behind the lanes'
clock gates, whose nets of 580 to 715 um read up to 0.258 ns on the build
of d2b7e49.

.. code-block:: text

   signoff: clock-slew passed in 50 s
   clock_slew: func slow: 30180 clock pins, worst 0.2180 ns at clkbuf_leaf_6_u_lane_1__lane__0862_/A, limit 0.3 ns, 0 over
   clock_slew: shift slow: 30180 clock pins, worst 0.2180 ns at clkbuf_leaf_6_u_lane_1__lane__0862_/A, limit 0.3 ns, 0 over
   clock_slew: func typical: 30180 clock pins, worst 0.1818 ns at clkbuf_leaf_6_u_lane_1__lane__0862_/A, limit 0.3 ns, 0 over
   clock_slew: func fast: 30180 clock pins, worst 0.1586 ns at clkbuf_leaf_6_u_lane_1__lane__0862_/A, limit 0.3 ns, 0 over

The worst pin at slow is a load of ``clknet_2_0__f_u_lane_1__lane__0862_``, a
net behind a lane's bank gate with seven loads that spans 502 um.

.. list-table:: The block before (build of ad159ab, whole sign-off) and after (build of b90b266, whole sign-off)
   :header-rows: 1

   * - figure
     - before
     - after
   * - sign-off verdict
     - SIGNOFF OPEN, 28 passed, ``drc`` open on the TopMetal2 ``tool:`` row alone
     - the same, 2,037 s (``runs/signoff_block.txt``)
   * - worst clock pin at slow / typical / fast (``make clock-slew``)
     - 0.3295 / 0.2852 / 0.2508 ns, one pin over 0.3 ns (build of d2b7e49)
     - 0.2180 / 0.1818 / 0.1586 ns
   * - setup at slow / hold at fast (sign-off)
     - +0.474 / +0.093 ns
     - +0.729 / +0.111 ns
   * - skew of ``core_clk`` at slow / typical / fast (``make skew``)
     - 0.250 ns at slow
     - 0.421 / 0.259 / 0.176 ns
   * - skew of ``reg_clk`` at slow / typical / fast
     - not recorded
     - 0.157 / 0.095 / 0.061 ns
   * - hold in shift, ``reg_clk`` to ``core_clk``, slow / typical / fast (``make crossing-hold``)
     - +0.868 / +0.583 / +0.358 ns
     - +0.627 / +0.431 / +0.262 ns
   * - hold in shift, ``core_clk`` to ``reg_clk``
     - met
     - +0.701 / +0.500 / +0.316 ns
   * - clock trunk at the rule's width (``make trunk``)
     - 99.989% of 285,250 um, 31.89 um off it in seven nets, no spacing miss
     - 99.994% of 287,602 um, 16.97 um off it in six nets, three spacing misses on two nets
   * - cells, synthesized / after routing
     - 123,920 / 164,630
     - 123,920 / 164,616
   * - power at sign-off
     - 120.12 mW
     - 121.57 mW

The latest registers of ``core_clk`` at slow are those behind lane 0's bank
gate 3, at 2.518 ns, and the earliest an SRAM clock pin at 2.097 ns; the
repeaters on the gated branches delay those branches, which the tree builder
had balanced without them. The skew keeps 0.179 ns of the 0.6 ns limit.

The trunk's spacing misses are on tapered pieces, where the router narrows a
trunk wire to the default width at a pin: on
``clknet_0_u_lane_0__lane_u_levinson__00088_`` a 0.96 um Metal4 segment and
its via pad lie 0.280 and 0.275 um from the signal net ``net48476`` at
(1148.88, 508.62) um, and on ``clknet_0_u_lane_0__lane_u_levinson__00092_`` a
0.37 um Metal5 segment lies 0.415 um from a VDD strap at (1264.15, 676.94) um,
where the rule asks 0.420 um. The kit's own spacing of 0.21 um is met. They
are listed in the ``trunk`` row of ``signoff/pending`` with the share.

The lane and the four-lane top
------------------------------

The lane and the four-lane top keep the layouts of ad159ab, byte for byte
(rebuilt from their tree stage at b90b266), and with them the sign-off
verdicts recorded in ``runs/capture_and_trunk.rst`` (``runs/signoff_lane.txt``,
``runs/signoff_l4.txt``). Their clock nets are within the limit (``make
clock-slew`` with ``CLOCK_SLEW_LEVEL=glrt_lane`` and ``jarvis_glrt_l4`` on each
level's electrical run of d2b7e49's build): the lane at 0.2352 ns and the top
at 0.2836 ns at the slow corner, so the top keeps 16 ps. Neither level sets
``CLOCK_REPEATER_DISTANCE``; the top's ``clknet_leaf_1_reg_clk`` (1,342 um)
and ``clknet_1_0__f_clk`` (1,327 um) would take repeaters under it, and ``make
signoff-derivative`` was not run again here.
