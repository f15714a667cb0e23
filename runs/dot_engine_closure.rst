dot_engine: second build, class by class
========================================

The second build of the top was made by ``make signoff`` from a clean
checkout of ad926c3, with both levels rebuilt from RTL, the tile's stages
and views first (log of that run: 134.5 minutes on eight threads). It is
compared here with the first routed top, the build of 0170d19. The tile
came out with the same final netlist as before and passed its sign-off
again (27 checks, and 28 with ``--release``).

.. list-table::
   :header-rows: 1

   * - figure
     - 0170d19
     - ad926c3
     - limit
   * - die area
     - 85,668 um2
     - 82,182 um2
     - 80,200 um2
   * - setup at SS (sign-off)
     - -15.2 ps
     - -29.8 ps
     - 0
   * - hold at FF (sign-off)
     - -18.1 ps
     - +1.3 ps
     - 0
   * - flow's final report, setup and hold
     - -146.7 ps, -75.9 ps
     - -28.1 ps, +1.3 ps
     - as sign-off
   * - flat setup at SS and hold at FF (own)
     - -3.0 ps, -18.1 ps
     - -34.3 ps, -25.9 ps
     - 0
   * - insertion delay, flat, SS and FF (own)
     - 789.6 ps, 547.8 ps
     - 739.2 ps, 507.3 ps
     - 595 ps
   * - skew, flat, SS and FF (own)
     - 177.5 ps, 145.6 ps
     - 184.6 ps, 163.2 ps
     - 100 ps
   * - adjacent tile pins, tile t+1 ahead of tile t
     - 3 of 7 pairs 0 to 5.9 ps behind
     - all ahead; 2 pairs by 26.6 and 24.9 ps
     - 0 to 15 ps ahead
   * - clock pin slew at TT (sign-off)
     - 69.3 ps on 20 pins
     - 80.6 ps on 2 pins
     - 60 ps
   * - slew at SS (sign-off)
     - 0.325 ns on 9 pins
     - 0.343 ns on 5 pins
     - 0.32 ns
   * - static IR drop (sign-off)
     - 2.51%
     - 1.94%
     - 2% (the top's share)
   * - router markers
     - 3
     - 0
     - 0
   * - hold cells after the clock tree stage
     - 5,316
     - 4,351
     - 
   * - utilization, synthesized cells (floorplan check)
     - 30.5%
     - 32.1%
     - 46% +/- 2
   * - utilization, final cells (own)
     - 39.0%
     - 42.1%
     - 46% +/- 5

Floorplan
---------

The run record "dot_engine: floorplan for the die area goal" has the
trials. The tile channels went from 4.0 to 1.08 um, each group's two banks
now stand next to each other, and a 1.08 um gap parts the stacked input
SRAMs. West bands of 13.3 and 14.9 um overflowed global routing, so the
band stays at 17.28 um, and the die misses its area goal by 2.5%.

Routing
-------

The three M4 spacing markers of the first build sat at the lowest read pin
of each input SRAM that abutted another. With the gap, the router ends with
none::

   [INFO DRT-0199]   Number of violations = 0.

Sign-off's routing check passed, and failed only on its pending row, which
named the three markers ("nothing fails under the pending row
dot_engine:routing: remove the row"). The row was removed after the run.

Static IR drop
--------------

The worst drop of the first build was at the tiles' supply terminals, under
tiles 2 and 4. M8 now runs at 10.8 um instead of 21.6 um, so the M7 straps
over the tiles are fed twice as often, and the drop came down to 1.94%
(13.5 mV), inside the top's 2% share. The SRAMs are loaded at 6 and 4 mW by
the locked limits, and each tile at its own routed 16.69 mW. We did not
split the drop by layer, so how much of the fall came from M8 and how much
from M7 was not measured. As with routing, the IR check failed only on its
stale pending row.

Clock tree
----------

Three changes went in. The tile clock pins are led 7.5 ps a step by design
(leaf buffers of two sizes and nodes moved along the band, run record
"dot_engine: clock tree" and the top flow notes), the clock nets are routed
on M6 and M7, whose RC the tree is built with, and the leaves are BUFx12f
with gated leaves of 24.

At the clock tree stage the tile pins were exactly in order, 354.0 to
406.1 ps at SS. After routing they spread to 338.4 to 437.9 ps: every tile
is still ahead of the one north of it, but between tiles 1 and 2 and
between tiles 3 and 4 the lead grew to 26.6 and 24.9 ps, over the 15 ps
allowed. Tiles 1 and 2 sit on either side of a node of the tree's second
level and tiles 3 and 4 on either side of its root, whose branches are
unrepeated wires of up to about 100 and 155 um, and routing gave them more delay
than the estimate. The top's own flops came out 618.5 to 727.5 ps at SS in
the tree report of the final stage, against 587.6 to 693.0 ps at the clock
tree stage, so the routed tree now stays within 35 ps of its estimate
(it was 56 to 107 ps with M4 and M5 allowed).

Insertion fell by 50 ps at SS, but skew rose by 7 ps and is still 185 ps.
Two causes stand out in the final paths. The root's net to the register
root is one unrepeated wire of about 290 um: its slew is 264 ps and the wire
alone takes 88 ps. And with BUFx12f leaves and gated leaves of 24, the
trim loop put 2,234 delay buffers in front of 734 leaves, against 1,477 in
front of 542 leaves on a trial of the same floorplan with the old leaves,
and the latest leaf at the clock tree stage went from 607 to 633 ps. We did
not find out why the new leaves came out later. The latest sinks are the drain
buffer's ``drain_q`` flops.

After the release we tried repeaters on the root's wire to the register
root, on a copy of the release's placed top, with the tree's own rule of one
BUFx24 every 60 um. The gated flops came out at 592.4 ps at SS before any
delay was added, against 538.1 ps with the bare wire: each BUFx24 costs
35 to 45 ps at SS, so four of them take more than the 88 ps of wire they
replace. The trial was stopped there and nothing of it was committed. A
single repeater, or a wider wire, is what remains to try.

Clock pin slew at TT is over 60 ps on 2 pins instead of 20, but the worst
pin is slower, 80.6 ps at ``u_drain_buffer.drain_q[79]``, at the far end of
its leaf. The ECO's clock buffer was not needed this time (no pin over
120 ps at SS).

Timing
------

The flow's own final report now agrees with sign-off. It read the SDC
before the SPEF, so the SDC chose the reference register for the port
budgets from the extraction that was in memory, a drain buffer flop at
829 ps, far from the mean. The SPEF is now read at each corner before the
SDC and again after it. The final stage then read -28.1 ps of setup and
+1.3 ps of hold, against sign-off's -29.8 ps and +1.3 ps.

Hold at FF is met at sign-off. Four of the five setup misses at SS start
at ``out_ready`` and end at the enables of three of the output interface's
clock gates and at ``used_q[0]``, and the fifth is a path inside a scaling
lane at -2.0 ps::

   fail setup/func/SS: -0.029834 ns (at least 0), out_ready to
   u_output_if.g_entry[1].u_gate.u_icg/ENA; 5 of 21968 endpoints miss

The port's budget counts from a register near the mean arrival (647 ps at
SS), which the late derate puts at 692 ps on the launch side, but the gate
is clocked 444 ps after the edge, near the top of the tree, and the enable
must arrive before that. A gate placed lower in the tree, or a registered
``out_ready``, would give the path about 200 ps more. Flat
timing misses at ports too (``out_valid`` at SS, ``in_data_q[27]`` at FF),
because the flat mean includes the tiles' flops and shifts the budgets.

The route stage's own report times ``scan_en`` without the multicycle that
the other stages apply, and shows -780.2 ps on the path from ``scan_en`` to
the tiles. The eco and final stages, and sign-off, time it as intended.

The top's chains now keep the registers of each clock gate together. Hold
cells at the clock tree stage went from 5,921 to 3,894 on a trial build of
the same floorplan with the old leaves, and the release build placed 4,351
there and 5,597 by the end of the ECO.

Electrical
----------

Five pins are over 0.32 ns at SS, the worst 0.343 ns at the input of a
BUFx3 repair buffer on a long net in the north band (``place7059``), and
another in the west band. They were not worked on.

Not done
--------

The clock insertion and skew, the tile order at the second level, the
``out_ready`` path, the five slow pins and the die area stay in
``signoff/pending`` with the figures above. The top's stage scripts were
not folded into the library, and the budget split of ``scan_en`` between
tile and top was not settled.
