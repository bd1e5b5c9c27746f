Clock tree and routing
======================

These runs took the placed two-lane design through the clock trees, global and
detailed routing, fill cells and the GDS, and judged each routed database with
the sign-off command's timing and electrical checks. Every flow run took 4.5
to 6 minutes on eight threads from the synthesized netlist to the final
report, with detailed routing under half a minute, so each idea was tried on
the whole design.

Run F, the first pass
---------------------

The tree stage (``flow/cts.tcl``) builds both trees from the repaired
placement with the kit's fanout limit of 8 at the leaves and a skew bound of
0.3 ns, gives the 885 nets above the final buffer level the CLOCK_TRUNK rule
on Metal4 and Metal5, reads the constraints again behind the tree and repairs
timing. Global routing ended with no edge over capacity and detailed routing
with no violation. The sign-off's timing and electrical checks on the routed
DEF found::

   setup/func/slow_1p08V_125C: -0.62102 ns ... 313 of 44661 endpoints miss
   hold/func/fast_1p32V_m40C: -0.025378 ns ... 15 of 44419 endpoints miss
   slew/func/slow_1p08V_125C: 26 pins over; worst load_slew63914/A 0.8873 ns (at most 0.6)

The tree stage's own repair had spent itself on ``scan_en``. The flow leaves
the test controls free so that shift paths get hold repair, and the crossing
bound of 7.692 ns from ``reg_clk`` then applied to the enable's 22,000 loads,
2 ns short. The repair judged the target out of reach and stopped early. In
run G the flow leaves the setup of ``scan_en`` untimed, since it only changes
in shift, which the sign-off times at 40 ns.

Runs G to K
-----------

With ``scan_en`` out of the way the tree stage ended 0.56 ns positive and
every slack item of the sign-off passed. What remained were slew overruns on
long repair nets, which the flow's estimate had read as short. Run H kept a
fifth of each slew and load limit in hand and added a repair on extracted
wires behind the detailed route, which left two pins 8 ps over. From run I on
the flow aims at 0.54 ns, 10% under the limit, and the electrical check
passed.

Run H also carried the first RTL changes of this pass (the scaling of k at the
keep limit and the confirmation wait of the configuration pull), and run K the
last ones (six-bit float shifts in the whitener and registers of their own for
its held squares). Run K is the frozen design, with the outline fixed in the
settings.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - setup, func, slow
     - hold, fast
     - slew over 0.6 ns
   * - F
     - before e50ae7f
     - first pass
     - -0.621 ns, 313 ends
     - -0.025 ns, 15 ends
     - 26 pins, up to 0.887 ns
   * - G
     - e50ae7f
     - ``scan_en`` setup left to shift
     - met
     - met
     - 24 pins, up to 0.684 ns
   * - H
     - 07e8856
     - limits in hand, routed repair, new RTL
     - met
     - met
     - 2 pins, up to 0.609 ns
   * - I
     - 65594c5
     - flow aims at 0.54 ns
     - met
     - met
     - none
   * - K
     - 62a2496
     - frozen RTL and outline
     - see runs/signoff.rst
     - see runs/signoff.rst
     - see runs/signoff.rst

The slack and slew columns come from ``signoff run --only slack,electrical``
(runs F to H) and from whole runs (I, stopped in its DRC step, and K).

Run K
-----

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells (registers)
     - 125,033 (22,070)
   * - core, die
     - 4932.96 x 1096.20 um, 4941.60 x 1111.32 um
   * - utilization at the floorplan, after placement, after routing
     - 61.88%, 65.51%, 67.26%
   * - cells after placement, after routing (no fill)
     - 148,417, 158,232
   * - clock buffers and inverters, clock gates
     - 3,727, 145
   * - ``core_clk`` tree, by the tree builder
     - latency 1.62 to 1.80 ns, 181.6 ps, 592,355 um of wire
   * - ``reg_clk`` tree, by the tree builder
     - latency 1.73 to 1.85 ns, 113.6 ps, 17,018 um of wire
   * - global routing
     - 0.0% of the die over capacity, tightest gcell 98%
   * - detailed routing
     - 8,263,241 um, 1,207,156 vias, 0 violations
   * - routed repair on extracted wires
     - setup +0.365 ns, hold +0.064 ns, nothing to repair
   * - skew, registers and macro clock pins (``make skew``)
     - slow 0.315 / 0.207 ns, typical 0.186 / 0.126 ns, fast 0.107 / 0.088 ns
       (``core_clk`` / ``reg_clk``)
   * - clock trunk (``make trunk``)
     - 865 nets, 276,686 um, 99.30% on Metal4 and Metal5 at double width
   * - scan chains
     - 15 of 1,436 or 1,437 flops on ``core_clk``, one of 529 on ``reg_clk``

The trunk report's miss is pin access. Every trunk net keeps the rule on its
way, but where the router reaches a buffer's input it steps down through
Metal3 and Metal2 and narrows the wire beside the neighbouring pins. That adds
up to 354 um on Metal2, 455 um on Metal3 and 1,136 um at single width on
Metal4, at most a few um a net. The longest piece, 12 um, is on the
``reg_clk`` port's net, which runs 250 um from the west edge to its first buffer.

Own checks on run K, all from ``make``: the floorplan and scan check passes on
the routed DEF, the scan flush passes on all 16 chains of the final netlist and
fails on both broken copies, the equivalence proof of the final netlist
against the RTL passes (61 s and 3 s for its two steps) and fails on the
planted fault, and each of the trunk, skew and view checks rejects its bad
case.
