dot_engine: clock tree
======================

The top's clock comes in at the south-west corner and must reach three very
different kinds of sink: eight tile clock pins, each with about 224 ps of the
tile's own tree behind it (SS), 2,559 top flops and 172 clock gates spread
over a die 164 um wide and 488 um tall, and seven SRAM clock pins. The
placed database was the one of ``make top-place`` after the north band was
widened (below).

Stock tree builder
------------------

We first ran ``clock_tree_synthesis`` on the whole top with the tiles and
SRAMs taken off the net. It splits the sinks into a tree for the clock gates
(which it treats as macros) and one for the flops, and balanced the two with
101 delay buffers, ten in series in front of the flops' tree. Several of its
leaf buffers sat 150 to 300 um from their driver.

.. code-block:: text

   10   79.8   38.1   37.9 1523.9 ^ clkbuf_5_31__f_clk_regs/Y (BUFx16f_ASAP7_75t_L)
   12    5.8   47.4  322.4 1846.3 ^ clkbuf_leaf_178_clk_regs/Y (BUFx8_ASAP7_75t_L)

Register arrivals spread from 693 to 1,026 ps at SS, a skew of 333 ps,
before the port's own wire was even buffered.

Scripted tree
-------------

``flow/top/clock.tcl`` builds the tree instead. A root buffer sits beside
the clk pin. Its register branch is a means-and-medians tree: each node
splits its sinks in four by their medians and drives the four children from
their centre, with a repeater every 60 um of branch, down to leaves of at
most 16 sinks. The gates and the plain flops get a tree each. Every clock
gate is moved to the middle of its registers, sized from x1 to x3, and given
a tree of its own over its registers (leaves of 32). The plain flops' tree
is then delayed as a whole until it comes level with the gated flops, and
each flop leaf gets whole steps of delay up to the leaf at the 90th
percentile. The SRAM clock pins hang beside the nearest flop leaf. The tile
branch runs up the west band as a trunk with a repeater every 120 um into a
binary tree over the eight tile pins. A last loop adds delay to whichever
branch is earlier until the tiles' flops (pin plus the tile's mean
insertion from its own tree report) and the top's flops are level at SS.

Each step was judged by the arrivals at SS, read with the clock wire
estimated on M6 (11.9 ohm/um), the layer that the tree is routed on.

.. list-table::
   :header-rows: 1

   * - run
     - top flops, SS (ps)
     - cause found
   * - stock tree builder
     - 693 to 1,026
     - gate tree balanced by ten delay buffers, long leaf wires
   * - own tree, gates by placement
     - leaves 525 to 945
     - the drain gate (486 flops) placed 140 um from its flops, x1 drive
   * - gates moved and sized, own gated trees
     - leaves 534 to 616 before padding
     - plain flop leaves 80 ps early, padded by 5,149 buffers
   * - gate and flop trees apart, one shared delay
     - 568 to 643 (final of the stage)
     - 1,342 padding buffers

The last row is the committed tree (``make top-cts``):

.. code-block:: text

   corner   group          sinks    min_ps   mean_ps    max_ps
   ss       tile_pins          8     366.4     366.5     366.5
   ss       srams              7     589.8     608.0     628.4
   ss       top_flops       7911     567.9     599.9     643.4
   ss       tile_flops               590.2     590.3     590.3
   ff       tile_pins          8     232.5     232.5     232.6
   ff       top_flops       7911     364.5     392.7     426.2
   ff       tile_flops               370.2     370.2     370.3

The eight tile pins see the clock within 0.1 ps of each other, and the top's
flops and the tiles' flops are level to 10 ps at SS and 23 ps at FF. The
stage then repaired setup to -48.9 ps and hold to +1.2 ps at FF with 5,316
hold cells.

Widened north band
------------------

The first full stage stopped in legalization after hold repair (DPL-0036,
190 cells). Every failed cell lay in the north-east corner, at the east end
of the north band, where the column feeder's longest slices, the input
interface and now the clock leaves and hold cells meet. The north band went
from 13.5 to 16.2 um, and the south band was held at its former 55.56 um,
so the die grew by 2.7 um in height.

Open
----

The latest top flop sees the clock at 643 ps at SS, over the 595 ps target.
The clk pin is at the south-west corner and the farthest flops are at the
north-east corner, 640 um away along the wires, and at about 0.55 ps a
micron for a repeated M6 wire that distance alone takes some 350 ps before
the gated trees' three levels. The tree's own levels and the padding that
brings the plain flops level with the gated ones make up the rest. Hold
repair needed 5,316 cells, mostly on scan links between flops on different
leaves. Neither has been worked on beyond this run.
