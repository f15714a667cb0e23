dot_engine: floorplan utilization
=================================

Once the top met timing at placement (run record "dot_engine: placed
timing", r6) it sat at 41.8% as defined, against the planned 46%. The width
is set by the SRAM column, the west band and the tile, and the height by
the tile stack and the two bands. Of these the north band had room to give,
since its fullest slice (column 14) was about 40% full at 16.2 um. The west
band was left alone, because rows 10 and 11 of the row feeder need its
width beside the input SRAMs. The south band takes whatever the 46% target
leaves once the others are fixed, so lowering its floor from 59.94 um to
54 um lets the target decide it.

We placed three floorplans with the same netlist, flow and the tile's views
of 12:05. b3 is the floorplan of r6. f0 takes all of the area from the
south band, and f1 first lowers the north band to 13.5 um.

.. code-block:: text

   b3  [INFO FLW-0060] cell area 5210.6 um2, south band 59.98 um, die 164.160 x 495.450 um, utilization 41.8%
   f0  [INFO FLW-0060] cell area 5210.6 um2, south band 53.45 um, die 164.160 x 488.700 um, utilization 45.9%
   f1  [INFO FLW-0060] cell area 5210.6 um2, south band 56.14 um, die 164.160 x 488.700 um, utilization 45.9%

================================== ============= ============= =============
figure                             b3            f0            f1
================================== ============= ============= =============
north band (um)                    16.2          16.2          13.5
south band (um)                    59.98         53.45         56.14
utilization as defined             41.8%         45.9%         45.9%
placer utilization (GPL-0019)      66.4%         75.9%         75.9%
setup WNS at SS (ps)               +10.2         -4.6          +0.3
setup TNS at SS (ps)               0             -8.6          0
hold WNS at FF, ideal clock (ps)   -34.9         -35.4         -34.8
placed cells                       37,331        37,576        37,542
cell area (um2)                    5,588.1       5,654.6       5,688.1
feeder registers outside slices    0             0             0
place stage, make time             298 s         321 s         274 s
================================== ============= ============= =============

f0 missed on two cross-die paths, the compaction's slot release into the
sequencer's capture register (-4.6 ps) and ``reset_pin_q`` to ``out_valid``
(-4.0 ps). With the band 2.7 um lower the output side packs tighter and
spreads further along the west band. f1 met timing with the north band
lowered instead, and the slice report found all 2,111 feeder registers
inside their slices.

Decision: north band 13.5 um, south band at least 54 um (the plan's estimate
of the macros, their cut rows and tile 7's drain registers), so the 46%
target sets it at 56.14 um. The die is 164.160 x 488.700 um, 1.4% smaller
than before.

What limits a tighter top is the placer's view. The definition counts the
rows cut round 15 macros and the hold-cell room as free, so 46% as defined
is 76% in the rows, and the timing-driven placement grew the cells by
another 10% (GPL-1013) before legalization. The hold misses at FF (tile 7's drain into the drain registers, with
the routed tile's views) are unchanged by the floorplan.

Not checked: the clock tree, hold repair and routing of the top at 76% row
utilization. These add buffers, and the hold cells go into the room kept in
front of the SRAM pins. Routing congestion was not estimated.
