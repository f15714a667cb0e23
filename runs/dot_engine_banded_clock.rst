dot_engine: a register branch for each band
============================================

Release 1.3 left the top's own clock report as its only own miss, at SS::

   insertion delay, latest sink                     661.3 ps        <= 595 ps  MISS
   skew across all sinks                            156.6 ps        <= 100 ps  MISS
   clock entry u_tile_2 - u_tile_1                  -18.9 ps      -15 to 0 ps  MISS
   clock entry u_tile_4 - u_tile_3                  -25.1 ps      -15 to 0 ps  MISS
   clock entry u_tile_6 - u_tile_5                  -16.9 ps      -15 to 0 ps  MISS

The latest sinks were the drain buffer's, at the south end, and the
earliest were tile 7's flops.

Causes
------

We timed every clock buffer of release 1.3 at the clock tree stage and on
the final SPEF, at SS with the SDC's derate, in OpenROAD sessions of our own
that are not part of the flow. Three causes stood out.

The single register branch detoured. Its root stood in the middle of the
west band, so the south band's gates were reached over about 280 um of
repeated wire from the register root, and the north band's over about
250 um. The trims brought every leaf only up to the leaf at the 90th
percentile, and the detoured tenth stayed late: the drain buffer up to
661.5 ps, the input banks to 636 ps and the row feeder to 655 ps at the
clock tree stage (derated), against 550 ps for the 90th percentile.

The tile branch's leads between pairs were made by wire, with the level-2
nodes at 0.02 of the way north and the top node at 0.22, so that the top
node's northern branch was 156 um of unrepeated wire. Routed, that branch
took 15 ps more than estimated and reached 138 ps of slew at its far node.
The lead between tiles 3 and 4, designed as 7.5 ps, came out 26.4 ps on the
routed database.

A BUFx4 delay buffer beside the root drove the whole 130 um tile trunk. The
clock tree stage read it slow, so the south tiles came out 30 ps earlier
after routing than estimated.

Changes
-------

#. Each band (south, west and north of the tile stack) gets its own branch:
   a root at its middle with trees over its gates and its flops, fed from
   the root buffer by repeaters every 120 um. Trims go up to the band's
   latest leaf. The root buffer drives the tile trunk and the north feed, and
   a driver beside it the others.
#. A gate that is not copied drives its leaf buffer directly.
#. The tile tree's nodes are set with the clock wires at 25 ohm and
   0.15 fF a um, and the trunk is built afterwards, without a BUFx4 in it.
#. Delay buffers (BUFx4) go beside each branch root until every branch is
   level with the latest one, on clock wires estimated at 19 ohm and
   0.15 fF a um.
#. The ECO sets the tile leads again by resizing one buffer at each crossing
   of the tile tree, and then levels the branches by resizing their delay
   buffers, both on extracted parasitics.

The change was reviewed before its second build (findings J1 to J11 in the
design review).

Clock wire RC
-------------

The first build of the change (516d9d8) was run to detailed routing and
then stopped. Its clock tree stage database, estimated at four RCs, against
its routed database (mean arrival at SS, ps, without derate):

.. list-table::
   :header-rows: 1

   * - clock wire RC
     - tiles' flops
     - west band
     - south band
     - north band
   * - M6 (11.9 ohm, 0.176 fF a um)
     - 548.7
     - 558.8
     - 544.7
     - 509.6
   * - 15.5 ohm, 0.15 fF
     - 547.4
     - 557.0
     - 538.3
     - 510.9
   * - 19 ohm, 0.15 fF
     - 563.1
     - 572.1
     - 544.9
     - 535.4
   * - 19 ohm, 0.176 fF
     - 584.0
     - 593.1
     - 559.4
     - 565.7
   * - routed (5_route.spef)
     - 545.8
     - 575.4
     - 523.7
     - 544.3

No one RC fits every branch. At 19 ohm and 0.15 fF the long feeds of the
west and north bands read within 3 and 9 ps, while the tiles and the south
band, which are mostly cells, read 17 and 21 ps late. M6 spread the four
errors over 56 ps, 19 ohm and 0.15 fF over 30 ps, so the clock tree stage
now estimates at that RC and the ECO takes out the rest.

On the same routed database, the ECO's two clock steps (run in a session of
our own, before the ECO's repairs and routing) gave:

.. list-table::
   :header-rows: 1

   * - at SS, ps
     - before
     - after
   * - leads, tile 0 to 1 ... 6 to 7
     - 6.4, 1.4, 7.9, 18.3, 7.2, 5.8, 7.5
     - 7.2, 7.9, 6.4, 8.4, 7.2, 5.2, 6.3
   * - leads at FF
     - 4.4, 3.2, 5.6, 16.0, 5.1, 5.7, 5.3
     - 4.6, 4.7, 5.6, 12.9, 5.1, 6.3, 5.2
   * - tiles' flops, mean
     - 545.8
     - 544.0
   * - west band, mean and latest
     - 575.4, 603.8
     - 544.3, 572.6
   * - south band, mean and latest
     - 523.7, 585.5
     - 523.5, 554.3
   * - north band, mean and latest
     - 544.3, 555.6
     - 544.3, 555.6

The south band's latest registers hang on the west branch. The south band's
mean did not move, since none of the buffer sizes tried made its delay
buffers slower than BUFx4, and it stayed 21 ps early. With the library's
delay cells HB1xp67 and HB2xp67 also allowed, the same session brought it
to 541.6 ps (latest 563.8 ps), and the four branches to within 0.5 ps of
each other. The ECO therefore allows them.

Trials at the clock tree stage
------------------------------

The first trials ran the new tree on release 1.3's placement, without
repair, with estimated wires. One gave every node's northern branch extra
buffers beside the node, so that the leads between pairs would come from
cells: the tile pins then came to 378 to 431 ps, about 100 ps later than
with the leads made by wire, and the tiles' flops to 628 ps on average,
over the insertion limit. It was not kept.

A measuring fault in the first build: after the tile tree was ordered at
25 ohm a um, the RC was set back but the wires were not estimated again,
so the levelling read the feeds at the ordering's RC and the north band
46 ps late. The build of fe1f9ae then levelled by resizing at the clock
tree stage too, where a resized cell's nets lose their estimate. Its own
reading then put the bands 24 to 43 ps earlier than before, while the
stage's report put the top's flops 14.8 ps before the tiles' on average.
That build was stopped after the clock tree stage, and both faults are
mended.

The build of f4c8322
--------------------

The build of f4c8322, with the ECO of e336d98, ran through its ECO. Its
touch-up stage then stopped in setup repair (RSZ-0074, a global route that
reached one of its net's six pins), and the build was not finished. Its
routed clock before and after the ECO's clock steps, and after the ECO's
own routing (5_2_eco.spef), at SS:

.. list-table::
   :header-rows: 1

   * - ps
     - routed (5_route)
     - after the clock steps
     - after the ECO's routing
   * - leads, tile 0 to 1 ... 6 to 7
     - 7.1, 2.1, 8.6, 26.4, 8.6, 7.9, 8.1
     - 7.9, 8.4, 7.2, 4.5, 8.7, 6.1, 8.2
     - 7.5, 7.4, 6.8, 3.3, 8.9, 7.1, 8.1
   * - leads at FF
     - 4.9, 4.0, 6.3, 22.0, 6.3, 8.1, 5.9
     - 5.1, 5.1, 6.3, 16.6, 6.3, 7.7, 5.9
     - 4.7, 4.5, 6.1, 15.6, 6.5, 8.8, 5.7
   * - tiles' flops, west, south, north (means)
     - 544.6, 507.1, 472.7, 549.0
     - 544.6, 539.5, 541.0, 544.5
     - 543.0, 540.9, 541.2, 543.8

The means in the first column were read after the lead correction. After
the ECO's routing the insertion at SS would be about 580 ps (tile 0's
latest flops) and the skew about 73 ps, but the crossing from tile 3 to
tile 4 stayed 15.6 ps at FF. The top crossing had come out 26.4 ps at SS
after routing against the 7.5 ps it was ordered for, and resizing the
node below it moved SS four times as far as FF. The touch-up now repairs
setup without new buffers when that error comes, and the top level is
ordered 15 ps short of its share (2fba870).

Release 1.4
-----------

The build of 2fba870, finished at e316e21 and then at a6ff846 (run record
"Release 1.4"), ordered the top crossing for -7.8 ps at the clock tree
stage. Routed, it still came out 18.8 ps at SS and 16.6 ps at FF, and the
ECO's resizing of the level-2 node (BUFx24 to BUFx8) set it to 7.2 and
14.4 ps. The ECO levelled the branches from 534.9, 513.6, 501.2 and
532.4 ps (tiles, west, south, north) to 534.9, 532.5, 531.4 and 532.4 ps.
Our flat clock report on the final databases:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
     - limit
   * - insertion, latest sink, SS
     - 661.3 ps
     - 583.3 ps (an input SRAM)
     - 595 ps
   * - skew, SS and FF
     - 156.6 and 130.8 ps
     - 79.4 and 76.5 ps
     - 100 ps
   * - tile pairs at SS
     - -6.9 to -25.1 ps
     - -7.3 to -8.6 ps
     - 0 to -15 ps
   * - tile pairs at FF
     - -4.8 to -22.0 ps
     - -5.2 to -14.4 ps
     - 0 to -15 ps

The first finish at e316e21 failed sign-off's static drop check on VDD
(2.032% against 2%, at ``clock_south_node_1_11``, above the drain buffer's
lower SRAM). Sign-off's instance powers put the south band's ungated nodes
at the top of that strip, 25 uW for ``clock_south_gates_node_0_7`` and
19 uW for ``clock_south_node_1_11``, in rows that are fed from above only.
With those two moved by hand along their rows to the supply's M9 pins,
sign-off's drop check (run with ``--only power,ir``) read 1.901% on VDD and
1.927% on VSS. The touch-up now makes that move for every clock node in
the rows just above an SRAM (six nodes, 0.95 to 6.50 um).

