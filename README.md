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

<img src="runs/pictures/dot_engine_place.png" width="160" alt="dot_engine placed"> <img src="runs/pictures/dot_tile_slices.png" width="420" alt="dot_tile, cells by column slice">

The placed top (left: tiles in blue, SRAMs in grey, row feeders in orange,
column feeder in magenta) and the routed tile (right: cells of even and odd
columns in red and blue, in their bit slices) are drawn by `make pictures`
with `flow/lib/picture.tcl` and `flow/lib/picture.py`.

## Targets and results

Each figure names the run record in `runs/` that made it. The tile figures
come from the build of commit 383d4ba (the tile's RTL and scripts are
unchanged since), the top's from its final placement at 383d4ba.

| target | limit | measured | status | run record |
|---|---|---|---|---|
| tile setup at SS, 5% OCV, extracted | 889 ps | +24.7 ps slack | met | Tile sign-off: first whole run |
| tile hold at FF | 0 ps | +5.8 ps slack | met | Tile sign-off: first whole run |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS (27 checks, rerun at ec48fa3) | met | Tile sign-off: first whole run |
| top setup at SS, placed, ideal clocks | within about 5% (-45 ps) at placement | -25.3 ps (6 endpoints) | met for placement | dot_engine: final placement |
| top hold at FF, placed, ideal clocks | 0 ps | -34.1 ps (repair comes after the clock tree) | open | dot_engine: final placement |
| top sign-off | SIGNOFF PASS | not run: no clock tree or routing yet | open | |
| sample interval at N = 27 | 400 cycles | 384 cycles | met | bench run test=workload |
| tile insertion delay | 595 ps | 223.8 ps mean at SS | met in the tile | Tile route |
| tile skew | 100 ps | 13.5 ps at SS, row pair 4.3 ps | met in the tile | Tile route |
| insertion and skew across tiles and top | 595 ps, 100 ps | not built | open | |
| static IR drop, tile share | 1% | 0.44% | met | Tile sign-off: first whole run |
| static IR drop, top share | 2% | not run | open | |
| SLVT share | 32% of cells | 18.0% tile, 17.8% top | met so far | Tile synthesis settings; dot_engine: placed timing |
| utilization, tile | 58% | 57.7% as defined | met | Tile synthesis settings |
| utilization, top | 46% | 45.9% as defined | met at placement | dot_engine: final placement |
| plain channels between tiles | 10 um | 4.0 um, empty | met | dot_engine: floorplan utilization |
| cells placed | about 208,000 (estimate) | 8 x 31,005 + 38,190 = 286,230 | planned size corrected | Choosing COLUMNS |
| tile DRC and LVS | clean | clean (DRC on 36 of 70 windows, as the tool samples) | met | Tile sign-off: first whole run |
| bit-slice report | clean after routing | tile clean (3,036 registers); top clean at placement | tile met, top open | Tile route; dot_engine: final placement |

The design is **not signed off**: the tile passes its sign-off, the top has
not been through a clock tree, routing or sign-off yet.

## What is open

- The top's clock tree (trunk from the south-west pin, balanced tree to the
  eight tile pins allowing for each tile's own latency, branches for the
  bands), hold repair, routing, GDS and its sign-off run.
- Flat timing across the hierarchy, the clock report across tiles and top,
  the scan shift simulation of the top with the final tile netlists and the
  top's IR drop, all of which need the routed top.
- The placement flow times `scan_en` as shift does (a multicycle of 11
  periods for setup, 10 for hold) in its own session only, because the
  routed tile needs the pin about 600 ps before the edge. Sign-off times
  `scan_en` in the shift mode at 10 ns; the budget split of `scan_en`
  between tile and top is still to be settled.
- Results of the top's global placement move by about 25 ps between runs
  with almost no change (the placer reverts to an earlier iteration).
- The mutant survivors of both levels are explained in the record "Mutants
  at 15 columns"; the tool's equivalence step crashed on the top.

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
| `make own` | our own sign-off scripts |
| `make pictures` | the layout pictures in `runs/pictures/` |
| `signoff run signoff/dot_tile.toml` | the tile's sign-off |

`make test` runs the model tests, `signoff run --only lock,design,bench,mutants`
at both levels, the tile through placement, `signoff run --early` on the
placed tile and the placed top, the top through placement against the placed
tile's abstract (`make tile-abstract`), and the floorplan check of both
levels. On this machine it took 14 minutes from a clean checkout.
