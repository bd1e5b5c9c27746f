Whole sign-off of the frozen design
===================================

``signoff run signoff/jarvis_glrt.toml`` was run whole on run K, the routed
and frozen design (layout from commit 62a2496, RTL frozen at 1ac0a79), twice.
The first run, at commit 7d8a1be, ended SIGNOFF FAIL on two checks. Every
layout, timing and deck check passed, DRC and LVS included, but ``rtl`` found
349 of 22,092 registers whose next states differ from the RTL's::

   FAIL  rtl          5 of 6 items passed, 3571 s
         fail registers: 349 of 22092 registers' next states differ from the RTL:
         u_front.u_estimator.u_normalizer.done, u_front.u_estimator.u_normalizer.held_re[0], ...
         note: 7 registers of the RTL have no partner: u_front.u_estimator.u_normalizer.u_lagk.value[4][6], ...
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for jarvis_glrt: run once with --record, and commit it

All 349 lie in the estimator's lag normalizer and its output pairing. Synthesis
removes seven normalizer registers that are constant from reset and merges
equal ones, so the registers that they feed have no partner with the same next
state, while outputs, clocks, resets and macro inputs were all proved equal.
The equivalence proof of the same final netlist against the RTL
(``make equiv``) holds for the whole design. We listed the two modules under
``[[retimed]]`` with that reason, and the second run, at commit 13598b4 with
``--record``, wrote ``runs/signoff.csv``.

Second run
----------

The second run took 64 minutes on eight cores and ended::

   PASS  rtl          7 of 7 items passed, 3828 s
         note: not a full proof: 1601 of 68267 compare points rest on 20000 random cycles
   SIGNOFF PASS jarvis_glrt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - 39 of 39 items, worst setup +0.347 ns, worst hold +0.055 ns
   * - electrical, clocks
     - 19 of 19, 16 of 16
   * - drc, lvs
     - 590 rules of the kit's main deck, 0 markers; 0 opens, 0 shorts
   * - routing, antenna
     - 0 violations on 158,736 signal nets, 8,263,242 um of wire; 0 antenna faults
   * - ir, power
     - 0.07% (0.86 mV) on each rail; 105.5 mW on the workload at the typical corner
   * - bench, gatesim
     - 12 runs, on the RTL and on both netlists from four starts
   * - coverage
     - 99.69% of lines, 99.41% of branches
   * - mutants
     - 28 of 30 caught, 20 of 20 in control (survivors 6 and 22, in ``lane_dft``
       and ``est_normalizer``)
   * - equiv, rtl
     - final netlist equal to the synthesized one; outputs, clocks, resets and
       macro inputs proved equal to the RTL, 20,523 of 22,124 registers proved,
       the rest by random cycles

Not run or not judged: the kit's extra DRC rules (left out as at a release of
this size) and its density rules (no metal fill), the macros' insides (the
kit's black boxes), glitch power, and the shift mode's capture paths beyond
what the timing checks see. The project's own checks are in ``runs/route.rst``
and the README: the trunk report misses (99.30%), the skew report, the scan
flush and the equivalence proof pass.
