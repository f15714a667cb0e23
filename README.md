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

The routed top (left: tiles in blue, SRAMs in grey, row feeders in orange,
column feeder in magenta, clock tree in green, hold cells in yellow) and the
routed tile (right: cells of even and odd columns in red and blue, in their
bit slices) are drawn by `make pictures` with `flow/lib/picture.tcl` and
`flow/lib/picture.py`.

## Targets and results

Each figure names the run record in `runs/` that made it. The tile figures
come from the build of commit 383d4ba (the tile's RTL and scripts are
unchanged since). The top's come from the build of commit 0170d19, whose
sign-off run is recorded in `runs/signoff.csv`.

| target | limit | measured | status | run record |
|---|---|---|---|---|
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS (27 checks, rerun at ec48fa3) | met | Tile sign-off: first whole run |
| tile setup at SS, 5% OCV, extracted | 889 ps | +24.7 ps slack | met | Tile sign-off: first whole run |
| tile hold at FF | 0 ps | +5.8 ps slack | met | Tile sign-off: first whole run |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL on electrical, slack, clocks, routing and ir; every other check passes | open | dot_engine: first whole sign-off runs |
| top setup at SS, extracted | 889 ps | -15.2 ps (6 endpoints) | missed | dot_engine: first whole sign-off runs |
| top hold at FF, extracted | 0 ps | -18.1 ps (1 endpoint) | missed | dot_engine: first whole sign-off runs |
| flat timing, both levels, func and shift, SS and FF | 0 ps | func: setup -3.0 ps at SS, hold -18.1 ps at FF; shift at SS: +4,605.8 ps and +2.2 ps | missed | own-timing-top |
| tile-to-tile hop slack, flat | 0 ps | hold at least 203.7 ps on every hop at SS | met | own-timing-top |
| sample interval at N = 27 | 400 cycles | 384 cycles | met | bench run test=workload |
| insertion delay, flat, every flop and SRAM pin | 595 ps | 789.6 ps at SS, 547.8 ps at FF | missed | dot_engine: clock tree |
| skew across tiles and top, flat | 100 ps | 177.5 ps at SS, 145.6 ps at FF | missed | dot_engine: clock tree |
| adjacent tile clock pins, tile t+1 never later | 0 to -15 ps | tile 2 +5.9 ps after tile 1; three pairs level within 0.1 ps | missed on 3 of 7 pairs at SS | dot_engine: clock tree |
| tile insertion and skew | 595 ps, 100 ps | 236.1 ps, 14.5 ps at SS (flat in the tile) | met | own-clock-tile |
| clock pin slew at TT (sign-off) | 60 ps | 69.3 ps on 20 of 7,911 pins | missed | dot_engine: first whole sign-off runs |
| routing markers | 0 | tile 0, top 3 | top missed | dot_engine: first whole sign-off runs |
| static IR drop, tile share | 1% | 0.44% | met | Tile sign-off: first whole run |
| static IR drop, top share | 2% | 2.51% VDD, 2.50% VSS | missed | dot_engine: first whole sign-off runs |
| SLVT share | 32% of cells | 16.5% tile, 14.8% top | met | own-vt-tile, own-vt-top |
| utilization, tile | 58% | 57.3% synthesized, 59.0% placed, 63.4% final | met at the floorplan | RTL freeze |
| utilization, top | 46% | 30.5% synthesized, 32.5% placed, 39.0% final | missed | dot_engine: global route |
| plain channels between tiles | 10 um | 4.0 um, empty | met | own-utilization-top |
| scan chains, shift simulation on the final netlists | every chain passes | 40 chains of the top, 4 of the tile, all pass | met | own-scan-top, own-scan-tile |
| four-state reset simulation | no unknown control output | pass at both levels | met | own-xprop-tile, own-xprop-top |
| coverage, lines and branches | 90% | 100% and 100% at both levels | met | Coverage |
| mutants | 26 of 30, 14 of 20 control | tile 30 and 17, top 29 and 20 | met | Coverage |
| DRC and LVS | clean | clean at both levels | met | dot_engine: first whole sign-off runs |
| cells placed | about 208,000 (estimate) | 8 x 31,005 + 40,930 = 289,970 | planned size corrected | Choosing COLUMNS |

The design is **not signed off**: the tile passes its sign-off, and the top
fails it on the items listed in `signoff/pending` and below. The RTL is
frozen at ec48fa3 (run record "RTL freeze").

## What is open

- Top timing and clocks: the insertion delay and skew miss their targets,
  because the clock pin sits at the south-west corner and the farthest flops
  are 640 um of wire away at the north-east corner, and the gated branches
  add three levels that the plain flops are padded to match. The scripted
  tree and its figures are in the run record "dot_engine: clock tree".
- The flow's own final report reads -146.7 ps of setup and -75.9 ps of hold
  where sign-off reads -15.2 ps and -18.1 ps, because it counts the port
  budgets from a different clock arrival (run record "dot_engine: first
  whole sign-off runs"). The ECO's clock buffer also made the drain buffer's
  far flops the latest sinks (789.6 ps).
- Three M4 spacing markers, one at the lowest read pin of each input SRAM
  that sits on another. A gap between the stacked SRAMs is the planned fix.
- Static IR drop at the top is 2.5% on each rail against 2%, with the
  supplies fed only at their eight M9 pin shapes.
- The top's utilization is 30.5% against 46%, since the west band was
  widened for routing. Moving the scale tables or the input banks' read
  muxes nearer their loads could win some of it back.
- The tile's utilization after its tree and hold cells is 63.4%, which our
  own check (58% +/- 5) reports as a miss at the final stage.
- The placement flow times `scan_en` as shift does (a multicycle of 11
  periods for setup, 10 for hold) in its own session only. Sign-off times
  `scan_en` in the shift mode at 10 ns; the budget split of `scan_en`
  between tile and top is still to be settled.
- CI lists the floorplan step as a known miss (`tests/known_misses.txt`)
  while the top's utilization misses its target.
- The mutant survivors of both levels are explained in the records "Mutants
  at 15 columns" and "Coverage".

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
| `make own` | our own sign-off scripts |
| `make pictures` | the layout pictures in `runs/pictures/` |
| `signoff run signoff/dot_tile.toml` | the tile's sign-off |
| `signoff run signoff/dot_engine.toml` | the top's sign-off |

`make test` runs the model tests, `signoff run --only lock,design,bench,mutants,coverage`
at both levels, the tile through placement, `signoff run --early` on the
placed tile and the placed top, the top through placement against the placed
tile's abstract (`make tile-abstract`), and the floorplan check of both
levels. A step named in `tests/known_misses.txt` fails as listed without
failing CI, and fails CI once it passes. On this machine the steps took
about 12 minutes from a clean checkout of e6dc01d with an empty HOME (7
passed, 0 failed, the floorplan step failing as listed).
