Choosing COLUMNS
================

The array was first synthesized and placed at 16 columns, the planned width.
Only 15 and 16 columns keep a 27-vector sample to three 128-cycle blocks, so
only those two meet the 400-cycle sample interval. Between them the rule is
the placed cell count nearest the planned 208,000.

Counts at 16 columns
--------------------

Both levels were synthesized and placed with the RTL of commit a718ccf
(working tree just before it was committed). Placed counts include the
resizer's buffers and no hold cells, since hold repair comes after the clock
tree. Taps are left out.

========== ============ ============ ==================================
level      synthesized  placed       note
========== ============ ============ ==================================
dot_tile   29,235       30,767       3,240 flops, 160 clock gates
dot_engine 31,251       36,893       7,859 flops, 173 clock gates
========== ============ ============ ==================================

Eight tiles and the top give about 283,000 placed cells at 16 columns. The
tile scales with its columns, so 15 columns give about 28,850 a tile and
about 267,000 in all (the top changes little). Both are well above 208,000,
and 15 is the nearer, so ``COLUMNS`` is 15.

The planned sizes were estimates from 24,000 cells a tile and 16,000 at the
top. The tile is larger because every PE flop is a QN-only cell with an
inverter behind it (2,631 inverters in the tile) and the multiplier and
adder are mapped for speed. The top is larger mainly through its 7,859 flops
(feeders, scale tables, drain and ring registers) and their inverters. The
function is unchanged; the specification now carries the measured sizes.

At 15 columns a 27-vector sample still takes three blocks (384 cycles), while
a 32-vector sample takes four (512 cycles) instead of three.
