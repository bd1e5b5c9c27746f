# Jarvis-GLRT

Jarvis-GLRT is the persymmetric GLRT adaptive Doppler detector of our coherent marine radar
processor. For every range cell it estimates the clutter covariance from the neighbouring cells of
a sliding window, whitens the cell under test and twelve Doppler steering vectors with an order-11
Levinson-Durbin recursion, and compares twelve normalized quadratic forms with their thresholds.
Samples arrive on a 64-bit valid/ready stream, tiles of 256 cells are turned in twelve 512x32
SRAM macros, and one 40-bit detection word leaves for every cell, in range order. The block is
implemented in IHP SG13G2 at 130 MHz under a long-life grade (a late derate of 1.07 on top of 5%
OCV at the slow corner), as one flat level with the lane count `LANES` = 2.

![Routed layout of run K](runs/routed_layout.png)

The routed two-lane design (run K, commit 62a2496), 4941.60 x 1111.32 um, drawn from its GDS
without TopMetal1 and TopMetal2: the twelve corner-turn macros in yellow along both long edges,
the Metal5 straps across the core, and the routing in between.

**The design is not signed off.** The whole sign-off run of the sign-off command on the frozen
design gave SIGNOFF PASS (29 checks passed, DRC and LVS included; `runs/signoff.rst`), but the
project's own clock trunk report misses its target, and the other items below stay open in
`signoff/pending`.

Jarvis-GLRT is hardened as one flat level, which is also its only sign-off level, so flat timing
across a hierarchy does not apply to it.

## RTL freeze

The RTL is frozen at commit 1ac0a79. The outline is frozen with it, as the flow settings give it:

| figure | value |
|---|---|
| die (width x height) | 4941.60 x 1111.32 um |
| core | 4932.96 x 1096.20 um, 4.5:1 |
| utilization at the floorplan (scan-ready netlist and macros) | 61.88% |
| utilization after placement and repair | 65.51% |
| utilization after routing, fill cells left out | 67.26% |
| synthesized cells (registers) | 125,033 (22,070) |
| cells after placement, after routing (no fill) | 148,417, 158,232 |

Figures from run K (`runs/route.rst`). A later RTL change needs a reason from a report, a review
or a failing test, and is made as an ECO on the frozen database.

## Targets and results

| target | specification | measured | run and commit |
|---|---|---|---|
| core clock | 7.692 ns at slow, 1.08 V, 125 C, late derate 1.1235 | met in func and shift at every corner (`slack`, 39 of 39 items), worst setup +0.347 ns, worst hold +0.055 ns | sign-off of run K, 13598b4 |
| register clock | 20 ns, asynchronous | met, as above | sign-off of run K, 13598b4 |
| throughput | at most 512 lane cycles a cell | 481.9 (`bench_lane_cycles_per_cell`) | bench in the sign-off of run K |
| lane count | planned 4, accepted 2 to 5 | 2 (the count nearest the planned size) | runs/synthesis.rst |
| size | about 106,000 cells | 125,033 synthesized cells | run K, 62a2496 |
| outline | 4.5:1 at 62% utilization | see RTL freeze above | run K, 62a2496 |
| constraints | the specification's uncertainty, port budgets, derates, drivers and loads | sdc, constrained and exceptions pass | sign-off of run K, 13598b4 |
| function | self-checking bench | 12 of 12 runs pass, on the RTL and on both netlists from four starts each (`bench`, `gatesim`) | sign-off of run K, 13598b4 |
| coverage | 90% of lines and branches | 99.7% of lines, 99.4% of branches, each exclusion with its reason (`coverage`) | sign-off of run K, 13598b4 |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30 and 20 of 20 caught (`mutants`) | sign-off of run K, 13598b4 |
| start-up | no control output unknown after reset | four-state run passes (`make four-state`) | CI of this commit |
| equivalence | final netlist equal to the RTL | proved (`make equiv`, and the sign-off's `equiv`) | run K |
| skew | 0.6 ns, macro clock pins included | 0.448 ns slow, 0.271 ns typical, 0.182 ns fast (`make skew`) | trunk attempt 3, runs/trunk.rst |
| transition | 0.6 ns data, 0.3 ns clock | met (`electrical`, 19 of 19 items) | sign-off of run K, 13598b4 |
| static IR drop | 3% a rail | 0.07% on VDD and VSS, fed at the chip's TopMetal2 crossings every 75.6 um (`ir`); 105.5 mW on the workload at the typical corner | sign-off of run K, 13598b4 |
| clock trunk | all on Metal4 and Metal5 at double width | 99.75% (`make trunk`), open | trunk attempt 3, runs/trunk.rst |
| DRC, LVS, antennas | clean | DRC (the kit's main rules), LVS, antennas and the router's checker clean (`drc`, `lvs`, `antenna`, `routing`) | sign-off of run K, 13598b4 |
| scan | every chain shifts | 16 chains flushed in the simulator (`make scan-shift`) | run K |

## What is closed and what is open

Closed: the specification, interface and integration documents, the bit-accurate models with
their double precision and sample-covariance references, the whole RTL at full size (frozen),
the self-checking testbench with full coverage, a four-state start-up run, unit tests, the
long-life grade with its test, constraints for both modes, synthesis, and the flow through
floorplan, power grid, scan, placement, both clock trees, routing, fill cells and the GDS, with
the hand-off views (`make views`). The three cases of the plan's second reading are in the
design review table (S1 to S3).

Open, each with its figure in `signoff/pending`:

- The clock trunk report finds 99.75% of the trunk on Metal4 and Metal5 at double width, not
  all of it: at about 30% of the leaf buffers' inputs the via stack steps one track sideways on
  Metal2 or Metal3, where another net holds the track above the pin.
- The slow corner's hand-off Liberty has the grade's transition limits but not its derates,
  because the layout tool's timing model writer ignores them.
- The lane is 45,036 cells against the planned 22,000, so only two lanes fit near the planned
  size. Two lanes cover 4,096-cell sweeps up to a PRF of 1.49 kHz, not the radar's 2.4 kHz.
- The estimate is now the lag-tapered Toeplitz matrix r(k)/(12 K), positive semidefinite for
  any data. In the loss study (`model/loss_study.py`) it gives no false alarm in clutter at the
  default threshold, but its taper still costs more than 10 dB of detection against the sample
  covariance in 13 of the 30 clutter cases, and the lane's steady-clutter check misses its
  target again. The change of estimate has not been reviewed yet.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the unit tests, the four-state start-up run, the testbench, coverage and mutation check
through the sign-off command, synthesis, the layout through detailed routing and the final
report, the floorplan and scan check on the placed and routed design, the trunk, skew and view
checks on their bad cases and the trunk and skew reports on the routed design, the scan flush,
the equivalence proof with its planted fault, `signoff run --early` on the placed design and
the sign-off's layout, timing and electrical items on the routed one, which pass only while each
failing item is listed in `signoff/pending`. It took 51 minutes in a fresh clone at commit 13598b4, beside a whole sign-off run.
`make signoff` builds the GDS and runs the whole sign-off, and `make views` writes the hand-off
views into `build/views` (see `doc/integration.rst`). Other targets: `make synth`, `make place`,
`make route`, `make gds`, `make picture`, `make check`, `make check-routed`, `make trunk`,
`make skew`, `make scan-shift`, `make equiv`, `make early`, `make bench`, `make unit`,
`make four-state` and `make grade`. Every stage is redone only when the content of its inputs
changes, and the layout repeats exactly at its fixed thread count. Results go to `build/`, which
may be a link to a cache folder.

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
