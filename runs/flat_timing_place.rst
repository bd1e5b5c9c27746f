Flat timing of the four-lane design at placement
================================================

We timed ``jarvis_glrt_l4`` flat for the first time on the placed databases
of both levels, with the script of commit 114c41a and ``make flat-place``:
three corners, both modes, ideal clocks and wires estimated from the
placement at the flow's values. Both layout flows were still being brought up,
so the databases are named here by the first digits of their sha256. The
top's placement was rewritten several times while we worked, and we timed
three versions.

====================  ====================================  ==================
Level                 ``3_6_place_repair_timing.odb``       Leaf cells
====================  ====================================  ==================
``glrt_lane``         b62b33ee                              50,938 each
``jarvis_glrt_l4`` A  6e132939                              46,131 with the
                                                            12 macros
``jarvis_glrt_l4`` B  6c7ffbf5                              46,522 with the
                                                            12 macros
``jarvis_glrt_l4`` C  cc4af5a7                              46,400 with the
                                                            12 macros
====================  ====================================  ==================

The top's cells are the flat design's leaf cells less four lanes. With
placement A the flat design has 249,883 leaf cells.

Results
-------

Placement A meets setup and hold at every corner in both modes. Slack is in
ns, and no endpoint fails.

========  ======  =====  =====
Corner    Mode    Setup  Hold
========  ======  =====  =====
slow      func    0.619  0.118
slow      shift   0.946  0.118
typical   func    2.356  0.061
typical   shift   3.596  0.060
fast      func    2.836  0.031
fast      shift   4.929  0.031
========  ======  =====  =====

The worst setup paths lie inside the lanes (``u_whiten.u_term_im[23]`` at
0.619 ns, the same in all four lanes, as the lane's own placement reports).
The worst hold paths end at the SRAM macros' enables in the top. Across the
lane boundary the slow corner in ``func`` gives:

=========================  ==========  =========  =========  ========
Instance                   Into setup  Into hold  Out setup  Out hold
=========================  ==========  =========  =========  ========
``u_glrt.u_lane[0].lane``  1.650       0.898      1.488      1.575
``u_glrt.u_lane[1].lane``  1.088       0.847      1.586      1.490
``u_glrt.u_lane[2].lane``  1.219       0.736      2.754      1.809
``u_glrt.u_lane[3].lane``  1.252       1.269      2.762      1.615
=========================  ==========  =========  =========  ========

The worst path into every lane is the core reset. It leaves
``u_glrt.u_core_reset.sync_stage2`` in the middle of the strip, passes the
test-mode bypass mux (``u_glrt._1349_``) and a chain of buffers, and reaches
the lane's ``rst_n`` at about 4.0 ns. The lane's own reset tree then takes
another 2.1 ns to the recovery check of ``u_levinson.order[2]``.

Placement B fails recovery on that same reset:

========  ======  ======  ==========  =======================
Corner    Mode    Setup   Setup TNS   Failing endpoints
========  ======  ======  ==========  =======================
slow      func    -0.706  -33.449     102 (lanes 2 and 3)
slow      shift   -1.155  -103.746    226 (lanes 2 and 3)
========  ======  ======  ==========  =======================

In B the reset reaches lane 2's pin at 5.80 ns, and the recovery check at
7.88 ns against 7.18 ns required. In ``shift`` the path starts at the
``rst_n`` port under the 7.692 ns bound of the constraints. Hold, the
typical and the fast corner meet in B as in A.

We also timed placement B by itself, as the sign-off does, with the lane's
ungraded slow view (sha256 8aef4d37) in place of its netlist. That run gives
-0.484 ns on the same path, 0.222 ns better than flat. The view holds the
lane's reset tree and recovery in one setup arc at ``rst_n`` (2.143 ns), and
the grade derates cell delays but not checks, so that part of the path stays
ungraded at the top. Flat, the same part takes 2.37 ns graded.

The third placement of the top (C, 250,152 flat cells), timed later with the script of commit 3b2ff9a, met everywhere again. At the
slow corner it gave 0.619 ns of setup in ``func`` and 1.470 ns in ``shift``,
and 0.119 ns of hold. Hold at the fast corner was 0.036 ns, and the reset
into the lanes kept at least 1.565 ns.

Diagnosis
---------

The lane's constraints give its reset tree half the period (3.846 ns) and
leave the other half to the top's synchronizer and wire. The top took about
4.0 ns in A and 5.8 ns in B, and nothing holds it to its half, so it is the
first crossing path to fail once the lanes move further from the middle.
We made no fix here. Either the top gets a bound on the paths to each lane's
``rst_n`` at half the period, so that its repair sees them, or each end of
the strip gets its own reset synchronizer. The second would change the RTL and
the specification's reset section.

Every other setup arc of the lane's view folds a path inside the lane into a
check in the same way, so at the slow corner the top alone should count each
of them about 10% short. We did not examine the hold arcs. Until the top's
constraints derate the lane's checks as well, only the flat run times those
paths with the grade.

What was not checked
--------------------

- The clocks are ideal, so the hold figures say little, and no skew across
  the two levels is counted.
- Every corner used the same estimated wires. The sign-off's RC corners and
  coupling were not applied.
- The routed levels have not been timed flat yet (``make flat-final``).
- sta timed placement A at the slow corner in ``func`` only. It agreed with
  the layout tool on setup and hold within 1 ps.
