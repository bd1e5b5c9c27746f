Registers at the lane's boundary
================================

Before the lane could be hardened as a level of its own, its ports had to meet
registers. In the lane of commit e36836b the load valid and beat fed 13 clock
gate enables and the state register, every lag, sample and threshold bit fed
12 bank registers, ``ld_ready`` was a gate, and ``res_ready`` reached the
result register's 41 enables and the state register. Commit 6d7c031 puts a
pin register behind every load input, makes ``ld_ready`` a flop, lets
``res_ready`` clear only ``res_valid``, and adds the lanes' scan ports. The
pin register also holds the one beat that the registered ``ld_ready`` can let
in after a CUT's last beat. In the top, each lane's load valid (dispatch) and
result ready (output stage) became flops of their own. The specification's
lane section describes the registers.

The lane's boundary check (``scripts/check_lane_boundary.py``, run by
``tests/unit/lane/run.sh``) passes on the new lane and fails on the old one::

  res_ready: 4 cells to res_valid
  127 load input bits, 42 output bits, 0 failures

  FAIL ld_valid[0] drives $logic_and.A, not the D input of a flop
  FAIL ld_smp[9] drives 12 cell inputs ($dff.D, $dff.D, ...), not one flop
  FAIL res_ready reaches 6 registers (res_hit, res_range, res_sweep_start, res_valid, res_xpow, state), more than 1

We ran ``signoff run signoff/jarvis_glrt.toml --only
design,bench,coverage,mutants -j 4`` on commit 6d7c031::

  PASS  design       14 of 14 items passed, 2 s
  PASS  bench        16 of 16 items passed, 63 s
  PASS  coverage     9 of 9 items passed, 64 s
  PASS  mutants      2 of 2 items passed, 561 s
  figures: bench_lane_cycles_per_cell=480.5
  SIGNOFF PARTIAL jarvis_glrt (not signed off): 4 passed; ...

The three surviving mutants are the ones that ``bench.rst`` explains (6, 17
and 22), and the mutants drawn in the new logic (a lane valid of the dispatch,
a beat select of a bank gate) were caught. Both designs pass all twelve bench
runs with every detection word as expected. The pin register adds one cycle to
every CUT, because the top's bus brings a lane's beats every other cycle and
the last beat now reaches the bank one cycle later.

.. list-table::
   :header-rows: 1

   * - figure
     - e36836b
     - 6d7c031
   * - ``lane_cycles_per_cell``, ``jarvis_glrt`` (two lanes)
     - 479.5
     - 480.5
   * - ``lane_cycles_per_cell``, ``jarvis_glrt_l4`` (four lanes)
     - 485.2 (commit 6bd090e, the lane of e36836b)
     - 486.2
   * - lane unit test, last beat to result
     - 455
     - 456
   * - lane unit test, worst interval back to back
     - 466
     - 466
   * - lines and branches covered (two lanes)
     - 99.56%, 99.09% (commit 1580aa0)
     - 99.57%, 99.10%
   * - mutants caught, all and control (two lanes)
     - 27 of 30, 20 of 20 (commit 1580aa0)
     - 27 of 30, 20 of 20
   * - synthesis of the two-lane block, cells
     - 124,545
     - 123,938
   * - registers
     - 22,002
     - 22,257
   * - registers of one lane
     - 7,206
     - 7,333
   * - cell area of one lane (um2)
     - 714,797
     - 719,541

Both syntheses ran ``make synth`` with four threads, the old RTL from an
export of commit e36836b. Their estimates of the layout miss the clock by
0.42 ns on an estimator path (new) and by 1.41 ns inside a lane multiplier
(old). Neither path passes the new registers, so we take the difference as
the synthesis's scatter. On this loaded machine the four-lane bench built in
19 to 22 s, and its twelve runs took 15 to 22 s together, against the 40 s
that the sign-off allows. ``make unit`` and ``make four-state`` pass (the
steady-clutter check fails as ``signoff/pending`` lists). Gate-level
simulation, equivalence and layout were not run, and the four-lane design has
no sign-off configuration yet, so its coverage and mutants were not measured.
