Design review
=============

The plan was reviewed against the requirements alone, before any design work,
in three independent passes: ordinary operation, limits and errors, and the
budgets. Each finding below was shown by a failing case. The plan was then
fixed, and the specification describes the fixed design. Rows S1 to S3 come
from a second reading of the plan against the requirements, each then run as a
directed test on the design as it stood. Two rows are named, not numbered. The row
after R18 is a fault that the loss study found later in the fix of R1, and the
row after S1 is a fault that the fix of S1 brought in.

A bench run is named by its plusarg (``+test=NAME``, run by ``tb/run.sh NAME``).
All ten bench runs passed on the complete RTL at commits 3d1b939 and 4733097
with ``LANES`` = 4, and at 07e9b47, 20d0b92 and 59674a2 with the chosen
``LANES`` = 2. "Not yet run" means that no run covers the finding yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - no.
     - failing case
     - severity
     - fix, or why none
     - covered by
   * - R1
     - Dividing every lag by 12 K tapers the lags. In sea clutter of width
       0.005 of the PRF at 60 dB CNR, bin 3 lost 29.8 dB (median), against
       1.7 dB for the full sample covariance.
     - serious
     - Diagonal average r(k)/((12 - k) K), loading of 2^-10 and an absolute
       floor on lag 0, keep rule at 1 - 2^-10, and a second reference with the
       full sample covariance.
     - ``python3 model/loss_study.py`` at 71665e4 (biased 29.8 dB, Toeplitz
       8.4 dB on that case) and ``+test=clutter60``
   * - R2
     - The whitening sums left out order 0, so white noise gave Q_d = 11
       instead of 12.
     - serious
     - Sums over m = 0 to 11 with b_0 = e_0 and E_0 = r(0).
     - ``python3 model/reference.py`` (passes, fails with
       ``--first-order 1``), ``python3 tests/unit/lane/model_test.py``
       (passes) and ``+test=noise``
   * - R3
     - A blanked sector of zeros gave r = 0 and k_1 = 0/0, so hits and
       ``x_power`` were undefined.
     - serious
     - Floor on lag 0, and a window below the floor gives no hits and
       ``x_power`` = 0.
     - ``+test=blanked`` (blanked tiles, one strong cell in a blanked
       window)
   * - R4
     - A commit in sweep s changing GUARD from 2 to 3 was applied while the
       last tile of sweep s was still in the estimator, which then removed a
       cell it never added.
     - serious
     - The set is latched with ``smp_first`` into the sweep's tile
       descriptors, and each stage switches at the first tile or CUT of the
       new sweep.
     - ``+test=commit_sweep``
   * - R5
     - A register reset or a commit in the middle of the core's pull gave the
       core a mix of two sets.
     - serious
     - Set-valid level dropped by the register reset, partial pulls discarded,
       commit held off during a pull.
     - ``tests/unit/top/run.sh`` (resets and commits at every word of a
       pull), ``+test=resets`` and ``+test=regport``
   * - R6
     - GUARD = 4 and TRAIN = 16 reach cell -2 of a tile, which wraps into the
       half being written. TRAIN = 0 gives K = 0.
     - serious
     - Legal range 1 <= TRAIN and GUARD + TRAIN <= 18. An illegal write is
       refused and sets ``WINDOW_ERR``.
     - ``+test=regport`` (illegal writes, smallest and largest windows)
   * - R7
     - Scaling the Liberty tables by 1.07 also slowed early paths, and hold
       repair into the macros stopped 73 ps short.
     - serious
     - Late-only derate, 1.1235 late and 0.95 early at the slow corner, set by
       the SDC.
     - the grade test (``tests/grade/test_grade.py``, passes in ``make unit``,
       and fails on a case with a wrong derate). Sign-off hold at the slow
       corner is not yet run.
   * - R8
     - A lane with a multiplier for every step needs about 28,000 cells, so
       four lanes and the estimator exceed 134,000 cells.
     - serious
     - The lane shares its multipliers over 512 cycles. The units are
       synthesized alone first and ``LANES`` follows.
     - the run record Synthesis at 3d1b939, with one lane of 54,175 cells and
       the front end of 35,886, so the fix did not reach the estimate. The whole
       design was 151,891 cells at ``LANES`` = 2, the count chosen, and
       125,391 after the lane and estimator were made smaller (92c865f).
   * - R9
     - In a 4.55 x 1.01 mm core the middle band would hold 1.85 mm2 of cells
       at 69 to 74% while the macro rows keep 0.79 mm2 free.
     - serious
     - Soft lane regions that take in the gaps between macros, utilization
       counted as the floorplan does.
     - the run record Placement. The regions held through legalization left
       a full strip along each lane region, and released after global
       placement they gave 65.98%. ``scripts/check_floorplan.py`` measured
       61.92% at the floorplan.
   * - R10
     - At ``LANES`` = 5 three estimator pipelines take 104 cycles a step
       against 102.4, so each lane gets a cell every 537 cycles.
     - serious
     - Four pipelines at ``LANES`` = 5.
     - ``+test=workload`` at ``LANES`` = 5 (a copy of the testbench with
       ``LANES`` set to 5 and passed to the design), ``FIGURE
       lane_cycles_per_cell`` 447.6 at 1fb95dd
   * - R11
     - The locked cell limit of 212,000 lets synthesis reach 318,000 cells
       before the size check fails.
     - serious
     - Not changed. The limit is a ceiling against runaway synthesis, and the
       planned size is set by ``LANES`` and measured by the size report.
     - size report of each synthesis (the run record Synthesis, 125,391
       cells at ``LANES`` = 2, commit 92c865f)
   * - R12
     - With ``smp_first`` alone, a 127-beat pulse line shifted every later
       beat until the next sweep.
     - minor
     - ``smp_last`` on beat 127 of every line, and a defined outcome of every
       misplaced marker.
     - ``+test=framing`` (short line, misplaced ``smp_first``, missing
       ``smp_last``)
   * - R13
     - CUT 0 had 16 padding cells in its window but was normalized by K = 32,
       which raised false alarms at near range.
     - minor
     - Cells outside the sweep never enter a window, and the real K goes to
       the lane.
     - ``+test=sweep_ends`` (first and last tiles, sweeps of 1 to 37 cells)
       and ``detect_sweep`` of the reference model
   * - R14
     - A single quadratic seed on [1, 2) gives 5.4 bits, and one Newton step
       only about 11.
     - minor
     - At least four segments, seed error at most 2^-9.
     - ``python3 model/recip.py --check`` (every mantissa, worst 0.654 ulp)
       and ``tests/unit/lane/run.sh`` at 3d1b939 (``recip16`` on every mantissa,
       no mismatch)
   * - R15
     - A count of a lane's busy cycles would pass while the estimator starves
       the lanes.
     - minor
     - Sustained figure over several tiles, from the first to the last word.
     - ``+test=workload``, ``FIGURE lane_cycles_per_cell`` 449.4 at 3d1b939
       (four lanes), 446.9 at 07e9b47 and 479.5 at 20d0b92 (two lanes)
   * - R16
     - The register-port pattern ``reg_*`` also matched ``reg_clk`` and
       ``reg_rst_n``.
     - minor
     - The locked entry names the interface ports.
     - the sign-off's lock check (``signoff lock`` passes at 1c01528), and the
       sdc check of ``signoff run --early`` on the placed design
   * - R17
     - Skew, the crossing bound, the grade at the slow corner and the 0.3 ns
       clock transition were not in the lock.
     - minor
     - Skew by our own script, crossings by design, the grade by our own test,
       the clock transition in the SDC and by our own script.
     - The grade test passes, and so does the constrained check of
       ``signoff run --early`` for the crossing bound. ``make skew`` (0.315 ns
       at the slow corner) passes on run K. The sign-off's electrical check
       does not show a clock pin over the SDC's clock limit, so ``make
       clock-slew`` measures every clock pin against it on each
       level's sign-off extraction: worst 0.2180 ns at the slow corner on
       the block, 0.2352 ns in the lane and 0.2836 ns at the four-lane top
       (build of b90b266, whose lane and top are those of ad159ab).
   * - R18
     - At ``LANES`` = 3 a 4,096-cell sweep takes 5.38 ms against a 5 ms burst,
       so the block keeps up only to 2.23 kHz.
     - minor
     - None needed. The specification gives the PRF of every lane count. At
       the chosen ``LANES`` = 2 the block covers 4,096-cell sweeps only to
       1.49 kHz.
     - throughput table of the specification
   * - loss study
     - In clutter at 20 to 60 dB CNR the loaded diagonal average has a
       negative eigenvalue in 38 to 99% of windows. With k scaled at the limit
       (the first fix of S1) the Toeplitz detector then needed 15 to 40 dB
       more SINR than the full sample covariance at a false-alarm probability
       of 1e-3, and at the default threshold its false-alarm probability
       reached 0.24, above 1e-4 in all 30 cases. With the hold rule it needs
       11.7 to 36.3 dB and reaches 0.13, above 1e-4 in 29 cases.
     - serious
     - The lag-tapered estimate r(k)/(12 K), positive semidefinite for any
       data, with the same loading and floor, chosen among four estimates by
       the false alarms at the default threshold and the detection loss. No
       clutter case now gives a false alarm at the default threshold. The
       taper's bias still costs more than 10 dB in 13 of the 30 cases, most at
       50 and 60 dB, and it breaks the steady-clutter case of S1 again, which
       stays open.
     - ``python3 model/loss_study.py`` at 71665e4 and b172157 (the finding)
       and at 55e562d (the fix), and at 304bbd2 with the hold rule (row T5)
   * - S1
     - Steady zero-Doppler clutter in every secondary cell makes r'(1) equal
       to the unloaded lag 0, so \|k_1\| = 1/(1 + 2^-10) lands just over the
       keep limit of 1 - 2^-10, and 0.9 end pulses give 1.013. The lane kept
       order 0, so nothing was whitened. A bin-6 target 30 dB under the
       clutter gave a statistic of 0.009 against eta = 6.86 (8.7 with the
       sample covariance), and bin 0 was flagged instead.
     - serious
     - Open. Scaling a k at the limit to just under it (commit 83d93b8) gave
       a statistic of 12.5 (9.5 with the end pulses), but broke the chain
       bound (next row) and raised the loss study's figures, so it was
       dropped. The lane holds order 0 again. The fix must come from the
       estimate, which must keep \|k_1\| of steady clutter under the limit.
     - ``tests/unit/lane/steady_clutter.py`` in ``tests/unit/lane/run.sh``
       (failed on 16 of 16 CUTs at 9a5e1e0, passed at 83d93b8, fails again
       at ef69bbc with a bin-6 statistic of 0.0087 to 0.0090, and on 16 of 16
       with the lag-tapered estimate at e432517)
   * - chain bound
     - With the fix of S1 a reflection coefficient at the limit is scaled by
       a second multiply on the Levinson pool once its square is known, so
       that order's chain from the error power to k takes 22 cycles against
       the specification's 12. A CUT with \|k_4\| = 1.05 shows it in order
       4, and the worst interval between results grows from 466 to 476.
     - serious
     - A k at the limit, or an error power under the floor, ends the
       recursion, and later orders keep the last completed predictor. The
       rule only drops writes, so every order's chain is 12 cycles and the
       interval 466, whatever the data. On a positive semidefinite estimate
       the limit only guards rounding.
     - chain case of ``tests/unit/lane/run.sh`` (``+chain_limit`` on
       ``tests/cases/lane/chain_limit.txt``), which fails at 6a897a3 with 22
       cycles in order 4 and passes at 24b4ec9 with 12 in every order
   * - S2
     - A commit is acknowledged before the core has pulled the new set, so a
       sweep that starts at once may run with the old one (2,200 cells for
       4,096) and end in a framing error.
     - minor
     - None needed in the RTL, because ``SET_CURRENT`` compares the core's held
       sequence bit with the register side's, so it reads 0 from the
       acknowledge until the core holds the whole new set. The interface
       document now says that a sweep starting before it reads 1 may use
       either set, so software waits for it.
     - ``scenario_commit_visibility`` in ``tests/unit/top/run.sh`` (passes on
       the design as it stood, fails with the sequence compare removed)
   * - S3
     - A register reset just before the core captures the last word of a
       pull changes the held word under the capture. When set-valid reaches
       the core one or two cycles after the acknowledge, the pull completed
       and the core applied a mixed set, with ``ETA11`` at 0.
     - serious
     - The pull waits three core cycles after its last acknowledge and is
       applied only if set-valid and the sequence bit stay unchanged, which
       covers the two cycles of skew between the two synchronizers and one
       of margin. It costs 10 cells and 23 ns a pull.
     - ``scenario_reg_reset_at_capture`` in ``tests/unit/top/run.sh`` (failed
       on 10 of 10 seeds with 7 and 15 ns of crossing skew at a945399,
       passes at 3ec38fb)

Review of the lag-tapered estimate
----------------------------------

The change to the lag-tapered estimate r(k)/(12 K), with its loading, floor
and blank rule, the default ETA of 6320 and the return to holding the last
completed predictor at the k limit, was reviewed in the same way, against the
requirements and the changed sections of the specification only. Each case
below was worked in the model. Rows T1 to T8 are the findings in the order
found.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - no.
     - failing case
     - severity
     - fix, or why none
     - covered by
   * - T1
     - Noise of 8 LSB squared (2 LSB rms on I and on Q) with K = 32 lies under
       the reset ``FLOOR`` of 16, so a CUT with a bin-6 target of amplitude 40
       (20 dB a pulse) is blanked, with no hits and ``x_power`` = 0. Its
       statistic without the blank is 30.7 against 6.17. Near the floor,
       windows blank at random, 86%, 8.8% and 0.8% of CUTs at 15, 17 and
       18 LSB squared.
     - serious
     - None in the design. A window under the floor carries no usable
       estimate, so the specification keeps the rule. The interface document
       now says that ``FLOOR`` must sit at least 3 dB under the receiver's
       noise power per sample, with these figures.
     - ``tests/unit/lane/floor_blank.py`` in ``tests/unit/lane/run.sh``
       (passes at fed1922, and fails on the quiet window, the all-zero window
       and the rule's edge when only K = 0, or r(0) = 0 with ``FLOOR`` = 0,
       blanks)
   * - T2
     - Steady zero-Doppler clutter with amplitudes of 0.5 to 1.5 of its level
       from cell to cell, 50 dB above noise of 8 LSB rms on I and on Q, with
       K = 32. Targets 30 and 20 dB under the clutter are missed in bins 1, 3
       and 6 (bin 6 at 0.22 and 2.25 against 6.17), and without noise a hit
       in bin 6 needs a target no more than 15 dB under the clutter. The
       clutter's own DFT is zero in those bins.
     - serious
     - Open. Every lag weighting that keeps the estimate positive
       semidefinite tapers at least as much, so none can fix it. The
       specification states the miss with its figures, and it stays listed
       as ``steady_clutter``.
     - ``tests/unit/lane/steady_clutter.py`` with the noisy case (fails at
       7c3e62e, 0 of 11 groups pass, hits only 10 dB under the clutter in
       bins 3 and 6)
   * - T3
     - In 30 dB clutter of width 0.02 with noise of 20 LSB rms, K = 32 and
       ETA 6320, a bin-7 target whose double-precision statistic is 6.17782
       (1.39 10^-3 in log2 above eta) gives no hit in the bit-accurate lane
       and a hit in its twin. Three such flips came from ten trials, up to
       1.95 10^-3 from eta.
     - minor
     - Open. The tolerance of 2^-10 stays, now defined in log2 of the
       statistic over eta, and the specification says that clutter breaks
       it. The 18-bit coefficients and k cause most of the error.
     - ``model/reference.py --edges`` (fails) and ``model_test.py --survey``
       at ccdc6bb (2.3 10^-3 at the 90th percentile in 30 dB clutter), listed
       as ``reference_match``
   * - T4
     - Text left from the diagonal average: (a) steady clutter said to put
       \|k_1\| over the limit and keep order 0, where the model gives 0.9158
       and order 11, (b) ``--against-model`` said to fail with 55 decisions,
       (c) a survey with 0.44 at the 90th percentile in 30 dB clutter,
       (d) false alarms of 6.3 10^-5 to 9.3 10^-5 at K = 16 and (e) the
       steady-clutter vectors at ETA 7027, the diagonal average's default.
     - minor
     - (a), (c) and (d) rewritten for the tapered estimate, with the old
       figures marked as the diagonal average's. (b) had been corrected at
       b5f3b28. (e) The generator uses 6320 and the vectors were
       regenerated. ``loads.txt`` keeps the diagonal average as a stated
       stress set for the k limit.
     - ``tests/unit/lane/run.sh`` at 27fcdda (0 mismatches on all 240 CUTs),
       ``model_test.py --survey`` at ccdc6bb and ``model/reference.py
       --against-model`` (passes at a279811)
   * - T5
     - ``python3 model/loss_study.py`` reproduces every column but the
       diagonal one, which differs in all 30 rows (20 dB, 0.005, bin 1 gives
       12.3 dB and 0.11, not 19.2 dB and 0.22). Those figures came from k
       scaled at the limit. Reproduced, the tapered estimate needs 0.7 to
       3.4 dB more than the diagonal average in four bin-1 rows, so "1.3 to
       26.4 dB less" was false.
     - minor
     - Tables regenerated from the study and the comparison restated. The
       choice stands, because the diagonal average gives false alarms of
       8.3 10^-5 to 0.13 at its own default threshold.
     - ``python3 model/loss_study.py`` at 304bbd2 (234 s, the finding's
       tables exactly)
   * - T6
     - The exponential weight codes 840, 792, 740 and 696 need four nonzero
       signed digits (840 = 1024 - 256 + 64 + 8), and several codes are not
       the nearest to 1024 (1 - 2^-4)^k (844, 791, 742 and others).
     - minor
     - Wording corrected to codes of at most four signed digits within 0.6%
       of the weight, at up to three adds a lag. The candidate was rejected,
       so its codes and figures stay.
     - none needed
   * - T7
     - In white noise with a bin-3 target, a detection probability of 0.5
       needs -0.93 dB of SNR a pulse at K = 32 with ETA 6320, 1.32 dB at
       K = 16 with the same ETA, and -0.57 dB at K = 16 with its own
       threshold for 1e-4 (eta = 4.67). The fixed threshold costs 1.9 dB in
       the first and last 18 cells of a sweep, and the specification named
       only the lower false alarms there.
     - minor
     - None in the design. The specification states the loss with the reset
       thresholds, and eta is not scaled by K.
     - ``python3 model/loss_study.py`` at 304bbd2 (-0.92, 1.35 and -0.58 dB,
       eta 4.64)
   * - T8
     - r(0) = 100,432,899,835 with K = 6 and ``FLOOR`` = 0 gives e = 12 and
       L(0) = 2,045,307 against an exact 2,045,308.00046, an error of
       1.00046 LSB where the front end's Normalization stated less than 1.
     - minor (the positive semidefinite margin exceeds 500 LSB)
     - Bound restated as 1 + 2^-10 LSB of L(0) for e >= -16.
     - ``tests/unit/est/lag_error.py`` in ``tests/unit/est/run.sh`` (passes
       at 947dac8 on 20,001 windows, fails with ``--lag0-bound 1``)


Four-lane derivative
--------------------

The derivative's plan (the specification, section Four-lane derivative) got
the same review before its design work. Rows D1 to D7 are its findings. Each
is covered at the routed derivative, whose two levels were signed off at the
build of 6c86dc8 (``runs/derivative_routed.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - no.
     - failing case
     - severity
     - fix, or why none
     - covered by
   * - D1
     - Two rows of six macros did not fit the middle at 62%. A scan-ready
       lane is 0.82 mm2 (0.711 mm2 of cells and 7,208 scan twins) and the
       shared part 0.76 mm2, so with the macros a 62% core at 4.5:1 is about
       6.01 x 1.34 mm. At 67% lane packing each lane is 1.83 mm long, which
       leaves 2.35 mm for a 2.50 mm row of six.
     - serious
     - The outline is derived at 62% from the scan-ready counts of the first
       synthesis, and the macros take the width that the lanes leave, in
       rows with gaps for the stream and detection pins.
     - The outline's derivation (the specification, section Outline of the
       four-lane derivative, ``make l4-outline``), fixed in
       ``flow/jarvis_glrt_l4/outline.mk``, and ``make check-l4`` at the top's
       placement: 62.14% as the plan counts it, three rows of four macros
       (``runs/derivative.rst``)
   * - D2
     - The lanes covered the west and east edges. Two 0.68 mm lanes stacked
       at each end take 1.36 mm of a 1.365 mm core, while the register port
       (75 signals, ``reg_rst_n`` and ``reg_clk``) must enter on the west
       edge and the 34 test pins on the east, and no top-level net can cross
       a lane.
     - serious
     - A channel of about 50 um at mid-height between the two lanes of each
       end, counted in the outline.
     - ``make check-l4`` (pin sides, channels of 52.92 um, macro rows), which
       rejects its bad case (``make check-l4-case``), and the top's global
       route at placement (``make l4-global-route``, ``runs/derivative.rst``)
   * - D3
     - The lane's rails had no supply. Its grid was Metal1 rails and
       horizontal Metal5 straps, both horizontal, so nothing crossed the
       rails, and the top cannot place vias inside the lane. LVS, the
       unconnected-supply check and the drop analysis would fail in all four
       lanes.
     - serious
     - Vertical Metal4 straps joined to the rails and to the Metal5 straps,
       which are the lane's supply pins.
     - The grid check in the lane's floorplan stage (``check_power_grid`` on
       VDD and VSS), which stops the stage on a grid without its Metal4 straps
       (``make check-lane-grid-case``). The lane's ``grid``, ``lvs`` and ``ir``
       pass in its whole sign-off, and its drop from its pins is 0.068%
       (``make derivative-drop``)
   * - D4
     - The grade was applied twice to the lane. A slow view written with the
       grade in force carries arcs times 1.1235, and the top's constraints
       derate every cell again, the lane's Liberty cell included, so its arcs
       counted at 1.262. A top tree balanced to the graded latency would
       leave the top's registers and macros about 0.17 ns late at 1.2 ns of
       insertion, against 0.14 ns of skew left below 0.6 ns in the released
       block.
     - serious
     - The lane's views for the top's flow and sign-off are ungraded, and the
       top's constraints apply the grade once. The hand-off views of the
       derivative carry the grade.
     - ``make lane-derate-once``: at the top's slow corner the arc from
       ``clk`` to ``res_hit[0]`` is 1.1243 times the lane's own, against the
       grade's 1.1235, and ``make check-lane-derate-case`` fails on a view
       scaled by the grade. On the routed lane the view carries the insertion
       delay as a clock tree path, and the check times the top with
       propagated clocks from the lane's pin: the top derates the view by
       1.1235 and the view is 2.5% off the lane's own arc. The routed
       derivative's flat timing meets every corner in both modes and its flat
       skew is 0.441 ns at the slow corner on the sign-off's parasitics,
       against 0.6 ns (clean-clone run of f67ac02)
       (``make derivative-flat derivative-skew``). Note that the grade derates cell delays and not the
       lane's setup and recovery checks, so the top alone times paths into a
       lane without the grade on the lane's side, and only the flat run
       judges them
   * - D5
     - The lane's ports were not registered. The load valid and beat reached
       13 clock-gate enables and the state register, each lag, sample and
       threshold bit fanned out to 12 bank registers, and the result ready
       reached 41 flops, so no simple port budget held.
     - serious
     - One register at the pin edge for every load input and result output,
       with a skid buffer where a ready is registered, and the lane's port
       budgets derived from them.
     - The lane's boundary check (``scripts/check_lane_boundary.py`` in
       ``tests/unit/lane/run.sh``), which fails on its bad case and on the
       lane before the change, the lane's port budgets of 3.0 ns each way
       (``signoff/glrt_lane.ports.toml``, derived in the specification),
       ``+test=backpressure`` on both designs (passes) and the flat timing of
       the routed derivative
   * - D6
     - Chain 15 holds only the 529 flops of ``reg_clk``, while chains 0 to 14
       hold about 2,390 each at four lanes, so no chain plan keeps all
       sixteen within 10%.
     - minor
     - The 10% rule covers chains 0 to 14.
     - ``make check-l4``: chains 0 to 14 hold 2,412 to 2,445 flops at the
       top's placement, 1.4% apart, and chain 15 holds 529
   * - D7
     - The released limits do not fit the derivative. Their die-area goal
       of 5,491,700 um2 fails any four-lane die.
     - minor
     - ``jarvis_glrt_l4`` has limits of its own, and its outline joins them
       at its RTL freeze.
     - The specification's limits of ``glrt_lane`` and ``jarvis_glrt_l4``
       (``signoff/glrt_lane.limits.toml``, ``signoff/jarvis_glrt_l4.limits.toml``),
       checked by ``signoff lock``; the outline is written in the README at the
       derivative's RTL freeze (6d7c031)
