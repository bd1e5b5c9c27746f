# Jarvis-GLRT

Jarvis-GLRT is the persymmetric GLRT adaptive Doppler detector of our coherent marine radar
processor. For every range cell it estimates the clutter covariance from the neighbouring cells of
a sliding window, whitens the cell under test and twelve Doppler steering vectors with an order-11
Levinson-Durbin recursion, and compares twelve normalized quadratic forms with their thresholds.
Samples arrive on a 64-bit valid/ready stream, tiles of 256 cells are turned in twelve 512x32
SRAM macros, and one 40-bit detection word leaves for every cell, in range order. The design is
implemented in IHP SG13G2 at 130 MHz under a long-life grade (a late derate of 1.07 on top of 5%
OCV at the slow corner).

Release 2.0 is the four-lane design `jarvis_glrt_l4`, which covers the radar's 2.4 kHz sweeps of
4,096 cells. Four lanes come to about 215,000 cells, more than one level of the sign-off fits, so
the lane is hardened once as the block `glrt_lane` and placed four times. The top holds the shared
units and the twelve macros, with exactly the ports, clocks, modes and budgets of the two-lane
block `jarvis_glrt` of release 1.2 (the specification, sections Four-lane derivative, Lane level
and Flat timing across the levels). Both designs are built from the same RTL and tested by the
same bench, which takes its design from the design's JSON (`design.json`,
`designs/jarvis_glrt_l4.json`, `designs/glrt_lane.json`).

![Routed four-lane top at the present commit](runs/l4_routed.png)

The routed four-lane top at the present commit, 6030.24 x 1353.24 um, drawn by `make
l4-routed-picture` from the merged GDS of the build of ad159ab, without TopMetal1, TopMetal2 and the
metal fill. The four lanes fill both ends of the strip, and
the twelve SRAM macros (yellow) stand in three rows of four in the middle.

The integration notes (`doc/integration.rst`) give what a chip needs around the top: pins, supplies,
clocks, the lanes inside it and the hand-off views. Neither release 2.0 nor the layout of the
present commit is signed off, and the section What is open below gives the reasons.

## Releases

| release | layout | built at | recorded at | what changed |
|---|---|---|---|---|
| 1.0 | run M, RTL 802f2aa | 588fdd2 | 254ea43 | first release (`runs/release.rst`, Release 1.0) |
| 1.1 | run M's cells, placement and netlist, trunk ECO on its route | 748e2dd | 045925a | wires and vias only: the clock trunk's via stacks at the pins (`runs/trunk.rst`) |
| 1.2 | run M's cells, placement and netlist, trunk ECO, trunk repair and metal fill on its route | 8d83809 | f23e42e | wires, vias and fill only: the trunk's last pieces redrawn (`runs/trunk.rst`), metal fill on Metal1 to TopMetal1 (`runs/fill.rst`), the kit's whole deck run on the release GDS (`runs/kit_drc.rst`) |
| 2.0 | the derivative's layout with the lane's fill fix, RTL 6d7c031 | e8fad4d | a31f497 | four lanes in two levels: the lane hardened once as `glrt_lane` and placed four times in `jarvis_glrt_l4` (`doc/derivative.rst`, `runs/derivative_closure.rst`) |

Release 1.0 was tagged `v1.0` in the repository where it was made, but a clone does not carry the
tag, so the table names the commits. Each release is rebuilt in a clean clone of its build commit,
and the commits after a build commit change documents and run records only.

## The present layout

The present commit builds both designs from RTL that differs from release 2.0 in one crossing, and
neither is a release. Four faults were mended together and both designs laid out again from
synthesis (`runs/capture_and_trunk.rst`), and the two-lane block's clock tree has repeaters
(`runs/clock_slew.rst`):

- `FRAME_ERR` lost framing errors that came one to three core cycles apart, because two flips of
  the frame-error toggle between two `reg_clk` edges cancelled. The toggle now waits until its last
  flip has come back through a synchronizer on `clk`, and close errors merge into one flip.
- Hold between `core_clk` and `reg_clk` was checked in no mode, although a scan capture edge pulses
  both clocks. Mode shift now times every path between them as a same-edge path, and the flow's
  hold repair holds them to the same check. Mode func keeps them asynchronous.
- A gate that allowed a listed miss passed any failure of its check. Each gate now passes only a
  check that ran and measured a miss, and the flat timing gates only the check and corner that a
  row names, up to the row's worst slack.
- The four-lane top's clock nets into the lanes' clock pins were leaf nets to the trunk rule. A
  hardened lane's clock pin now counts as a tree load in the clock tree stage and in the trunk
  report, so these nets carry `CLOCK_TRUNK` on Metal4 and Metal5.
- The sign-off's electrical check does not show a clock pin over the SDC's clock transition limit
  of 0.3 ns. `make clock-slew` measures every clock pin against it in both modes at each corner on
  a level's sign-off extraction. The clock trunk steps between Metal4 and Metal5 often, and each
  Via4 is a single 20 ohm cut in the kit, so a tree buffer's net of over 500 um can pass the limit.
  The two-lane block's tree has a repeater wherever a load lies more than 500 um from its clock
  driver (75 of them), and its worst clock pin is 0.2180 ns at the slow corner.

The lane's layout did not change (its DEF is the release's, byte for byte), and the present commit
builds the lane and the four-lane top of ad159ab, byte for byte. The derivative's figures below
come from the build of ad159ab with eight layout threads and `make signoff-derivative` on it (96
minutes, exit 0). CI's clean clone of ad159ab built the same DEF at all three levels.

| run | verdict |
|---|---|
| `signoff run signoff/glrt_lane.toml --record` | SIGNOFF PASS, 28 checks passed, 680 s, 5.7 GB (`runs/signoff_lane.txt`) |
| `signoff run signoff/jarvis_glrt_l4.toml --record` | SIGNOFF OPEN, 28 checks passed and `mutants` (25 of 30) and `drc` (TopMetal2, a `tool:` row, tried again) open, 2,797 s beside the writing of the top's views, 10.3 GB (`runs/signoff_l4.txt`) |
| `make signoff-derivative` | exit 0 after 96 minutes: both levels' own checks, the measures across the levels, the views and their checks, and both proofs |
| `make clock-slew` on each level's electrical run, build of d2b7e49 | lane 0.2352 ns and top 0.2836 ns at worst at the slow corner, within 0.3 ns (`runs/clock_slew.rst`) |

| figure | release 2.0 (e8fad4d) | present (ad159ab) |
|---|---|---|
| hold between the clocks in mode shift, top, slow / typical / fast (`make crossing-hold`) | -0.639 / -0.370 / -0.297 ns, 82 / 45 / 108 endpoints failing | +0.407 / +0.261 / +0.065 ns |
| the same, two-lane block | +0.145 / +0.132 / +0.056 ns (the block before the mends) | +0.627 / +0.431 / +0.262 ns (build of b90b266) |
| top setup at slow / hold at fast (sign-off) | +0.833 / +0.022 ns | +0.745 / +0.029 ns |
| lane setup at slow / hold at fast (sign-off) | +0.441 / +0.053 ns | the same |
| flat setup at slow in func and shift (`make derivative-flat`) | +0.280 / +2.371 ns | +0.280 / +1.152 ns |
| flat hold at slow / typical / fast | +0.191 / +0.108 / -0.012 ns | +0.162 / +0.112 / +0.004 ns |
| flat hold at fast with the fill as grounded metal | -0.019 ns on 41 endpoints | -0.014 ns on 29 endpoints, open |
| flat setup at slow with the fill as grounded metal | +0.172 ns | +0.068 ns |
| skew of `core_clk` at slow / typical / fast, limit 0.6 ns | 0.572 / 0.412 / 0.336 ns | 0.593 / 0.416 / 0.322 ns |
| skew of `reg_clk` at slow | 0.129 ns | 0.129 ns |
| trunk at the rule's width, top and four lanes (`make derivative-trunk`) | 99.993% of 447,769 um, without the lanes' clock nets; 99.807% of 448,605 um with them | 99.994% of 451,924 um, open |
| trunk at the top | 99.991% of 102,753 um (308 nets) | 99.996% of 106,908 um (324 nets) |
| top cells after routing / hold buffers | 51,545 / 4,667 | 54,445 / 6,731 |
| utilization as the outline counts it | 68.70% | 69.02% |
| static drop, both levels together | 0.445% | 0.445% |
| the top's power at sign-off | 211.04 mW | 211.74 mW |

The top's slow skew now leaves 7 ps of the 0.6 ns limit. The flat run and our other measures read
the kit's cell Liberty (revision 0.1.4), which the flow reads too, while the sign-off reads the flow
platform's copy (revision 0.1.3). One crossing path read 42 ps apart between them at the block's
fast corner, which is the likely cause of the flat hold lying under the top's own sign-off hold.
`make crossing-hold` takes the sign-off's libraries.

The two-lane block at the present commit is not a release either, and release 1.2 stays what
commit 8d83809 builds. The block now comes from the same RTL and flow as the derivative, with the
lane's boundary registers (design review row D5), so its throughput is 480.5 lane cycles a cell
(479.5 in release 1.2). Its figures come from the build of b90b266 with eight layout threads and
`make signoff` on it (2,998 s, exit 0, largest process 16.4 GB):

| run | verdict |
|---|---|
| `signoff run signoff/jarvis_glrt.toml --record` (inside `make signoff`) | SIGNOFF OPEN, 28 checks passed and `drc` open on the TopMetal2 `tool:` row alone (tried again), 2,037 s (`runs/signoff_block.txt`) |
| `make signoff` | every check of our own passed: unit tests, four-state start-up, floorplan and scan, route report, DEF comparison, trunk (its listed miss), skew, scan flush, the proof of the routed netlist, the hand-off views with their checks, and the clock slew after the sign-off |

It has 123,920 synthesized cells and 164,616 after routing, setup +0.729 ns at slow and hold
+0.111 ns at fast (sign-off), `core_clk` skew 0.421 ns at slow (`make skew`, 0.179 ns inside the
limit), worst clock pin 0.2180 ns at slow (`make clock-slew`), hold in shift from `reg_clk` to
`core_clk` +0.627 / +0.431 / +0.262 ns at slow / typical / fast (`make crossing-hold`),
121.57 mW, and 99.994% of its 287,602 um of clock trunk at the rule's width. Its slow view agrees
with its own timing within 1% at the check point (`make views` passes), so the `views` row of
release 1.2 is closed. The new layouts need no script of an earlier ECO removed
from the build: the trunk ECO and the trunk repair are steps of every build, and the releases' own
layouts are rebuilt at their build commits in the table above.

## Release 2.0

### Sign-off verdict

Both levels are routed to GDS and signed off by the command, the lane first, since the top's
`levels` and `lvs` checks read the lane's passing run on the same GDS. The figures of this section
come from the release run of e8fad4d, which is `make signoff-derivative` in a clean clone of
e8fad4d with an empty build folder and eight layout threads, followed by `make release-derivative`
on the same build (`runs/release.rst`, Release 2.0). Its merged GDS has the digest of the GDS on
which the kit's whole deck ran.

| run | verdict |
|---|---|
| `signoff run signoff/glrt_lane.toml --record` | SIGNOFF PASS, 27 checks passed, 10.3 minutes, 5.6 GB (`runs/signoff_lane.txt`) |
| `signoff run signoff/jarvis_glrt_l4.toml --record` | SIGNOFF OPEN, 27 checks passed and `mutants` and `drc` open as listed in `signoff/pending`, 36.8 minutes beside the writing of the top's views, 10.8 GB (`runs/signoff_l4.txt`) |
| `signoff run signoff/glrt_lane.toml --release` | SIGNOFF PASS, 28 checks passed, 12.4 minutes, 5.4 GB |
| `signoff run signoff/jarvis_glrt_l4.toml --release` | SIGNOFF FAIL, 28 checks passed and `mutants` and `drc` failed on the same two open items, since a release allows none, 36.8 minutes, 9.9 GB |
| `make signoff-derivative` | exit 2 after 81 minutes: the flat hold miss at the fast corner (listed then as `flat_timing`) and a lane proof stopped by two steps run side by side, rerun alone on the same build and passed (`runs/release.rst`) |

The locked limits cannot be compared in a clean clone, so `lock` is not applicable there. It passed
at all three levels on the working copy, whose `signoff/` is the build commit's. Both runs judge the
layout against the specification's limits in `signoff/glrt_lane.limits.toml` and
`signoff/jarvis_glrt_l4.limits.toml`. The top's `drc` runs the kit's density rules on the merged GDS
and fails only the die's TopMetal2 minimum (TM2.c), which is the chip's layer. Its `mutants` catch 25
of 30 against the 85% that the limits ask.

### Targets and results

"Sign-off" below is the whole `signoff run` of a level in the release run of e8fad4d, and the `make`
targets ran in the same run, or on its build where a row says so.

| target | specification | measured | run and commit |
|---|---|---|---|
| lane count | planned 4, accepted 2 to 5 | 4 | specification, Four-lane derivative |
| core clock | 7.692 ns at slow, 1.08 V, 125 C, late derate 1.1235 | met in func and shift at every corner at both levels (`slack`); flat across the levels met at slow and typical and missed by 0.012 ns of hold at fast, open (`make derivative-flat`) | release run of e8fad4d |
| register clock | 20 ns, asynchronous | met, as above | release run of e8fad4d |
| scan shift clock | 40 ns (25 MHz) | met in shift at both levels; flat met at slow and typical, hold missed at fast as in func | release run of e8fad4d |
| setup | 0.23 ns of uncertainty, no violation | lane +0.441 ns, top +0.833 ns (by the lane's views) at the slow corner; flat +0.280 ns in func and +2.371 ns in shift; flat +0.172 ns with the fill as grounded metal | sign-offs, `make derivative-flat`, `make derivative-fill-timing`, release run of e8fad4d |
| hold | 0.05 ns of uncertainty, no violation | lane +0.053 ns, top +0.022 ns at the fast corner; flat -0.012 ns at fast on 10 of the top's own endpoints (TNS -0.049 ns), listed then as `flat_timing`; +0.191 and +0.108 ns flat at slow and typical; with the fill as grounded metal -0.019 ns flat at fast on 41 endpoints of the top, listed then as `flat_timing_fill` | as above |
| skew | 0.6 ns, macro clock pins included | `core_clk` 0.572 ns slow, 0.412 ns typical, 0.336 ns fast over the top's registers, the lanes' registers and the SRAMs' clock pins; `reg_clk` 0.129 ns slow | `make derivative-skew`, release run of e8fad4d |
| transition | 0.6 ns data, 0.3 ns clock | data met at both levels (`electrical`), worst data slew 0.575 ns at the top; clock not measured at this release, since `electrical` does not show a clock pin over the limit; the release's lane, which the present commit builds byte for byte, reads 0.2352 ns at worst (`make clock-slew`) | sign-offs, release run of e8fad4d |
| port budgets | stream 3.5 ns, detections 3.1 ns, register port 10 ns, scan a quarter of the period; `sg13g2_buf_2` drivers and 20 fF loads; the lane's buses 3.0 ns each side | met (`slack`); `sdc`, `constrained` and `exceptions` pass at both levels; port registers within 0.098 ns of the mean clock arrival (`clocks`) | sign-offs, release run of e8fad4d |
| throughput | at most 512 lane cycles a cell | 486.2 (`bench_lane_cycles_per_cell`), so four lanes cover 4,096-cell sweeps up to 2.98 kHz at the bound | sign-offs (`goals`), release run of e8fad4d |
| cells | 90,000 a lane and 80,000 at the top, as planned in the limits | lane 44,997 synthesized and 53,483 after routing; top 35,150 synthesized and 51,545 after routing; `size` passes at both levels | sign-offs, `make derivative-utilization`, release run of e8fad4d |
| outline | 4.5:1 at 62% utilization | core 6021.60 x 1338.12 um; 62.00% at the floorplan and 68.70% after routing as the outline counts it, the lane's own packing 75.45% | `make derivative-utilization`, release run of e8fad4d |
| die area | at most 8,160,400 um2, lane at most 1,232,600 um2 | 8,160,362 um2 (6030.24 x 1353.24 um), lane 1,232,558 um2 (1918.08 x 642.60 um) | sign-offs (`goals`), release run of e8fad4d |
| layers | Metal1 to TopMetal1, TopMetal2 for the chip | no net above TopMetal1 at the top or above Metal5 in the lane (`routing`) | sign-offs, release run of e8fad4d |
| static IR drop | 3% a rail, 1.5% at each level | lane 0.098% (VDD) and 0.097% (VSS); top to the lanes' pins 0.318% and 0.348%; together 0.415% and 0.445%; the top's own cells 0.580% and 0.753%; fed at the chip's TopMetal2 crossings every 75.6 um, at 41.05 mW a lane and 211.04 mW for the top with its lanes | `make derivative-drop`, release run of e8fad4d |
| clock trunk | all on Metal4 and Metal5 at double width and spacing | 99.993% of 447,769 um at the rule's width (lane 99.994%, top 99.991%), no spacing miss, open (`runs/derivative_trunk.rst`) | `make derivative-trunk`, release run of e8fad4d |
| DRC | clean, no waiver | lane clean on the kit's main rules (`drc`, 590 rules), its density judged on the merged GDS; top clean on the kit's main rules and on the density rules of every layer that it draws, with the die's TopMetal2 minimum open as a `tool:` row | sign-offs, release run of e8fad4d |
| the kit's whole DRC deck | clean | every part finished on the merged GDS (main and extra rules in fourteen windows, density, antennas): no marker of the design's own; the 512 off-grid Metal1 pin markers of each SRAM instance are the kit cell's own, and TM2.c is the chip's TopMetal2 (`runs/kit_drc.rst`, Release 2.0) | `make kit-drc` on the GDS of 4035cbc, the release's by digest |
| fill | the kit's fill width and spacing | 0 faults in the lane's GDS and in the merged GDS (`make lane-fill-space l4-fill-space`) | release run of e8fad4d |
| metal density | 35% to 60% on Metal1 to Metal5, 25% to 70% on TopMetal1 | die 44.35, 38.67, 40.75, 44.30 and 46.95% on Metal1 to Metal5 and 34.61% on TopMetal1, Activ 35.30% (`runs/kit_drc.rst`); the lane windows were last measured in the closure run of f67ac02 (`runs/derivative_density.rst`) | sign-off `drc` of the top and `make kit-drc`, release run of e8fad4d |
| LVS | clean | clean at both levels, the top with the lane as a block that passed at its own level (`lvs`) | sign-offs, release run of e8fad4d |
| antennas | clean | `antenna` passes at both levels and the kit's antenna deck finds nothing on the merged GDS; the top's final DEF holds 14 diodes placed by the router from the lane abstract's antenna values (`runs/derivative_antenna.rst`) | sign-offs, `make kit-drc`, release run of e8fad4d |
| function | self-checking bench | every bench run passes at four lanes with the two-lane block's detection words, on the RTL and on the netlists (`bench`, `gatesim`) | sign-offs, release run of e8fad4d |
| coverage | 90% of lines and branches | lane 99.73% and 98.92%, top 99.57% and 98.81%, each exclusion with its reason (`coverage`) | sign-offs, release run of e8fad4d |
| mutants | 85% of 30, 70% of 20 in control | lane 27 of 30 and 16 of 20; top 25 of 30, open, and 16 of 20 (`mutants`, `runs/bench.rst`) | sign-offs, release run of e8fad4d |
| equivalence | final netlist equal to the RTL | proved register by register at both levels, the top with the lanes and macros as boxes, and a planted fault found at each (`make derivative-equiv`, rerun alone on the release build); the sign-off's `equiv` proves the final netlist equal to the synthesized one, and its `rtl` leaves 300 of 25,851 compare points at the top and 637 of 22,062 in the lane to 64 random runs of 20,000 cycles | `make derivative-equiv` and sign-offs, release run of e8fad4d |
| clock-domain crossings | every crossing synchronized and listed with its reason | `crossings` passes at both levels | sign-offs, release run of e8fad4d |
| scan | every chain shifts | all 16 chains of the flat design flushed in the simulator, 37,098 flops | `make derivative-scan`, release run of e8fad4d |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, the grade script and the trunk report | written and checked (`make l4-views l4-view-checks`): LEF antenna values on 207 of 223 pins (16 join nothing inside) with no fault against the recount; 13,312 arcs a corner, none outside 1% or 5 ps of the top's own timing; netlists, SPEF and SDC of both levels pass (`runs/release.rst`, Release 2.0) | release run of e8fad4d |

The hold repair of the routed stages aims 0.09 ns past zero at both levels, and the derivative
holds 9,391 hold buffers (1,181 a lane and 4,667 at the top, `make hold-stages` in CI's build of
d0c97a4, whose merged GDS has the release run's digest). CI passed in 1,023 s in a fresh clone of
d0c97a4. The global route leaves no edge over capacity and the router no violation and no
unrouted net at either level (`make lane-route-report l4-route-report`, release run of e8fad4d).

The derivative's RTL is frozen at commit 6d7c031, the last change under `rtl/`, with the design
files of cedfdc4. The outline for the limits is a die of 6030.24 x 1353.24 um with the lane at
1918.08 x 642.60 um. Later RTL changes need a reason from a report, a review or a failing test.

## What is open

Every open item stands in `signoff/pending` with its figure and cause. The rows at the present
commit are:

| row | design | figure |
|---|---|---|
| `jarvis_glrt_l4:mutants:all` | four-lane top | 25 of 30 mutants caught (83.3%, at least 85%); four survivors cannot be reached from any port, and the fifth needs a coefficient update that the loading of lag 0 keeps out of the exact predictor's reach, which is no proof for the lane's own rounding |
| `jarvis_glrt_l4:drc:rule/TM2.c` | four-lane top | `tool:` row, TopMetal2 at 0% against the die's 25% minimum, because TopMetal2 belongs to the chip |
| `flat_timing_fill_hold_fast` | four-lane top | with the fill read as grounded metal, flat hold at the fast corner -0.014 ns on 29 of the top's own endpoints, TNS -0.180 ns; met as routed (+0.004 ns) |
| `derivative_trunk` | four-lane top and lane | 99.994% of 451,924 um of clock trunk at the rule's width, 5.29 um off it in the lane and 4.40 um at the top (a 1.10 um landing at each lane's clock pin), no spacing miss |
| `lane_views` | lane | 513 of the slow view's 7,302 port arcs over the grid more than 1% and 5 ps off the lane's own timing, 521 at typical and 515 at fast; within 1% at the constraints' own point |
| `loss_study` | both | the lag-tapered estimate needs more than 10 dB more SINR than the sample covariance in 13 of the 30 clutter cases |
| `steady_clutter` | both | the lane's steady-clutter check misses its weak targets, 0 of 11 groups pass |
| `reference_match` | both | 588 cell and bin pairs decide differently from the double-precision twin farther than 2^-10 from the threshold, though no decision differs at the four thresholds of the comparison run |
| `trunk` | two-lane block | 99.994% of 287,602 um of clock trunk at the rule's width, 16.97 um off it in six nets, and three spacing misses on two nets' tapered pieces, down to 0.275 um where the rule asks 0.420 um and the kit 0.21 um (release 1.2: 99.996% of 265,659 um, no spacing miss) |
| `jarvis_glrt:drc:rule/TM2.c` | two-lane block | `tool:` row, TopMetal2 at 0% against the die's 25% minimum, the chip's layer |

The three function rows (`loss_study`, `steady_clutter`, `reference_match`) concern the estimate and
the lane arithmetic, which both designs share. A `tool:` row is a fault of the sign-off command. The
density part of `make kit-drc`, which leaves TopMetal2 to the chip and fails on any other density
marker, stands in for it, on release 1.2's GDS in `runs/kit_drc.rst` and on the four-lane top's
merged GDS in `runs/release.rst` (Release 2.0). It was not run on the present commit's GDS, whose
sign-off `drc` fails on TM2.c alone at both designs.

The present layout is not signed off. At the four-lane top, beside its TopMetal2 `tool:` row, the
top's mutants, the flat hold at the fast corner with the fill as grounded metal, the derivative's
trunk, the lane's views and the three function rows remain open. The two-lane block is open on its TopMetal2 `tool:` row, its trunk and the same three function rows. Release 2.0 is not
signed off either: at the release, the flat hold at the fast corner also missed as routed
(`runs/release.rst`). Release 1.2 is not signed off, for its trunk, its slow view and the same
three function rows.

## Known issues

Misses against the kit's rules or the project's limits that the sign-off command does not show
are listed here under the sign-off's own item names, with their figures. The misses of our own
checks stay in `signoff/pending`, whose rows their gates read.

| item | limit | present commit | check |
|---|---|---|---|
| `jarvis_glrt:electrical:slew/func/slow_1p08V_125C` | 0.3 ns at every clock pin | met: 0.2180 ns at `clkbuf_leaf_6_u_lane_1__lane__0862_/A` | `make clock-slew` after `make signoff`, build of b90b266 |
| `jarvis_glrt:electrical:slew/shift/slow_1p08V_125C` | 0.3 ns at every clock pin | met: 0.2180 ns at the same pin | the same |

None is open. The sign-off's electrical check does not show a clock pin over the SDC's clock limit
(`runs/clock_slew.rst`), so `make clock-slew` stands in for that part of it at all three levels. The
four-lane top's worst clock pin, `clkbuf_3_0_0_reg_clk/A`, reads 0.2836 ns at the slow corner,
16 ps inside the limit; its tree has no repeaters, since only the block's configuration sets the
repeater distance.

## Release 1.2

Release 1.2 is the two-lane block `jarvis_glrt`, hardened as one flat level, which is also its only
sign-off level. It keeps run M's cells, placement and netlist (RTL 802f2aa) and changes only the
trunk's wiring and the metal fill. Its figures come from `make signoff` in a clean clone of
8d83809, and "sign-off" is the whole `signoff run` inside it.

| run | verdict |
|---|---|
| `signoff run signoff/jarvis_glrt.toml --record` (the whole sign-off, inside `make signoff`) | SIGNOFF OPEN, 28 checks passed and `drc` open only on the TopMetal2 density item listed in `signoff/pending`, in 2,152 s |
| `signoff run signoff/jarvis_glrt.toml --release` | SIGNOFF FAIL, 29 checks passed and `drc` failed on the same TopMetal2 density item alone, since a release allows no open item, in 2,205 s |

The RTL is frozen for release 1.2 at commit 802f2aa. It changed after the first freeze (1ac0a79)
because the loss study found the diagonal-average estimate indefinite in most clutter windows, and
the estimator now gives the lag-tapered estimate r(k)/(12 K) (`runs/closure.rst`). The function
rows below come from the RTL, which did not change, and their figures are those of run M at
6f6a96d, repeated in the same sign-off.

| target | specification | measured | run and commit |
|---|---|---|---|
| core clock | 7.692 ns at slow, 1.08 V, 125 C, late derate 1.1235 | met in func and shift at every corner (`slack`), worst setup +0.736 ns, worst hold +0.031 ns, on the sign-off's extraction, which leaves the fill out; with the fill as grounded metal +0.577 and +0.014 ns (`make fill-timing`, `runs/fill.rst`) | sign-off of release 1.2, 8d83809 |
| register clock | 20 ns, asynchronous | met, as above | sign-off of release 1.2, 8d83809 |
| throughput | at most 512 lane cycles a cell | 479.5 (`bench_lane_cycles_per_cell`), so two lanes cover 4,096-cell sweeps up to 1.49 kHz at the bound | sign-off of run M, 6f6a96d |
| lane count | planned 4, accepted 2 to 5 | 2, the accepted count that the corrected size gives | specification, Cell count |
| size | corrected to the synthesized count | 124,545 synthesized cells (22,002 registers) | run M, 6f6a96d |
| outline | 4.5:1 at 62% utilization | core 4932.96 x 1096.20 um; 61.64% at the floorplan, 65.23% after placement and repair, 67.74% after routing without fill cells | run M, 6f6a96d |
| die area | at most 5,491,700 um2 | 5,491,699 um2 (4941.60 x 1111.32 um) | run M, 6f6a96d |
| constraints | the specification's uncertainty, port budgets, derates, drivers and loads | `sdc`, `constrained` and `exceptions` pass, `scan_en` timed in shift | sign-off of run M, 6f6a96d |
| function | self-checking bench | every bench run passes, on the RTL and on both netlists (`bench`, `gatesim`) | sign-off of run M, 6f6a96d |
| coverage | 90% of lines and branches | 99.56% of lines, 99.09% of branches, each exclusion with its reason (`coverage`) | sign-off of run M, 6f6a96d |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30 and 20 of 20 caught (`mutants`), the three survivors unreachable from the ports (`runs/bench.rst`) | sign-off of run M, 6f6a96d |
| start-up | no control output unknown after reset | four-state run passes (`make four-state`) | `make signoff`, 6f6a96d |
| equivalence | final netlist equal to the RTL | proved (`make equiv`, and the sign-off's `equiv`) | release 1.2, 8d83809 |
| skew | 0.6 ns, macro clock pins included | 0.453 ns slow, 0.272 ns typical, 0.184 ns fast with the fill (`make skew`), 0.459, 0.276 and 0.183 ns before it (`make fill-timing`) | release 1.2, 8d83809 |
| transition | 0.6 ns data, 0.3 ns clock | data met (`electrical`); clock not measured at this release, since `electrical` does not show a clock pin over the limit | sign-off of release 1.2, 8d83809 |
| static IR drop | 3% a rail | 0.12% on VDD (1.41 mV) and 0.09% on VSS (1.14 mV), fed at the chip's TopMetal2 crossings every 75.6 um; 120.1 mW on the workload at the typical corner (`ir`) | sign-off of release 1.2, 8d83809 |
| clock trunk | all on Metal4 and Metal5 at double width and spacing | 99.996% of 265,659 um at the rule's width, 11.6 um off it in five nets; no spacing miss, worst gap 0.420 um (`make trunk`, `runs/trunk_report.txt`), open | release 1.2, 8d83809 |
| DRC, LVS, antennas | clean | the kit's main rules clean and its density rules met on every layer the block draws, with the die's TopMetal2 minimum open as a `tool:` row; LVS, antennas and the router's checker clean (`drc`, `lvs`, `antenna`, `routing`) | sign-off of release 1.2, 8d83809 |
| the kit's whole DRC deck | clean | every part finished on 1.2's GDS: main and extra rules in eight windows with no marker of the block's own, the 512 off-grid Metal1 pin shapes of each SRAM instance the same as in the kit's own GDS of the macro, density met on every layer the block draws, antennas clean (`runs/kit_drc.rst`) | `make kit-drc` on 1.2's GDS, 219be2f |
| metal density | 35% to 60% on Metal1 to Metal5, 25% to 70% on TopMetal1 | 44.51, 36.33, 36.45, 42.49 and 46.46% on Metal1 to Metal5, 34.65% on TopMetal1, with fill; TopMetal2 is the chip's (`doc/integration.rst`) | `make kit-drc` on 1.2's GDS, 219be2f |
| scan | every chain shifts | 16 chains flushed in the simulator (`make scan-shift`) | release 1.2, 8d83809 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written and checked (`make views`); the slow Liberty, timed alone, is within 0.01% of the block's graded arcs at the constraints' point, and at 0.2 ns and 0.1 pF one hold arc (`reg_wdata[15]`) is 2.17% off, on the safe side, open | release 1.2, 8d83809 |

The block's hand-off views (`make views`) are GDS, LEF, Liberty for the three corners (the slow one
derated to the grade), the netlist with and without the physical-only cells, SPEF and the SDC of
mode func, described in `doc/integration.rst`. The review of the changed estimate is in the design
review table (rows T1 to T8), and each class of the block's closure has its record in
`runs/closure.rst`.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

For the four-lane derivative CI runs the bench at both levels through the sign-off command, the
lane and then the top through detailed routing, fill and GDS, with the early sign-off on each
placement and the sign-off's placement, macro, grid, slack and electrical items on each routed
level. It also runs the lane's views and their checks, the route reports, the fill's width and
spacing by the kit's fill rules at both levels, the lane's grid and grade checks and the top's
floorplan and scan check with their bad cases, the proof of each level's final netlist against
its RTL with a planted fault at each (`make derivative-equiv`), and the measures across
the routed levels that need no further sign-off run (flat timing and flat skew on the sign-off's
parasitics, trunk, utilization and the scan flush), with the hold of each routed stage (`make
hold-stages`), the global-route gate's bad cases and the lane route report's key case. The static
drop at each level's sign-off power, fill timing, the flat slack beside each level's and the lane's
views over the grid need about 26 minutes of power, slack and timing runs, so CI leaves them to
`make signoff-derivative`.

For the two-lane block CI runs the unit tests, the four-state start-up run, the testbench, coverage
and mutation check through the sign-off command, synthesis, the layout through detailed routing and
the final report, the floorplan and scan check on the placed and routed design, the trunk, skew,
view, DEF comparison, DRC-window, route-report, GDS digest and fill-spacing checks on their bad
cases, the router's own DRC
reports and a count of unrouted nets on the routed design, the trunk and skew reports, the
comparison of the final DEF with the route before the trunk ECO and of the fill with the route
before it, the scan flush, the equivalence proof with its planted fault, `signoff run --early` on
the placed design and the sign-off's placement, macro, grid, slack and electrical items on the
routed one, with `make clock-slew` on the routed run at each of the three levels and its bad
cases on the block's. The sign-off's routing and clock checks run only in `make signoff`. Every gate of CI, at
either design, passes a failing item only while `signoff/pending` lists it. The bench, our own tests, the
layout and the derivative run in four lanes side by side, and each step prints its time
(`runs/closure.rst`, CI time).

`make signoff-derivative` rebuilds both levels of the derivative to GDS, runs the lane's own checks,
the lane's whole sign-off, the top's route report and whole sign-off, the clock slew after each
sign-off, every measure across the levels and the drop's bad case, each step with its time and peak memory. Only the top's views are
written beside its sign-off, and every other step runs alone. In the release run, a clean
clone of e8fad4d, it took 81 minutes and ended on the flat hold miss and a proof stopped by steps
then run side by side (`runs/release.rst`). On the routed levels:

- `make l4-views` writes the top's hand-off views into `build/l4/views` (merged GDS, LEF with
  antenna values, Liberty for the three corners with the slow one derated to the grade, the
  netlists and SPEF of both levels, the SDC of mode func, the grade script and the trunk report),
  and the lane's views into `build/l4/views/lane` (`doc/integration.rst`, Top hand-off views).
- `make l4-view-checks` checks each of those views.
- `make kit-drc` runs the kit's whole DRC deck outside CI, by default on the four-lane top's merged
  GDS, in fourteen windows seven at a time for about 40 GB. The block's GDS is checked with
  `make kit-drc KIT_DRC_GDS=build/flow/results/ihp-sg13g2/jarvis_glrt/base/6_final.gds
  KIT_DRC_NAME=jarvis_glrt KIT_DRC_WINDOWS=8`.
- `make release-derivative` runs `signoff run signoff/glrt_lane.toml --release` and then
  `signoff run signoff/jarvis_glrt_l4.toml --release`, each with its time and peak memory. These
  give the release verdicts, which allow no open item.
- `make derivative-equiv` proves the final netlists of the lane and of the top, with the lanes as
  black boxes, equal to their RTL, and shows that a planted fault at each level is found.
- `make lane-fill-space` and `make l4-fill-space` check the width and spacing of the fill in each
  level's GDS by the kit's fill rules.
- `make l4-density` gives the merged GDS's metal density per layer and lane window (about 20
  minutes).

`make signoff` rebuilds the two-lane block to the GDS, runs every check of our own (unit tests,
four-state start-up, floorplan and scan checks, the DEF comparison, trunk, skew, scan flush,
equivalence and the hand-off views with their checks), then the whole sign-off, which records
its figures in `runs/signoff.csv`, and then `make clock-slew` on that sign-off run. For release 1.2 it took 53 minutes (3,179 s) and exit 0 in a
clean clone (`runs/release.rst`). `make fill-timing` measures what the fill does to slack and skew,
and `make trunk-causes` writes the trunk's cause table. `make views` writes the block's hand-off
views into `build/views`. Other targets: `make synth`, `make place`, `make route`, `make gds`,
`make picture`, `make check`, `make check-routed`, `make route-report`, `make trunk`, `make skew`,
`make scan-shift`, `make equiv`, `make early`, `make bench`, `make unit`, `make four-state` and
`make grade`, and `make crossing-hold` (`CROSSING_LEVEL=jarvis_glrt_l4` for the top) reports the
hold of the paths between the clocks in mode shift from a level's whole sign-off. `make
clock-slew` (`CLOCK_SLEW_LEVEL=glrt_lane` or `jarvis_glrt_l4`, `CLOCK_SLEW_RUN=` another sign-off
run) checks every clock pin against the 0.3 ns clock transition limit on a level's whole sign-off,
and stands in for the sign-off's electrical check there. The derivative's other targets are `make lane-synth`, `lane-place`, `lane-grt`,
`lane-views`, `lane-derate-once`, `lane-early`, `l4-synth`, `l4-outline`, `l4-place`,
`l4-global-route`, `l4-timing`, `check-l4`, `l4-early`, `flat-place`, `derivative-bench`,
`lane-gds`, `lane-view-checks`, `lane-route-report`, `l4-gds`, `l4-route-report`,
`derivative-measures` (with `derivative-flat`, `derivative-levels-slack`,
`derivative-fill-timing`, `derivative-lane-views` and `derivative-drop`) and `hold-stages`. Every
stage is redone only when the content of its inputs changes, and the layout repeats exactly at its
fixed thread count. Results go to `build/`, which may be a link to a cache folder.

The project needs the installed `signoff` command, which is its sign-off (each level's
configuration in `signoff/` includes the specification's limits in its `.limits.toml`), the IHP
SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator and Python 3 with
NumPy. The synthesis, layout, simulation and equivalence tools, their versions and the step each
one runs are listed in `tools/README.rst`.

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
