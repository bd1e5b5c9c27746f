# Jarvis-GLRT

Jarvis-GLRT is the persymmetric GLRT adaptive Doppler detector of our coherent marine radar
processor. For every range cell it estimates the clutter covariance from the neighbouring cells of
a sliding window, whitens the cell under test and twelve Doppler steering vectors with an order-11
Levinson-Durbin recursion, and compares twelve normalized quadratic forms with their thresholds.
Samples arrive on a 64-bit valid/ready stream, tiles of 256 cells are turned in twelve 512x32
SRAM macros, and one 40-bit detection word leaves for every cell, in range order. The block is
implemented in IHP SG13G2 at 130 MHz under a long-life grade (a late derate of 1.07 on top of 5%
OCV at the slow corner), as one flat level with the lane count `LANES` = 2.

![Routed layout of release 1.2](runs/routed_layout.png)

The routed two-lane design of release 1.2, 4941.60 x 1111.32 um, drawn from its GDS without
TopMetal1, TopMetal2 and the metal fill. The twelve corner-turn macros (yellow) line both long edges, and the
Metal5 straps cross the core.

Jarvis-GLRT is hardened as one flat level, which is also its only sign-off level, so flat timing
across a hierarchy does not apply to it.

## Releases

| release | layout | built at | recorded at | what changed |
|---|---|---|---|---|
| 1.0 | run M, RTL 802f2aa | 588fdd2 | 254ea43 | first release (`runs/release.rst`, Release 1.0) |
| 1.1 | run M's cells, placement and netlist, trunk ECO on its route | 748e2dd | 045925a | wires and vias only: the clock trunk's via stacks at the pins (`runs/trunk.rst`) |
| 1.2 | run M's cells, placement and netlist, trunk ECO, trunk repair and metal fill on its route | 8d83809 | f23e42e | wires, vias and fill only: the trunk's last pieces redrawn (`runs/trunk.rst`), metal fill on Metal1 to TopMetal1 (`runs/fill.rst`), the kit's whole deck run on the release GDS (`runs/kit_drc.rst`) |

Release 1.0 was tagged `v1.0` in the repository where it was made, but a clone does not carry the
tag, so the table names the commits. Each release is rebuilt by `make signoff` in a clean clone of
its build commit. The commits after a build commit change documents and run records only. The
hand-off views (`make views`) are GDS, LEF, Liberty for the three corners (the slow one derated to
the grade), the netlist with and without the physical-only cells, SPEF and the SDC of mode func,
described in `doc/integration.rst`.

## Sign-off verdict

The sign-off command's verdict on release 1.2, from the build of 8d83809 in a clean clone:

| run | verdict |
|---|---|
| `signoff run signoff/jarvis_glrt.toml --record` (the whole sign-off, inside `make signoff`) | SIGNOFF OPEN, 28 checks passed and `drc` open only on the TopMetal2 density item listed in `signoff/pending`, in 2,152 s |
| `signoff run signoff/jarvis_glrt.toml --release` | SIGNOFF FAIL, 29 checks passed and `drc` failed on the same TopMetal2 density item alone, since a release allows no open item, in 2,205 s |

Both runs judge the layout against the specification's limits in `signoff/jarvis_glrt.limits.toml`.
From release 1.2 on, the sign-off's DRC also runs the kit's density rules (`density = true`).
They pass on every layer that the block draws, but the command also holds the block to the die's
TopMetal2 minimum (TM2.c, 25%), and TopMetal2 belongs to the chip, so the block draws none. That
item stands in `signoff/pending` as a fault of the command (a `tool:` row), and the density part
of `make kit-drc`, which leaves TopMetal2 to the chip and fails on any other density marker,
stands in for it (`runs/kit_drc.rst`).

The command does not measure every target of the specification, and the project's own scripts
measure the rest. Their misses stand in `signoff/pending`, and those are the specification's items
that release 1.2 leaves open:

| item | figure | row in `signoff/pending` |
|---|---|---|
| clock trunk on Metal4 and Metal5 at double width and spacing | 99.996% of 265,659 um at the rule's width, no spacing miss (worst gap 0.420 um against 0.42 um) | `trunk` |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written and checked (`make views`); the slow Liberty, timed alone, is within 0.01% of the block's graded arcs at the constraints' point, and at 0.2 ns and 0.1 pF one hold arc (reg_wdata[15]) is 2.17% off, on the safe side, open | release 1.2, 8d83809 |
| loss study | more than 10 dB of extra SINR in 13 of 30 clutter cases | `loss_study` |
| steady clutter | 0 of 11 groups pass | `steady_clutter` |
| match with the double-precision reference | 588 cell and bin pairs beyond 2^-10 | `reference_match` |

So release 1.2 is not signed off: the sign-off command leaves the TopMetal2 density item open, and
so fails the release run, and the project's own checks leave these five rows open.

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

Figures from run M (`make check-routed` and the synthesis log). That freeze holds for release 1.2.
The shared RTL changed after it for the four-lane derivative, for a reason from its design review
(row D5): the lane's boundary registers and scan ports, and the top's lane valid and ready flops.
The two-lane block built from the present RTL is not a release (see Four-lane derivative below).

## Targets and results

Release 1.2 keeps run M's cells, placement and netlist (RTL 802f2aa) and changes only the trunk's
wiring and the metal fill. Its figures come from `make signoff` in a clean clone of 8d83809, and
"sign-off" is the whole `signoff run` inside it. The function rows come from the RTL, which did not change, and
their figures are those of run M at 6f6a96d, repeated in the same sign-off.

| target | specification | measured | run and commit |
|---|---|---|---|
| core clock | 7.692 ns at slow, 1.08 V, 125 C, late derate 1.1235 | met in func and shift at every corner (`slack`), worst setup +0.736 ns, worst hold +0.031 ns, on the sign-off's extraction, which leaves the fill out; with the fill as grounded metal +0.577 and +0.014 ns (`make fill-timing`, `runs/fill.rst`) | sign-off of release 1.2, 8d83809 |
| register clock | 20 ns, asynchronous | met, as above | sign-off of release 1.2, 8d83809 |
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
| equivalence | final netlist equal to the RTL | proved (`make equiv`, and the sign-off's `equiv`) | release 1.2, 8d83809 |
| skew | 0.6 ns, macro clock pins included | 0.453 ns slow, 0.272 ns typical, 0.184 ns fast with the fill (`make skew`), 0.459, 0.276 and 0.183 ns before it (`make fill-timing`) | release 1.2, 8d83809 |
| transition | 0.6 ns data, 0.3 ns clock | met (`electrical`) | sign-off of release 1.2, 8d83809 |
| static IR drop | 3% a rail | 0.12% on VDD (1.41 mV) and 0.09% on VSS (1.14 mV), fed at the chip's TopMetal2 crossings every 75.6 um; 120.1 mW on the workload at the typical corner (`ir`) | sign-off of release 1.2, 8d83809 |
| clock trunk | all on Metal4 and Metal5 at double width and spacing | 99.996% of 265,659 um at the rule's width, 11.6 um off it in five nets; no spacing miss, worst gap 0.420 um (`make trunk`, `runs/trunk_report.txt`), open | release 1.2, 8d83809 |
| DRC, LVS, antennas | clean | the kit's main rules clean and its density rules met on every layer the block draws, with the die's TopMetal2 minimum open as a `tool:` row; LVS, antennas and the router's checker clean (`drc`, `lvs`, `antenna`, `routing`) | sign-off of release 1.2, 8d83809 |
| the kit's whole DRC deck | clean | every part finished on 1.2's GDS: main and extra rules in eight windows with no marker of the block's own, the 512 off-grid Metal1 pin shapes of each SRAM instance the same as in the kit's own GDS of the macro, density met on every layer the block draws, antennas clean (`runs/kit_drc.rst`) | `make kit-drc` on 1.2's GDS, 219be2f |
| metal density | 35% to 60% on Metal1 to Metal5, 25% to 70% on TopMetal1 | 44.51, 36.33, 36.45, 42.49 and 46.46% on Metal1 to Metal5, 34.65% on TopMetal1, with fill; TopMetal2 is the chip's (`doc/integration.rst`) | `make kit-drc` on 1.2's GDS, 219be2f |
| scan | every chain shifts | 16 chains flushed in the simulator (`make scan-shift`) | release 1.2, 8d83809 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written and checked (`make views`); the slow Liberty, timed alone, is within 0.01% of the block's graded arcs at the constraints' point, and at 0.2 ns and 0.1 pF one hold arc (reg_wdata[15]) is 2.17% off, on the safe side, open | release 1.2, 8d83809 |

## What is open

Each open item stands in `signoff/pending` with its figure and cause:

- **Clock trunk.** 99.996% of the trunk lies on Metal4 and Metal5 at double width, with no
  spacing miss. The trunk repair after the ECO redrew 119 of release 1.1's 121 off-rule pieces.
  Two detours lie under another trunk net's Metal4, and the router drew 5.3 um of new pieces in
  three redrawn nets where a removed detour had given a stack landing its minimum area
  (`runs/trunk.rst`, two attempts).
- **Hand-off views.** With the fill in the flow's extraction, one hold arc of the slow view is
  2.17% off the block's own timing at 0.2 ns and 0.1 pF, where the worst register of the port
  changes between the model's index points. The view asks for 9.5 ps more hold than the block needs.
- **TopMetal2 density in the sign-off.** The sign-off's DRC holds the block to the die's TopMetal2
  minimum, which is the chip's to meet (`doc/integration.rst`, Metal fill).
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

## Four-lane derivative

The radar needs 2.4 kHz sweeps of 4,096 cells, which take four lanes. Four lanes are about 215,000
cells, more than one level of the sign-off fits, so the derivative `jarvis_glrt_l4` hardens the
lane once as the level `glrt_lane` and places it four times, with exactly the ports, clocks, modes
and budgets of `jarvis_glrt` (the specification, sections Four-lane derivative, Lane level and
Flat timing across the levels). Both designs are built from the same RTL and tested by the same
bench, which takes its design from the design's JSON (`design.json`, `designs/jarvis_glrt_l4.json`,
`designs/glrt_lane.json`).

Both levels are routed to GDS and signed off by the command, the lane first, since the top's
`levels` and `lvs` checks read the lane's passing run on the same GDS. The figures below come from
`make signoff-derivative` in a clean clone of f67ac02 with an empty build folder and eight layout
threads, run with nothing beside it (86 minutes, `runs/derivative_closure.rst`).

| run | verdict |
|---|---|
| `signoff run signoff/glrt_lane.toml --record` | SIGNOFF PASS, 28 checks passed, 10.5 minutes, 5.5 GB (`runs/signoff_lane.txt`) |
| `signoff run signoff/jarvis_glrt_l4.toml --record` | SIGNOFF OPEN, 28 checks passed, 39.0 minutes, 10.2 GB (`runs/signoff_l4.txt`). Open as listed: `mutants` (25 of 30, the five survivors argued out of reach in `runs/bench.rst`) and `drc` on the die's TopMetal2 (0%, the chip's layer, a `tool:` row). The top is not signed off |

| item | figure | run |
|---|---|---|
| bench, four lanes | all twelve runs pass with the two-lane block's detection words; 486.2 lane cycles a cell against 512 | both sign-offs |
| cells | lane 44,997 synthesized and 53,483 routed; top 35,150 synthesized and 53,686 routed | sign-offs (`size`), `make derivative-utilization` |
| outline | die 6030.24 x 1353.24 um (8,160,362 um2) against the goal of 8,160,400 um2, lanes 1918.08 x 642.60 um against 1,232,600 um2 | `goals` of both sign-offs |
| utilization as the outline counts it | 62.00% at the floorplan, 69.00% after routing; the lane's own packing 75.45% | `make derivative-utilization` |
| setup, slow corner | lane +0.441 ns, top +0.741 ns (by the lane's views), flat +0.280 ns in func and +0.693 ns in shift on each corner's parasitics as the sign-off forms them; flat +0.172 ns with the fill as grounded metal | sign-offs, `make derivative-levels-slack`, `make derivative-fill-timing` |
| hold, fast corner | lane +0.053 ns, top +0.042 ns, flat +0.015 ns (+0.002 ns with the fill as grounded metal); the routed repair aims 0.09 ns past zero, and the derivative holds 11,444 hold buffers (1,181 a lane, 6,720 at the top) against 24,400 before | as above, `make hold-stages` in CI's build of f67ac02 |
| clock skew, flat | `core_clk` 0.441 ns slow, 0.331 ns typical, 0.266 ns fast over the top's registers, the lanes' registers and the SRAMs' clock pins; `reg_clk` 0.133 ns slow; limit 0.6 ns | `make derivative-skew` |
| static drop | at each level's sign-off power (41.05 mW a lane, 211.59 mW the top with its lanes): lane 0.098% (VDD) and 0.097% (VSS); top to the lanes' pins 0.318% and 0.348%; together 0.445%, against 1.5%, 1.5% and 3% | `make derivative-drop` |
| clock trunk | 99.992% of 447,332 um at the rule's width (lane 99.994%, top 99.985%), no spacing miss, open (`runs/derivative_trunk.rst`) | `make derivative-trunk` |
| metal density | die 44.30, 38.57, 40.70, 44.18 and 46.91% on Metal1 to Metal5 and 34.52% on TopMetal1; each lane window 42.87, 37.09, 40.41, 42.53 and 43.84% (`runs/derivative_density.rst`) | sign-off `drc` of the top, the lane's GDS |
| antennas | sign-off `antenna` passes at both levels; the lane's abstract carries every pin's antenna values, and the top's router placed 12 diodes where 716 stood before (`runs/derivative_antenna.rst`) | sign-offs |
| scan | all 16 chains of the flat design flushed | `make derivative-scan` |
| global-route overflow | 0 at both levels, the top with Metal2 and Metal3 adjusted by 0.25 and the middle row's macros 60 um apart (`runs/derivative_hold_grt.rst`) | the stages' gates |
| router violations | 0 at both levels, no unrouted net | `make lane-route-report l4-route-report` |
| CI | 876 s (14.6 minutes) in a fresh clone with an empty home folder, both levels through detailed routing, fill and GDS | `.ci/run` on f67ac02 |

Open rows of the derivative in `signoff/pending`: `jarvis_glrt_l4:mutants:all` (25 of 30),
`jarvis_glrt_l4:drc:rule/TM2.c` (`tool:`), `derivative_trunk` (99.992%) and `lane_views` (about
515 of 7,302 arcs a corner beyond 1% over the grid). The top is therefore not signed off.

The derivative's RTL is frozen at commit 6d7c031, the last change under `rtl/`, with the design
files of cedfdc4. No run of this pass asked for an RTL change. The outline for the limits is a die
of 6030.24 x 1353.24 um, 8,160,362 um2, with the lane at 1918.08 x 642.60 um. Later RTL changes need
a reason from a report, a review or a failing test.

The lane's boundary registers (design review row D5) changed the shared RTL after the two-lane
block's freeze. The two-lane block keeps its detection words in every bench run, its throughput
figure moves from 479.5 to 480.5 lane cycles a cell (one cycle a cell for the pin register), and
its routed netlist is proved equal to its RTL (`make equiv`). Release 1.2 stays what commit 8d83809
builds. The two-lane block at the present commit is not a release.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the unit tests, the four-state start-up run, the testbench, coverage and mutation check
through the sign-off command, synthesis, the layout through detailed routing and the final
report, the floorplan and scan check on the placed and routed design, the trunk, skew, view,
DEF comparison, DRC-window and route-report checks on their bad cases, the router's own DRC
reports and a count of unrouted nets on the routed design, the trunk and skew reports, the
comparison of the final DEF with the route before the trunk ECO and of the fill with the route
before it, the scan flush, the equivalence
proof with its planted fault, `signoff run --early` on the placed design and the sign-off's
placement, macro, grid, slack and electrical items on the routed one, which pass only while each
failing item is listed in `signoff/pending`. The sign-off's routing and clock checks run only in
`make signoff`. For the four-lane derivative CI runs the bench at both levels through the sign-off
command, the lane and then the top through detailed routing, fill and GDS, with the early
sign-off on each placement and the sign-off's placement, macro, grid, slack and electrical items on
each routed level, the lane's views and their checks, the route reports, the lane's grid and grade
checks and the top's floorplan and scan check with their bad cases, and the measures across the
routed levels that need no further sign-off run (flat timing and flat skew on the sign-off's parasitics, trunk, utilization and the scan flush), with the hold of each routed stage (`make hold-stages`), the global-route gate's bad cases and the lane route report's key case. The static drop at each level's sign-off power, fill timing, the flat slack beside each level's and the lane's views over the grid need about 26 minutes of power, slack and timing runs, so CI leaves them to `make signoff-derivative`. The bench, our own tests, the layout and the derivative
run in four lanes side by side, and each step prints its time (`runs/closure.rst`, CI time).

`make signoff-derivative` rebuilds both levels of the derivative to GDS, runs the lane's own checks,
the lane's whole sign-off, the top's route report and whole sign-off, every measure across the
levels and the drop's bad case, one step at a time, each with its time and peak memory. In a
clean clone of f67ac02 it took 86 minutes (`runs/derivative_closure.rst`). `make l4-density` gives
the merged GDS's metal density per layer and lane window (about 20 minutes).

`make signoff` rebuilds the design to the GDS, runs every check of our own (unit tests,
four-state start-up, floorplan and scan checks, the DEF comparison, trunk, skew, scan flush,
equivalence and the hand-off views with their checks) and then the whole sign-off, which records
its figures in `runs/signoff.csv`. For release 1.2 it took 53 minutes (3,179 s) and exit 0 in a clean clone
(`runs/release.rst`). `make kit-drc` runs the kit's whole DRC deck, outside CI, in about 90
minutes and 45 GB, `make fill-timing` measures what the fill does to slack and skew, and
`make trunk-causes` writes the trunk's cause table. `make views`
writes the hand-off views into `build/views` (see `doc/integration.rst`). Other targets:
`make synth`, `make place`, `make route`, `make gds`, `make picture`, `make check`,
`make check-routed`, `make route-report`, `make trunk`, `make skew`, `make scan-shift`, `make equiv`, `make early`,
`make bench`, `make unit`, `make four-state` and `make grade`. The derivative's targets are
`make lane-synth`, `lane-place`, `lane-grt`, `lane-views`, `lane-derate-once`, `lane-early`,
`l4-synth`, `l4-outline`, `l4-place`, `l4-global-route`, `l4-timing`, `check-l4`, `l4-early`,
`flat-place`, `derivative-bench`, `lane-gds`, `lane-view-checks`, `lane-route-report`, `l4-gds`,
`l4-route-report`, `derivative-measures` (with `derivative-flat`, `derivative-levels-slack`,
`derivative-fill-timing`, `derivative-lane-views` and `derivative-drop`) and `signoff-derivative`.
Every stage is redone only when the content of its inputs changes, and the layout repeats exactly at its fixed thread count.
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
| `rtl/` | SystemVerilog, one module per file; tops `jarvis_glrt` and `jarvis_glrt_l4`, and the hardened lane `glrt_lane` |
| `designs/` | the design files of the derivative's two levels, beside `design.json` of the two-lane block |
| `tb/` | the self-checking top-level testbench |
| `tests/` | unit tests, the grade test, the scan flush, and cases in `tests/cases/` |
| `constraints/` | the SDC for the modes `func` and `shift`, of the block and of the lane |
| `scripts/` | the long-life grade, floorplan, trunk, skew and view checks, the trunk ECO's stacks and repair, DEF comparison, DRC windows, the fill's run-time rules, drop feed points, pictures |
| `flow/` | floorplan, power grid, pins, macros, scan, placement, clock tree, routing, trunk ECO and repair, and fill keep-out scripts; the lane's and the four-lane top's in `flow/glrt_lane/` and `flow/jarvis_glrt_l4/`, with the derivative's fixed outline |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `runs/` | the run table and the records of the runs that decided something |
