# Auxerre-DOT

Auxerre-DOT is the dot-interaction engine of a ranking accelerator, built as a
hard macro on ASAP7 for 1.125 GHz (889 ps at SS, 0.63 V, 100 C). It takes
samples of 27 INT8 vectors of 128 elements from the embedding gather engine on
its west edge, forms their Gram matrix on a 16-row output-stationary systolic
array, scales every strict-lower-triangle entry by the two vectors' BF16 scales
(round to nearest even, to FP32 and then to BF16) and streams the dense vector
and the 351 results to the top MLP on its south edge. The array is cut into
eight identical tiles of two rows by 15 columns (`dot_tile`) under a top
(`dot_engine`) that holds the input SRAMs, the feeders, the drain buffer, the
compaction, the scaling lanes and the output ring.

<img src="runs/pictures/dot_engine.png" width="170" alt="dot_engine routed"> <img src="runs/pictures/dot_tile_slices.png" width="420" alt="dot_tile, cells by column slice">

The routed top of the build of 554cbf3 (left: tiles in blue, SRAMs in
grey, row feeders in orange, column feeder in magenta, clock tree in green,
hold cells in yellow) and the routed tile of release 1.5 (right: cells of
even and odd columns in red and blue, in their bit slices) are drawn by
`make pictures` with `flow/lib/picture.tcl` and `flow/lib/picture.py`.

## Targets and results

The tile's figures come from release 1.5 (commit 2f2448a). Its sign-off
ran again on the tile that the release 1.6 run rebuilt from RTL, last at
e8e1c65, whose tile inputs are those of 554cbf3, and gave SIGNOFF PASS with
27 checks. The top's figures come from
the build of 554cbf3 (run record "dot_engine: the register tree at SS and
FF"), whose stages ran by `make top top-tile-tt` from committed scripts.
Synthesis, floorplan and placement are those of the build of aaea261,
which make kept since their inputs had not changed. The clock tree,
routing and ECO stages ran at 399e33c and the touch-up, final and GDS
stages at 554cbf3, which changed only the touch-up's levelling.
The top's sign-off, our own scripts and `make handoff` ran on its final
files. It is not a release, since no single `make signoff` built it. Each
row names the run record or the own script whose report gave the figure.

| target | limit | measured | status | record |
|---|---|---|---|---|
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | met | Release 1.5, again at e8e1c65 |
| tile setup at SS, 5% OCV, extracted | 889 ps | +47.9 ps slack | met | Release 1.2 |
| tile hold at FF | 0 | +6.3 ps slack | met | Release 1.2 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | met | dot_engine: the register tree at SS and FF |
| top setup at SS, extracted | 889 ps | +15.0 ps slack | met | build of 554cbf3 |
| top hold at FF, extracted | 0 | +4.5 ps slack | met | build of 554cbf3 |
| flat timing, both levels, func and shift, SS and FF | 0 | func setup +6.8 ps at SS, hold +3.9 ps at SS and +4.5 ps at FF; shift setup +4,472.5 ps at SS | met | own-timing-top on the build of 554cbf3 |
| tile-to-tile hops, flat | 0 | setup at least 323.4 ps at SS, hold at least 69.3 ps at FF | met | own-timing-top on the build of 554cbf3 |
| sample interval at N = 27 | about 400 cycles | 384 cycles | met | bench run test=workload |
| insertion delay, flat, every flop and SRAM pin | 595 ps | 592.2 ps at SS (`u_tile_0/g_row[1].g_col[4].u_pe.acc[12]`), 464.4 ps at TT, 389.9 ps at FF | met | own-clock-top on the build of 554cbf3 |
| skew across tiles and top, flat | 100 ps | 74.2 ps at SS, 68.8 ps at TT, 68.4 ps at FF | met | own-clock-top on the build of 554cbf3 |
| adjacent tile clock pins, tile t+1 never later, within 15 ps | 0 to -15 ps | -3.5 to -11.5 ps at SS, -5.3 to -12.6 ps at TT, -5.3 to -12.9 ps at FF | met | own-clock-top on the build of 554cbf3 |
| tile insertion and skew | 595 ps, 100 ps | 235.9 ps, 15.3 ps at SS (flat in the tile) | met | own-clock-tile |
| port registers of each level against their mean arrival, every corner | within 30 ps | tile -10.0 ps at SS, -8.0 ps at TT, -7.0 ps at FF; top -21.7 ps at SS, +22.0 ps at TT, +24.3 ps at FF | met | own-clock-tile, own-clock-top on the build of 554cbf3 |
| clock pin slew at TT | 60 ps | passed sign-off's clocks check (its figure was not read out) | met | build of 554cbf3 |
| slew at SS | 0.32 ns | within the limit (sign-off's electrical check) | met | build of 554cbf3 |
| routing markers, DRC, LVS | none, clean | sign-off's routing, DRC and LVS checks pass at both levels | met | build of 554cbf3, Release 1.5 for the tile |
| static IR drop, tile share | 1% | 0.44% | met | Release 1.2 |
| static IR drop, top share | 2% | 1.72% VDD, 1.85% VSS | met | build of 554cbf3 |
| SLVT share | 32% of cells | 16.8% tile, 16.4% top | met | own-vt-tile, own-vt-top |
| utilization, tile | 58% | 57.3% synthesized, 62.7% final | met | dot_tile: hold margin on the north inputs |
| utilization, top | 46% | 34.9% synthesized, 44.2% final | met at the final stage; the synthesized figure misses the CI floorplan check | own-utilization-top, dot_engine: floorplan for the die area goal |
| die area (goal of the outline) | 80,200 um2 top, 6,700 um2 tile | 80,091 um2 top (172.260 x 464.940 um), 6,666 um2 tile | met | dot_engine: floorplan for the die area goal |
| plain channels between tiles | 10 um | 1.13 um, empty | met | own-utilization-top |
| bit slices after routing | every scripted register in its slice | 3,036 of 3,036 in the tile (release 1.5), 2,111 of 2,111 at the top | met | Bit-slice reports after routing, own-slices-top |
| scan chains, shift simulation on the final netlists | every chain passes | 4 chains of the tile, 40 of the top | met | own-scan-tile, own-scan-top |
| four-state reset simulation | no unknown control output | pass at both levels | met | own-xprop-tile, own-xprop-top |
| coverage, lines and branches | 90% | 100% and 100% at both levels | met | Release 1.2 |
| mutants, all and control | sign-off's bars | tile 100% and 85%, top 96.7% and 100% | met | Release 1.2 |
| power at the workload | | 224.5 mW (tiles 8 x 16.62 mW, estimates for the SRAMs) | reported | build of 554cbf3 |
| cells placed | about 208,000 (estimate) | 8 x 30,555 + 43,732 = 288,172 | planned size corrected | Choosing COLUMNS |

The design is **not signed off as a release**. The tile passes its
sign-off (release 1.5, and again at e8e1c65 on the tile of the release 1.6
run). The top passes its sign-off on the build of 554cbf3 (SIGNOFF PASS,
29 checks, die 80,091 um2, setup +15.0 ps at SS and hold +4.5 ps at FF),
with the output ring's eight-entry queue, and all our own scripts pass on
it (`make -k own` on the final files of both levels), the clock report
among them at SS, TT and FF. Release 1.5 (the last release)
has the top at SIGNOFF OPEN on the die area goal. The RTL was frozen at
ec48fa3 and changed twice since: to build the packer's flush only where the
array width needs it (run record "The packer's closing flush in the
netlist"), and to give the output ring's packet queue an eighth entry, for
the partly sent packet at its head (specification, section Output ring;
bench run test=ring_stall). The top's synthesis now maps the scaling lanes'
logic in an ABC run of its own with the kit's area script, which took the
lanes' stages from -57.4 ps at global route in the release 1.6 run to
positive slack (run record "dot_engine: the scaling lanes' mapping").

## What is open

- The latest sink at SS is 2.8 ps inside the 595 ps limit, and it is a
  flop of tile 0 (own-clock-top on the build of 554cbf3). The touch-up set
  the crossing from tile 3 to tile 4 (-10.9 ps at SS after the ECO's
  reroute) by slowing the north node `clock_tile_2_1` to BUFx8, which
  moved tiles 0 to 3 about 20 ps later. `correct_tile_leads` picks the side
  by the lead's sign and only slows the early side, although the south
  side's nodes stood at BUFx4 and BUFx2 from earlier corrections and could
  have been sped up instead.
- The tile crossings end inside 0 to 15 ps only after corrections at each
  routed stage. On the build of 554cbf3 routing left the crossing from
  tile 3 to tile 4 at 24.2 and 20.3 ps at SS and FF, which only the south
  node together with its children could set, and the ECO's reroute moved
  two crossings again (to 22.1 and 16.8 ps, and -10.9 and 3.8 ps), which
  the touch-up set. On the build at e8e1c65 the global route had put the
  top node's north leg on M3 to M5 (84 um of M5), outside the clock
  layers, and no size could set that crossing at both corners. Why the
  global router leaves the clock layers there was not traced. A crossing
  that no size brings inside its window by more than 5 ps stops the stage
  (FLW-0132), and a smaller miss is kept with a warning (FLW-0148) for the
  clock report to judge.
- The touch-up levels the register tree at SS and FF but cannot take out
  the branches' drift from SS to FF: on the build of 554cbf3 the north
  branch sat -6.6 ps from the level's mean at SS and +22.5 ps at FF, and
  the south branch +5.0 and -15.0 ps (in OpenROAD, on the extracted touch-up
  database). The levelling takes about 30 minutes of the touch-up, and
  resized 528 of the leaves' trims and buffers.
- At the clock tree stage the branches are levelled on an RC fitted to one
  routed build, which still reads the tile branch and the south band late.
  The ECO levels them again on extracted wires.
- The top's synthesized cells fill 34.9% of the free core against 46%:
  narrower west bands overflowed global routing (run record "dot_engine:
  floorplan for the die area goal"). CI lists this figure as a known miss
  of the floorplan step (`tests/known_misses.txt`). At the final stage the
  cells fill 44.2%.
- The tile's utilization passes by 0.3 points.
- Why one ABC run over the whole top maps the scaling lanes far slower than
  a run of their own was not traced.
- The integration notes (`doc/integration.rst`) give the figures and
  hand-off of the build of 554cbf3, except those of
  `make own-scan-enable-top`, which was not run on it and whose figures
  there are release 1.5's.
- In release 1.3 the router counted 16 markers after the top's touch-up
  stage fell back to a full route, which sign-off's routing check, DRC deck
  and LVS did not find. We did not look into the difference.
- In the engine's fast Liberty model the minimum clock tree path is larger
  than the maximum: 297.1 against 238.1 ps in the build of 554cbf3, and
  287.6 against 233.5 ps in release 1.5 (integration notes, "Clock"). We
  have not found why.
- In shift mode, on release 1.5, sign-off read +4,558.8 ps of setup for the
  top and our flat timing +4,525.5 ps, on `scan_en` paths into tile 4. The
  33 ps between them is not traced.
- unit-back-icarus prints 'VVP ERROR: %cmp/u operand width mismatch' and
  passes; not looked into.
- The design invariants are bound into the benches from `tb/`. The sign-off
  bench does not accept a bench that reaches inside the design, so they run
  in CI's invariants step and the unit benches, not in sign-off's bench.
- The mutant survivors of both levels are explained in the records "Mutants
  at 15 columns" and "Coverage".

## Releases

No release has the trimmed die yet. The run for release 1.6 (commit
1207406) stopped in the top's touch-up (run record "Release 1.6 (run
stopped in the touch-up)"). The build of aaea261 passed sign-off at both
levels, but its touch-up, final and GDS stages ran by hand and our clock
report missed insertion, skew and the port register window on it (run
record "dot_engine: the scaling lanes' mapping"). The build of 554cbf3
(above) ran every stage by make and passes at both levels, but no single
`make signoff` built it, so it is no release either. The trial build is recorded in the run
records "dot_engine: floorplan for the die area goal" and "dot_engine: the
top crossing of the tile tree".

Release 1.5 is commit 2f2448a. The top now runs on the library's stage
scripts and the shared stage rules, with its own settings as hooks, and
only its floorplan, ECO and touch-up are scripts of its own. `make signoff`
built both levels from RTL in one run in a clean clone with an empty HOME,
and every database came out bit for bit as in release 1.4 (run record
"Release 1.5"). `make handoff` ran on it.

Release 1.4 is commit a6ff846. It gives each band of the top's registers a
clock branch of its own, sets the tile leads and levels the branches again
in the ECO on extracted wires, and moves clock nodes off the rows above the
SRAMs in the touch-up (run records "Release 1.4" and "dot_engine: a
register branch for each band"). `make signoff` rebuilt the top from
synthesis at 2fba870, finished at e316e21 with the top failing only its
static drop check, and rebuilt the touch-up and later stages at a6ff846; the
tile was release 1.2's. The tile gave SIGNOFF PASS and the top SIGNOFF OPEN
on the die area goal. CI passed on a clean clone of a4327b1, whose scripts
differ from a6ff846's only in the touch-up, with an empty HOME in 16.1
minutes. `make handoff` was not run on release 1.4.

Release 1.3 is commit 7605626. It is release 1.2 with the top rebuilt from
its ECO stage, which repairs hold with margins at the tiles' edges (run
record "Release 1.3", `runs/release_1.3.rst`).

Release 1.2 is commit b32349b. `make signoff` built the tile from RTL and
the top through placement in a clean clone at 0490cae with an empty HOME,
was stopped at the top's clock tree stage, and ran again at b32349b, whose
only change to a stage input was the top's clock tree script. The run and
the own scripts' results are in the run record "Release 1.2"
(`runs/release_1.2.rst`), and doc/integration.rst gives the hand-off
figures of its databases.

Release 1.1 is commit 7f51aa6 (`runs/release_1.1.rst`) and release 1.0 is
commit ad926c3 (`runs/release_1.0.rst`).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; sizes in `dot_pkg` |
| `macros/` | our simulation models of the kit's `fakeram_256x128` and `fakeram7_64x256` |
| `tb/` | the top-level testbench (`dot_engine_tb`) and unit benches (`tb/unit/`) |
| `model/` | bit-exact reference model in Python |
| `tests/` | model tests, generated cases (`tests/cases/`, with their generator) and the CI driver |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the Tcl flow library (`flow/lib`), the tile and top flows, the floorplan check and our own sign-off scripts (`flow/own`) |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the specification (`plan.rst`), interface, design review, verification plan and integration notes |
| `runs/` | run table (`runs.csv`), run records and layout pictures |

## Tools

The project needs, on the PATH: the `signoff` command (the project's
sign-off; only SIGNOFF PASS counts as signed off), OpenROAD and OpenSTA,
Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 and
GNU make, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`
(default `/opt/orfs/flow`).

## Commands

| command | does |
|---|---|
| `make test` | the test command: every CI step, closing with `N passed, N failed` |
| `make tile` | the tile from RTL to GDS and its views |
| `make top-place` | the top through placement |
| `make top` | the top from RTL to GDS (needs `make tile` first) |
| `make signoff` | both levels rebuilt as needed, then sign-off and our own scripts on the final databases; fails unless all pass |
| `make own` | our own sign-off scripts |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC of both levels with a manifest, in `build/handoff/` |
| `make check-stages-bad` | the library's chain trace and endpoint check on spoiled copies of the placed top |
| `make check-lead-window-bad` | the ECO on the routed top with an impossible tile lead window, which must stop with FLW-0132 |
| `make own-scan-enable-top` | the `scan_en` budget in shift mode, flat and in the tile alone |
| `make own-scan-func-tile own-scan-func-top` | the proof that no `scan_in` bit is captured while `scan_en` is low |
| `make check-floorplan-judge-bad` | CI's judgement of the floorplan check on a spoiled placed top, which must fail |
| `make pictures` | the layout pictures in `runs/pictures/` |
| `signoff run signoff/dot_tile.toml` | the tile's sign-off |
| `signoff run signoff/dot_engine.toml` | the top's sign-off |

`make test` runs the model tests, the top bench and the unit benches with
the design invariants bound in (each one fired once on a planted fault),
`signoff run --only lock,design,bench,mutants,coverage` at both levels, the
tile through placement, the check that the packer's flush is gone from the
top's synthesized netlist, `signoff run --early` on the
placed tile and the placed top, the top through placement against the placed
tile's abstract (`make tile-abstract`), the floorplan check of both
levels, its failure test (`make check-floorplan-bad`), the failure test of
CI's judgement of that check (`make check-floorplan-judge-bad`) and the
library's stage checks on spoiled copies of the placed top
(`make check-stages-bad`). A step named in `tests/known_misses.txt` fails
as listed without failing CI, and fails CI once it passes. The floorplan
step is listed by figure and level instead. It fails CI on a miss of any
other figure, when a level does not print its closing line, and once a
listed figure is on target. CI prints every miss of both levels and their
closing lines. On this machine the steps took about 22 minutes on a clean
clone of 554cbf3 with an empty HOME, beside the top's ECO (12 passed, 0
failed, the floorplan step failing as listed). The later commits change
records and documents only.
