# Jarvis-GLRT

Jarvis-GLRT is the persymmetric GLRT adaptive Doppler detector of our coherent marine radar
processor. For every range cell it estimates the clutter covariance from the neighbouring cells of
a sliding window, whitens the cell under test and twelve Doppler steering vectors with an order-11
Levinson-Durbin recursion, and compares twelve normalized quadratic forms with their thresholds.
Samples arrive on a 64-bit valid/ready stream, tiles of 256 cells are turned in twelve 512x32
SRAM macros, and one 40-bit detection word leaves for every cell, in range order. The block is
implemented in IHP SG13G2 at 130 MHz under a long-life grade (a late derate of 1.07 on top of 5%
OCV at the slow corner), as one flat level with the lane count `LANES` = 2.

![Routed layout of run M](runs/routed_layout.png)

The routed two-lane design of release 1.0 (run M), 4941.60 x 1111.32 um, drawn from its GDS
without TopMetal1 and TopMetal2. The twelve corner-turn macros (yellow) line both long edges,
and the Metal5 straps cross the core.

**The block is not signed off.** The whole sign-off run of release 1.0 on run M, rebuilt from a
clean clone of commit 588fdd2 with `make signoff`, gave SIGNOFF PASS (28 checks passed, DRC and
LVS included), and every own script passed or failed only on a listed row. `signoff run --release`
gave SIGNOFF PASS (29 checks passed) on the first build of the same layout at commit 6f6a96d and
was not run again (`runs/release.rst`). The project's own scripts and findings still leave four
items open in `signoff/pending`, listed under What is open below, and the kit's extra DRC rules
are unchecked because their run crashed.

Jarvis-GLRT is hardened as one flat level, which is also its only sign-off level, so flat timing
across a hierarchy does not apply to it.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its layout is run M, built from the RTL of
commit 802f2aa by `make signoff` in a clean clone at commit 588fdd2, with the same DEF as the
first build at 6f6a96d. The commits after 588fdd2 change documents and run records only. The hand-off views (`make views`) are GDS, LEF, Liberty
for the three corners (the slow one derated to the grade), the netlist with and without the
physical-only cells, SPEF and the SDC of mode func, described in `doc/integration.rst`.

## RTL freeze

The RTL is frozen again at commit 802f2aa. It changed after the first freeze (1ac0a79) for one
reason from the project's own reports: the loss study found the diagonal-average estimate
indefinite in most clutter windows, with false alarms up to 0.13 at the default threshold, and
the limit rule that it needed broke the 12-cycle chain from error power to k. The estimator now
gives the lag-tapered estimate r(k)/(12 K), the lane holds the last completed predictor at a k
on the limit, and the default ETA is 6320 (`runs/closure.rst`). The outline stayed as frozen:

| figure | value |
|---|---|
| die (width x height) | 4941.60 x 1111.32 um |
| core | 4932.96 x 1096.20 um, 4.5:1 |
| utilization at the floorplan (scan-ready netlist and macros) | 61.64% |
| utilization after placement and repair | 65.23% |
| utilization after routing, fill cells left out | 67.74% |
| synthesized cells (registers) | 124,545 (22,002) |
| cells after placement, after routing (no fill) | 146,888, 155,023 |

Figures from run M (`make check-routed` and the synthesis log).

## Targets and results

Run M is the layout of release 1.0 (RTL 802f2aa, rebuilt at 6f6a96d, and again at 588fdd2 with the same DEF and figures). "Sign-off" is the whole
`signoff run` of `make signoff` on it.

| target | specification | measured | run and commit |
|---|---|---|---|
| core clock | 7.692 ns at slow, 1.08 V, 125 C, late derate 1.1235 | met in func and shift at every corner (`slack`), worst setup +0.720 ns, worst hold +0.071 ns | sign-off of run M, 6f6a96d |
| register clock | 20 ns, asynchronous | met, as above | sign-off of run M, 6f6a96d |
| throughput | at most 512 lane cycles a cell | 479.5 (`bench_lane_cycles_per_cell`), so two lanes cover 4,096-cell sweeps up to 1.49 kHz at the bound | sign-off of run M, 6f6a96d |
| lane count | planned 4, accepted 2 to 5 | 2, the accepted count that the corrected size gives | specification, Cell count |
| size | corrected to the synthesized count | 124,545 synthesized cells | run M, 6f6a96d |
| outline | 4.5:1 at 62% utilization | see RTL freeze above | run M, 6f6a96d |
| die area | at most 5,491,700 um2 | 5,491,699 um2 (4941.60 x 1111.32 um) | run M, 6f6a96d |
| constraints | the specification's uncertainty, port budgets, derates, drivers and loads | `sdc`, `constrained` and `exceptions` pass, `scan_en` timed in shift | sign-off of run M, 6f6a96d |
| function | self-checking bench | every bench run passes, on the RTL and on both netlists (`bench`, `gatesim`) | sign-off of run M, 6f6a96d |
| coverage | 90% of lines and branches | 99.56% of lines, 99.09% of branches, each exclusion with its reason (`coverage`) | sign-off of run M, 6f6a96d |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30 and 20 of 20 caught (`mutants`), the three survivors unreachable from the ports (`runs/bench.rst`) | sign-off of run M, 6f6a96d |
| start-up | no control output unknown after reset | four-state run passes (`make four-state`) | `make signoff`, 6f6a96d |
| equivalence | final netlist equal to the RTL | proved (`make equiv`, and the sign-off's `equiv`) | run M, 6f6a96d |
| skew | 0.6 ns, macro clock pins included | 0.461 ns slow, 0.279 ns typical, 0.179 ns fast (`make skew`) | run M, 6f6a96d |
| transition | 0.6 ns data, 0.3 ns clock | met (`electrical`) | sign-off of run M, 6f6a96d |
| static IR drop | 3% a rail | 0.12% on VDD (1.41 mV) and 0.09% on VSS, fed at the chip's TopMetal2 crossings every 75.6 um (`ir`); 120.0 mW on the workload at the typical corner | sign-off of run M, 6f6a96d |
| clock trunk | all on Metal4 and Metal5 at double width | 99.75% of 259,656 um (`make trunk`, `runs/trunk_report.txt`), open | run M, 6f6a96d |
| DRC, LVS, antennas | clean | DRC (the kit's main rules), LVS, antennas and the router's checker clean (`drc`, `lvs`, `antenna`, `routing`); the extra rules unchecked, their run crashed (`runs/release.rst`) | sign-off of run M, 6f6a96d |
| scan | every chain shifts | 16 chains flushed in the simulator (`make scan-shift`) | run M, 6f6a96d |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written and checked (`make views`); the slow Liberty, timed alone, is within 0.01% of the block's graded arcs at the constraints' point and 0.69% at 0.2 ns and 0.1 pF (`runs/slow_view.rst`) | run M, b0def73 views |

## What is open

Each open item stands in `signoff/pending` with its figure and cause:

- **Clock trunk.** 99.75% of the trunk lies on Metal4 and Metal5 at double width. At about 30%
  of the leaf buffers' inputs the via stack steps one track sideways on Metal2 or Metal3, where
  another net holds the track above the pin (`runs/trunk.rst`, three attempts).
- **Loss study.** The lag-tapered estimate gives no false alarm in clutter at the default
  threshold and the least detection loss of the admissible estimates, but its taper still costs
  more than 10 dB against the sample covariance in 13 of the 30 clutter cases.
- **Steady clutter.** The same taper keeps steady clutter from being nulled deeply, so the
  lane's steady-clutter check misses its weak targets, with and without receiver noise. No
  estimate that is positive semidefinite by construction from the lag sums can avoid this.
- **Reference match.** With a threshold placed at the statistic, 588 cell and bin pairs decide
  differently from the double-precision twin farther than the specification's 2^-10, although
  no decision differs at the four thresholds of the comparison run.

The review of the changed estimate is in the design review table (rows T1 to T8), and each
class of the closure has its record in `runs/closure.rst`.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the unit tests, the four-state start-up run, the testbench, coverage and mutation check
through the sign-off command, synthesis, the layout through detailed routing and the final
report, the floorplan and scan check on the placed and routed design, the trunk, skew and view
checks on their bad cases and the trunk and skew reports on the routed design, the scan flush,
the equivalence proof with its planted fault, `signoff run --early` on the placed design and
the sign-off's layout, timing and electrical items on the routed one, which pass only while each
failing item is listed in `signoff/pending`. Each step prints its time, and independent steps
run side by side. In a fresh clone the steps added up to about 40 minutes (`runs/closure.rst`,
CI time).

`make signoff` rebuilds the design to the GDS, runs every check of our own (unit tests,
four-state start-up, floorplan and scan checks, trunk, skew, scan flush, equivalence and the
hand-off views with their checks) and then the whole sign-off, which records its figures in
`runs/signoff.csv`. It took 75 minutes in a clean clone (`runs/release.rst`). `make views`
writes the hand-off views into `build/views` (see `doc/integration.rst`). Other targets:
`make synth`, `make place`, `make route`, `make gds`, `make picture`, `make check`,
`make check-routed`, `make trunk`, `make skew`, `make scan-shift`, `make equiv`, `make early`,
`make bench`, `make unit`, `make four-state` and `make grade`. Every stage is redone only when
the content of its inputs changes, and the layout repeats exactly at its fixed thread count.
Results go to `build/`, which may be a link to a cache folder.

The project needs the installed `signoff` command, which is its sign-off (`signoff/jarvis_glrt.toml`
includes the specification's limits in `signoff/jarvis_glrt.limits.toml`), the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator and Python 3 with NumPy. The
synthesis, layout, simulation and equivalence tools, their versions and the step each one runs
are listed in `tools/README.rst`.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review table, estimator and lane arithmetic |
| `model/` | bit-accurate models, references, loss study and case generators |
| `rtl/` | SystemVerilog, one module per file; top `jarvis_glrt` |
| `tb/` | the self-checking top-level testbench |
| `tests/` | unit tests, the grade test, the scan flush, and cases in `tests/cases/` |
| `constraints/` | the SDC for the modes `func` and `shift` |
| `scripts/` | the long-life grade, floorplan, trunk, skew and view checks, drop feed points, pictures |
| `flow/` | floorplan, power grid, pins, macros, scan, placement, clock tree and routing scripts |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `runs/` | the run table and the records of the runs that decided something |
