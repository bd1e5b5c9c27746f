Bench, coverage and mutants on the lag-tapered estimate
=======================================================

After the lag-tapered estimate (default ETA 6320) and the hold rule at the k
limit were merged, the bench cases and the lane's steady-clutter case were
regenerated from the model at commit affd9e0. We then ran ``signoff run
signoff/jarvis_glrt.toml --only lock,design,bench,mutants,coverage`` on that
commit and again at commit 1580aa0, after the clutter60 case was extended.
Both runs end in SIGNOFF PARTIAL with all five groups passing.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen design (whole sign-off)
     - affd9e0
     - 1580aa0
   * - ``bench_lane_cycles_per_cell``
     - 479.5
     - 479.5
     - 479.5
   * - lines covered
     - 99.69%
     - 99.56%
     - 99.56%
   * - branches covered
     - 99.41%
     - 99.09%
     - 99.09%
   * - mutants caught
     - 28 of 30
     - 27 of 30
     - 27 of 30
   * - control mutants caught
     - 20 of 20
     - 20 of 20
     - 20 of 20
   * - clutter60 words with hits
     - 6 of 120
     - 0 of 120
     - 312 of 480

The regenerated cases lost most of their hits. At ETA 6320 on the
lag-tapered estimate the workload has no word with a hit (289 of 880 before)
and clutter60 none, because the taper costs the planted
targets their margin (see the loss study in the specification). A fault in the
lane's statistic then shows in the bench only through the noise case. We gave
clutter60 three more passes of the same sweep, with every bin's threshold at
the median of its CUTs and then twice at single CUTs' edges, as the noise case
does. On a copy of the RTL in which the steering transform takes q = 2 as
q = 0, the new case fails with 8 errors (first at word 123, hit 0x028 against
0x02e) and the old one passes. The twelve bench runs take 27.0 s in a row on
one CPU, against the 40 s that the mutation runs allow.

Three mutants survive in both runs, and none of them can be seen at a port:

- Mutant 6 changes the compare of q with 2 in the steering transform to a
  compare with 0, in pair 4 of lane 0. That compare only feeds the sign of the
  real part, whose set of angles {0, 6, 1, 7, 2, 8} then becomes
  {0, 6, 1, 7, 8}. Pair 4 only ever sees q = 4n mod 12, which is 0, 4 or 8, so
  the sign is the same for every n.
- Mutant 17 drops the reset of the valid pipeline of ``est_lagk``. Its only
  input is ``streaming``, which the reset holds low, and its clock gate stays
  open during reset because ``out_imag`` is held low as well. The six stages
  are therefore flushed in six core cycles, and the specification's shortest
  reset, 80 ns with both clocks running, is more than ten.
- Mutant 22 puts bit 22 into the imaginary part of lag 0. The lane never reads
  that word, because the Delta products of ``lane_levinson`` take lags 1 to order + 1,
  its start takes ``lag_im[1]``, and the whitening stage takes no lags.

Mutant 28 was proved equivalent by the sign-off command itself.

The unit tests (``make unit``) pass, apart from the steady-clutter check,
which fails on all 16 CUTs as ``signoff/pending`` lists. The four-state run
(``make four-state``) passes with 1,758 checks. Gate-level simulation,
equivalence and every layout group were not run here.
