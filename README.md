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

The routed top of release 1.0 (left: tiles in blue, SRAMs in grey, row
feeders in orange, column feeder in magenta, clock tree in green, hold cells
in yellow) and the routed tile (right: cells of even and odd columns in red
and blue, in their bit slices) are drawn by `make pictures` with
`flow/lib/picture.tcl` and `flow/lib/picture.py`.

## Targets and results

The figures come from one `make signoff` run from a clean checkout of
ad926c3 (release 1.0, below), which rebuilt both levels from RTL and wrote
`runs/signoff.csv`. Each row names the run record in `runs/` or the own
script whose report gave the figure.

| target | limit | measured | status | record |
|---|---|---|---|---|
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (28 with `--release`) | met | Release 1.0 |
| tile setup at SS, 5% OCV, extracted | 889 ps | +24.7 ps slack | met | Release 1.0 |
| tile hold at FF | 0 | +5.8 ps slack | met | Release 1.0 |
| top sign-off | SIGNOFF PASS | not passed: slack, clocks, electrical and the die area goal open, every other check passes | open | Release 1.0 |
| top setup at SS, extracted | 889 ps | -29.8 ps on 5 endpoints (four from `out_ready`, one in a scaling lane) | missed | dot_engine: second build, class by class |
| top hold at FF, extracted | 0 | +1.3 ps | met | dot_engine: second build, class by class |
| flat timing, both levels, func and shift, SS and FF | 0 | func: setup -34.3 ps at SS, hold -25.9 ps at FF, both at ports; shift passes at SS and FF | missed | own-timing-top |
| tile-to-tile hops, flat | 0 | setup at least 222.0 ps at SS, hold at least 114.9 ps at FF | met | own-timing-top |
| sample interval at N = 27 | about 400 cycles | 384 cycles | met | bench run test=workload |
| insertion delay, flat, every flop and SRAM pin | 595 ps | 739.2 ps at SS, 507.3 ps at FF | missed | own-clock-top |
| skew across tiles and top, flat | 100 ps | 184.6 ps at SS, 163.2 ps at FF | missed | own-clock-top |
| adjacent tile clock pins, tile t+1 never later, within 15 ps | 0 to -15 ps | all seven in order; tiles 1 to 2 and 3 to 4 by -26.6 and -24.9 ps | missed on 2 of 7 pairs | own-clock-top |
| tile insertion and skew | 595 ps, 100 ps | 236.1 ps, 14.5 ps at SS (flat in the tile) | met | own-clock-tile |
| clock pin slew at TT | 60 ps | 80.6 ps on 2 of 7,910 pins | missed | dot_engine: second build, class by class |
| slew at SS | 0.32 ns | 0.343 ns on 5 pins | missed | dot_engine: second build, class by class |
| routing markers, DRC, LVS | none, clean | 0 markers, clean at both levels | met | Release 1.0 |
| static IR drop, tile share | 1% | 0.44% | met | Release 1.0 |
| static IR drop, top share | 2% | 1.94% | met | dot_engine: second build, class by class |
| SLVT share | 32% of cells | 16.5% tile, 14.4% top | met | own-vt-tile, own-vt-top |
| utilization, tile | 58% | 57.3% synthesized, 63.4% final | met at the floorplan, final over our +/- 5 | RTL freeze |
| utilization, top | 46% | 32.1% synthesized, 42.1% final | synthesized missed, final within our +/- 5 | dot_engine: floorplan for the die area goal |
| die area (goal of the outline) | 80,200 um2 top, 6,700 um2 tile | 82,182 um2 top, 6,666 um2 tile | top missed | dot_engine: floorplan for the die area goal |
| plain channels between tiles | 10 um | 1.13 um, empty | met | own-utilization-top |
| bit slices after routing | every scripted register in its slice | 3,036 of 3,036 in the tile, 2,111 of 2,111 at the top | met | Bit-slice reports after routing |
| scan chains, shift simulation on the final netlists | every chain passes | 4 chains of the tile, 40 of the top | met | own-scan-tile, own-scan-top |
| four-state reset simulation | no unknown control output | pass at both levels | met | own-xprop-tile, own-xprop-top |
| coverage, lines and branches | 90% | 100% and 100% at both levels | met | Release 1.0 |
| mutants, all and control | sign-off's bars | tile 100% and 85%, top 96.7% and 100% | met | Release 1.0 |
| power at the workload | | 226.0 mW (tiles 8 x 16.69 mW, estimates for the SRAMs) | reported | Release 1.0 |
| cells placed | about 208,000 (estimate) | 8 x 31,005 + 46,085 = 294,125 | planned size corrected | Choosing COLUMNS |

The design is **not signed off**. The tile passes its sign-off at release
1.0. The top does not: its setup at SS, clock pin slew, slew and die area
goal are open in `signoff/pending`, and our own clock, flat timing and tile
utilization scripts miss as listed there. The RTL was frozen at ec48fa3 and
changed once since, to build the packer's flush only where the array width
needs it (run record "The packer's closing flush in the netlist").

## What is open

- Clock insertion and skew miss by about 145 ps and 85 ps at SS. The
  routed tree now stays within 35 ps of its estimate, since it is routed on
  M6 and M7 only. The root's unrepeated 290 um wire to the register root
  (88 ps, 264 ps of slew) and 2,234 trim buffers in front of the leaves are
  the next causes to work on (run record "dot_engine: second build, class
  by class").
- The tile pins are in order, but two pairs lead by more than 15 ps after
  routing, across the long branches of the tile tree.
- Setup at SS misses by 29.8 ps from `out_ready` to the enables of the
  output interface's clock gates, which are clocked 250 ps before the
  registers that the port budget counts from, and by 2.0 ps on one path
  inside a scaling lane.
- Five pins at SS and two clock pins at TT are over their slew limits.
- The top's die is 82,182 um2 against its 80,200 um2 goal, and its
  synthesized cells fill 32.1% of the free core against 46%: narrower west
  bands overflowed global routing (run record "dot_engine: floorplan for the
  die area goal"). CI lists the floorplan step as a known miss for this
  (`tests/known_misses.txt`).
- The tile's utilization after its tree and hold cells is 63.4%, which our
  own check (58% +/- 5) reports as a miss at the final stage.
- The route stage's own report times `scan_en` without the multicycle that
  the other stages apply (-780.2 ps). Sign-off times `scan_en` in the shift
  mode at 10 ns, and the budget split of `scan_en` between tile and top is
  still to be settled.
- The top's stage scripts (clock tree, global route, route, final) repeat
  parts of the library's stages and were not folded into it.
- The design invariants are bound into the benches from `tb/`. The sign-off
  bench does not accept a bench that reaches inside the design, so they run
  in CI's invariants step and the unit benches, not in sign-off's bench.
- The mutant survivors of both levels are explained in the records "Mutants
  at 15 columns" and "Coverage".

## Release 1.0

Release 1.0 is commit ad926c3. `make signoff` ran whole on a clean checkout
of it with an empty HOME and rebuilt both levels in 134.5 minutes. The tile
gave SIGNOFF PASS and the top SIGNOFF FAIL, and the target failed, as it
must while anything misses. The run, the own scripts' results and the
`--release` runs of both levels are in the run record "Release 1.0"
(`runs/release_1.0.rst`). `make handoff` builds the hand-off views of both
levels from the release databases (doc/integration.rst).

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
| `make pictures` | the layout pictures in `runs/pictures/` |
| `signoff run signoff/dot_tile.toml` | the tile's sign-off |
| `signoff run signoff/dot_engine.toml` | the top's sign-off |

`make test` runs the model tests, the top bench and the unit benches with
the design invariants bound in (each one fired once on a planted fault),
`signoff run --only lock,design,bench,mutants,coverage` at both levels, the
tile through placement, the check that the packer's flush is gone from the
top's synthesized netlist, `signoff run --early` on the
placed tile and the placed top, the top through placement against the placed
tile's abstract (`make tile-abstract`), and the floorplan check of both
levels. A step named in `tests/known_misses.txt` fails as listed without
failing CI, and fails CI once it passes. On this machine the steps took
13.6 minutes from a clean checkout of bc2235b with an empty HOME (9 passed,
0 failed, the floorplan step failing as listed).
