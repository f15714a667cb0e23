dot_engine: south band height
=============================

The top's width is the west column plus the tile, and its height is the tile
stack plus the north and south bands. Of these only the south band is free:
the west band and the north band are sized for the feeder slices, and the
tile stack and the SRAM column are what they are. The floorplan script makes
the south band as tall as the 46% utilization target needs, but never lower
than 54 um, which is the 46.8 um output macros, the rows cut above them and
a strip of about 5 um.

The first tile abstract came at 16 columns and 146.232 x 48.6 um, where the
plan had estimated 117 x 41 um. With it the minimum band already left the top
at 41.2% as defined (cells over the core less macros, tiles and channels).
At 15 columns the tile is 137.16 x 48.6 um and the minimum band gives 44.0%.
The definition also hides how full the rows are. Rows cut round the 15
macros and the soft blockages kept for hold cells take about 2,800 um2 of
the free area, so the placer sees about 25 points more than the definition.

We placed both tiles with the minimum band and with a band 6 um taller,
each pair with the same netlist, tile views and flow. The output side (scale
tables and lanes, packer, ring, output interface, drain buffer and
compaction, about 2,950 um2 of cells by fan-in cone) fills the south band
and spills into the area below the SRAM stack.

.. code-block:: text

   15 columns, south band 54:  [INFO GPL-0019] Utilization: 72.473 %   target density 0.73
   15 columns, south band 60:  [INFO GPL-0019] Utilization: 64.143 %   target density 0.65

=================================== ============= ============= ============= =============
figure                              16 col, 54 um 16 col, 60 um 15 col, 54 um 15 col, 60 um
=================================== ============= ============= ============= =============
die (um)                            173.2 x 489.2 173.2 x 495.5 164.2 x 489.2 164.2 x 495.5
utilization as defined              41.2%         37.5%         44.0%         40.5%
placer utilization                  65.2%         57.8%         72.5%         64.1%
south band row density              50.6%         45.7%         53.7%         48.2%
setup WNS at SS (ps)                -514.5        -604.7        -661.1        -361.5
setup TNS at SS (ps)                -1,485,996    -665,736      -1,432,283    -1,334,725
failing endpoints, scan enable      7,688         6,978         7,559         7,474
failing endpoints, other            231           204           135           117
worst logic path (ps)               -514.5        -604.7        -661.1        -258.9
hold WNS at FF, ideal clock (ps)    -2.2          -6.7          -9.0          -8.8
failing hold endpoints              28            61            132           77
=================================== ============= ============= ============= =============

At 16 columns the two bands came out even, since the scale table lookup set
the WNS in both and the difference was placement noise on that path. At 15
columns the minimum band lost on every count. Its worst path is the valid
line shared by the two feeders, whose stage 14 drives tile 0's
``col_in_valid[14]`` in the north-east and tile 7's ``row_valid[0]`` in the
south-west, and the scale table lookup and the lanes got 160 to 200 ps worse
with the denser south band.

Decision: south band 59.94 um, which also leaves the room that repair, the
clock tree and the SRAM hold cells will need, for 1.3% more die area. The top
then sits at 40.5% as defined (40.1% counted on the placed cells that
synthesis gave), and the floorplan check reports that item as a miss against
46% +/- 2 until the target is revised. West band 7.56 um and north band
16.2 um are unchanged.

Not checked: routing congestion (no global route yet). The shared valid line
is a synthesis merge of two registers that serve opposite corners, and it
will set the worst path of any placement that puts the flop at one end.
