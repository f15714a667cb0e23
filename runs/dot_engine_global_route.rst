dot_engine: global route
========================

The first global route of the top ran on the clock tree stage of the
floorplan with a 7.56 um west band. After three rounds it still had 241,735
overflows, and its extra iterations made little headway.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3              591239        415781           70.32%             1 / 17 / 127014
   M5              543993        298578           54.89%             1 /  9 / 65809
   M7              441482        169373           38.36%             1 /  7 / 22203
   Total          2901487       1340731           46.21%            22 / 37 / 241735

Almost all of the overflow lay between x = 0 and 60 um and y = 200 and
480 um, in the SRAM column, the west band and over the west end of the
tiles, and most of it was vertical. Counting the placed nets whose pins lie
on both sides of a horizontal line gave 1,098 nets across y = 300 um and
1,124 across y = 400 um. Most of them belong to the input banks (222 and 317)
and the scale tables (227 and 141), with the row feeder next. The tiles
block M1 to M6 and leave only M7, and the SRAMs block M1 to M4, so the column
has roughly 770 usable vertical tracks at the 0.25 adjustment. Over the
tiles the vertical M7 tracks are free, but the horizontal layers that would
lead a net onto them are blocked except in the 4 um channels.

The west band went from 7.56 to 17.28 um (18.49 um on the tile grid), and the
layer adjustment from 0.25 to 0.15. A probe of three rounds on the new clock
tree stage then left 113 to 524 overflows, depending on the layers given to
the clock:

.. list-table::
   :header-rows: 1

   * - clock layers
     - overflow after three rounds
     - where
   * - M6 to M7
     - 524
     - west band at y = 280 um
   * - M4 to M7
     - 132
     - west band at y = 280 um
   * - M2 to M7
     - 113
     - west band at y = 280 um

The flow routes the clock on M4 to M7.

The wider band costs utilization. The die is now 174.528 x 490.860 um, and
the top's 5,168 um2 of cells fill 30.8% of the free core, against the
specification's 46%. We have not tried to win that back, for example by
moving the scale tables nearer the input interface or narrowing the band
step by step.
