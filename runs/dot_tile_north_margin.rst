dot_tile: hold margin on the north inputs
=========================================

Our own utilization check missed on the tile in release 1.1::

   standard cells (31005)                   4100.7 um2
   utilization                               63.4%   target 58% +/- 5
   UTILIZATION FAIL: 1 figures off target

The tile's cells had grown from 57.3% of the core at synthesis to 63.4% at
the final stage. Of the 4,100.7 um2, 172.3 um2 were 1,688 hold cells
(HB4xp67). We traced each chain of hold cells back to its start: 615 began
at a north input port (480 on ``drain_in``, 120 on ``col_in_data``, 15 on
``col_in_valid``), 615 more at an input buffer (BUFx2), 28 at the row,
control and scan ports and 308 at logic cells inside the tile. Of the 1,688
cells, 122 sat in a chain behind another. We did not
trace which port each input buffer serves.

Cause
-----

The tile's constraints set the minimum input delay of the north inputs to
-60 ps, so that hold repair leaves 60 ps of margin on the hop from the tile
above. The plan chose 60 ps against an estimated 55 ps of data delay on the
hop. Flat timing of release 1.1 found every hop at 114.3 ps of hold slack
or more at FF (221.1 ps or more at SS), so the hop had about 54 ps beyond
the tile's own margin, and 60 ps was more than the hop needs.

Fix
---

The north inputs' minimum input delay is now -25 ps in both modes. That
keeps the margin that the tile itself sees at 25 ps and should leave about
79 ps on the flat hop at FF.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (-60 ps)
     - trial at global route (-25 ps)
     - release 1.2 (-25 ps)
   * - hold cells
     - 1,688
     - 1,238
     - 1,238
   * - standard cell area
     - 4,100.7 um2
     - 4,054.7 um2
     - 4,054.7 um2
   * - utilization, final
     - 63.4%
     - 
     - 62.7%
   * - setup at SS, sign-off
     - +24.7 ps
     - 
     - +47.9 ps
   * - hold at FF, sign-off
     - +5.8 ps
     - 
     - +6.3 ps

The trial (commit 124542c, stopped in detailed routing when the release
build started) and the release built the same tile, so their cell counts
agree. The release's flat hop figures are in the run record "Release 1.2".
Note that the utilization now passes by 0.3 points, so a tile change that
adds about 20 um2 of cells would miss it again.
