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

The routed top of release 1.1 (left: tiles in blue, SRAMs in grey, row
feeders in orange, column feeder in magenta, clock tree in green, hold cells
in yellow) and the routed tile (right: cells of even and odd columns in red
and blue, in their bit slices) are drawn by `make pictures` with
`flow/lib/picture.tcl` and `flow/lib/picture.py`.

## Targets and results

The figures come from release 1.1 (commit 7f51aa6, below): both levels built
from RTL in a clean clone, then `make signoff` at 7f51aa6, which wrote
`runs/signoff.csv`. Each row names the run record in `runs/` or the own
script whose report gave the figure.

| target | limit | measured | status | record |
|---|---|---|---|---|
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | met | Release 1.1 |
| tile setup at SS, 5% OCV, extracted | 889 ps | +24.7 ps slack | met | Release 1.1 |
| tile hold at FF | 0 | +5.8 ps slack | met | Release 1.1 |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, electrical (one pin) and the die area goal open | open | Release 1.1 |
| top setup at SS, extracted | 889 ps | +4.7 ps | met | dot_engine: clock gate copies and the ECO's margins |
| top hold at FF, extracted | 0 | +5.8 ps | met | dot_engine: clock gate copies and the ECO's margins |
| flat timing, both levels, func and shift, SS and FF | 0 | setup -28.5 ps at SS in func (`out_valid`); hold -28.0 ps at SS and -48.4 ps at FF in func and shift (`out_last`); all at ports | missed | own-timing-top |
| tile-to-tile hops, flat | 0 | setup at least 220.9 ps at SS, hold at least 114.3 ps at FF | met | own-timing-top |
| sample interval at N = 27 | about 400 cycles | 384 cycles | met | bench run test=workload |
| insertion delay, flat, every flop and SRAM pin | 595 ps | 803.4 ps at SS, 548.5 ps at FF (739.2 ps at SS in release 1.0) | missed | own-clock-top |
| skew across tiles and top, flat | 100 ps | 259.9 ps at SS, 213.0 ps at FF (184.6 ps at SS in release 1.0) | missed | own-clock-top |
| adjacent tile clock pins, tile t+1 never later, within 15 ps | 0 to -15 ps | all seven in order; tiles 1 to 2, 3 to 4 and 5 to 6 by -22.1, -25.5 and -15.5 ps at SS | missed on 3 of 7 pairs | own-clock-top |
| tile insertion and skew | 595 ps, 100 ps | 236.1 ps, 14.5 ps at SS (flat in the tile) | met | own-clock-tile |
| clock pin slew at TT | 60 ps | at most 30.1 ps | met | Release 1.1 |
| slew at SS | 0.32 ns | 0.3385 ns on 1 pin (`clock_register_root/A`, end of the root's 290 um wire) | missed | Release 1.1 |
| routing markers, DRC, LVS | none, clean | 0 markers, clean at both levels | met | Release 1.1 |
| static IR drop, tile share | 1% | 0.44% | met | Release 1.1 |
| static IR drop, top share | 2% | 1.94% | met | Release 1.1 |
| SLVT share | 32% of cells | 16.5% tile, 13.9% top | met | own-vt-tile, own-vt-top |
| utilization, tile | 58% | 57.3% synthesized, 63.4% final | met at the floorplan, final over our +/- 5 | RTL freeze |
| utilization, top | 46% | 32.1% synthesized, 43.7% final | synthesized missed, final within our +/- 5 | dot_engine: floorplan for the die area goal |
| die area (goal of the outline) | 80,200 um2 top, 6,700 um2 tile | 82,182 um2 top, 6,666 um2 tile | top missed | dot_engine: floorplan for the die area goal |
| plain channels between tiles | 10 um | 1.13 um, empty | met | own-utilization-top |
| bit slices after routing | every scripted register in its slice | 3,036 of 3,036 in the tile, 2,111 of 2,111 at the top | met | Bit-slice reports after routing |
| scan chains, shift simulation on the final netlists | every chain passes | 4 chains of the tile, 40 of the top | met | own-scan-tile, own-scan-top (release 1.1) |
| four-state reset simulation | no unknown control output | pass at both levels | met | own-xprop-tile, own-xprop-top |
| coverage, lines and branches | 90% | 100% and 100% at both levels | met | Release 1.1 |
| mutants, all and control | sign-off's bars | tile 100% and 85%, top 96.7% and 100% | met | Release 1.1 |
| power at the workload | | 230.2 mW (tiles 8 x 16.69 mW, estimates for the SRAMs) | reported | Release 1.1 |
| cells placed | about 208,000 (estimate) | 8 x 31,005 + 46,085 = 294,125 | planned size corrected | Choosing COLUMNS |

The design is **not signed off**. The tile passes its sign-off at release
1.1. The top's sign-off is OPEN: every check passes but two, which are in
`signoff/pending`, the slew at the end of the clock root's wire and the die
area goal. Our own clock, flat timing and tile utilization scripts miss as
listed there. The RTL was frozen at ec48fa3 and changed once since, to build
the packer's flush only where the array width needs it (run record "The
packer's closing flush in the netlist").

## What is open

- One pin over the slew limit: `clock_register_root/A`, 0.3385 ns at SS
  against 0.32 ns, at the end of the root's unrepeated wire of about 290 um
  to the register root. The ECO repairs no clock net. A repeater or a wider
  wire on it is the next step, and it is also the first cause of the
  insertion delay.
- Clock insertion and skew miss by about 210 ps and 160 ps at SS, worse
  than in release 1.0 (739.2 ps and 184.6 ps). The top's flops came out
  64 to 84 ps later after routing than at the clock tree stage, against
  31 to 34 ps in release 1.0, and we did not find why. The ECO's larger
  hold margin also took the hold cells from 5,597 to 7,594 (run record
  "dot_engine: clock gate copies and the ECO's margins").
- The tile pins are in order, but three pairs lead by more than 15 ps after
  routing, across the long branches of the tile tree.
- Flat timing misses at the output ports (`out_valid` setup -28.5 ps at SS,
  `out_last` hold -28.0 ps at SS and -48.4 ps at FF), in the shift mode too
  for the hold, because the flat budgets count from the mean of both
  levels' registers and the top's flops sit late against the tiles'.
- The top's die is 82,182 um2 against its 80,200 um2 goal, and its
  synthesized cells fill 32.1% of the free core against 46%: narrower west
  bands overflowed global routing (run record "dot_engine: floorplan for the
  die area goal"). CI lists the floorplan step as a known miss for this
  (`tests/known_misses.txt`).
- The tile's utilization after its tree and hold cells is 63.4%, which our
  own check (58% +/- 5) reports as a miss at the final stage.
- The budget split of `scan_en` between tile and top is still to be
  settled. Sign-off times `scan_en` in the shift mode at 10 ns.
- The top's stage scripts (clock tree, global route, route, ECO, touch-up,
  final) repeat parts of the library's stages and were not folded into it.
- The design invariants are bound into the benches from `tb/`. The sign-off
  bench does not accept a bench that reaches inside the design, so they run
  in CI's invariants step and the unit benches, not in sign-off's bench.
- The mutant survivors of both levels are explained in the records "Mutants
  at 15 columns" and "Coverage".

## Releases

Release 1.1 is commit 7f51aa6. Its levels were built from RTL in a clean
clone with an empty HOME, and `make signoff` then ran at 7f51aa6, where it
rebuilt only the new touch-up and final stages of the top and ran every
check. The tile gave SIGNOFF PASS and the top SIGNOFF OPEN, and the target
failed, as it must while anything is open. The run and the own scripts'
results are in the run record "Release 1.1" (`runs/release_1.1.rst`). CI
passed on a clean clone of 7f51aa6 in 14.8 minutes, with the floorplan step
failing as its listed known miss.

Release 1.0 is commit ad926c3, recorded in `runs/release_1.0.rst`.
`make handoff` builds the hand-off views of both levels from the release
databases (doc/integration.rst). On the release 1.1 databases it gave
HANDOFF CHECK PASS at both levels and MANIFEST PASS with 21 files. The
manifest marks 7f51aa6 as dirty, because the sign-off run had rewritten
`runs/signoff.csv` and the pictures in that clone. The figures in
doc/integration.rst are still those of release 1.0.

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
