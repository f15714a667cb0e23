dot_engine: floorplan for the die area goal
===========================================

The limits carry an outline goal for the top, at most 80,200 um2, from the
46% floorplan of the RTL freeze. The die of the first routed top was
174.528 x 490.860 um (85,668 um2), because the west band had been widened
from 7.56 to 17.28 um after global routing overflowed there (run record
"dot_engine: global route"). This record covers the floorplans tried to
win that area back. Each was built through placement and given five rounds
of global routing (four threads, no clock tree yet), against the same
rounds on the placed database of 0170d19.

Where the band's wires go
-------------------------

We counted the placed nets whose pins lie on both sides of y = 300 um and
traced each through its repeaters to its source and its first register.
Of about 1,100 such nets at 0170d19:

.. list-table::
   :header-rows: 1

   * - nets across y = 300 um
     - count
   * - input SRAM read data
     - 256 to 281
   * - SRAM write data and address
     - 138
   * - scale tables (loads, table registers, picks)
     - about 250
   * - dense copy into the sequencer
     - 78 to 128
   * - row feeder
     - about 100
   * - control, scan enable, resets
     - the rest

Most of these cross because of what the block must do. Every SRAM feeds a
byte of each row, the rows sit at every height of the stack, the column
feeder sits at the north end and the write data comes from the north. The
scale tables are different: the placer spread their 1,100 registers from
y = 150 to 470 um between the sequencer's scale register and the lanes in
the south band.

Two causes could be removed. Each half of the block register muxes one
group's two banks, and the stack had put them 168 um apart (bank 0 group 0,
bank 0 group 1, bank 1 group 0, bank 1 group 1 from the north). And the
4 um channels between tiles held no cells at all, so 20 um of height could
go.

Floorplans tried
----------------

.. list-table::
   :header-rows: 1

   * - run
     - band (um)
     - channels (um)
     - other change
     - die (um)
     - area (um2)
     - overflow after 5 rounds
     - placed setup (ps)
   * - 0170d19
     - 17.28
     - 4.0
     - 
     - 174.528 x 490.860
     - 85,668
     - 29
     - 
   * - A
     - 13.3
     - 1.08
     - 
     - 169.344 x 470.880
     - 79,741
     - 23,496
     - -3.5
   * - A2
     - 13.3
     - 1.08
     - scale table registers held below the SRAM stack
     - 169.344 x 470.880
     - 79,741
     - 21,936
     - -741.4
   * - B
     - 13.3
     - 1.08
     - group's banks next to each other
     - 169.344 x 470.880
     - 79,741
     - 17,807
     - -2.0
   * - C
     - 14.9
     - 1.08
     - as B, south band 53.64 um
     - 171.072 x 468.720
     - 80,185
     - 4,877 (9,127 after 20)
     - -7.1
   * - C2
     - 14.9
     - 1.08
     - as C, table registers held beside the southern SRAMs
     - 171.072 x 468.720
     - 80,185
     - 130,285
     - -13.3
   * - D
     - 17.28
     - 1.08
     - as B
     - 174.528 x 470.880
     - 82,182
     - 0
     - -1.6
   * - D2
     - 17.28
     - 1.08
     - banks in the old order
     - 174.528 x 470.880
     - 82,182
     - 1
     - -1.4

Narrowing the band takes routing resource away faster than area: the tiles
and SRAMs block M1 to M6 and M1 to M4, so 6,000 um2 less die was 27% less
M3 track. In A and B the overflow lay at y = 250 to 350 um across the band
and the SRAM column, and over the west end of the tiles, where only M7 is
free and the 1.08 um channels give no way onto it. Holding the scale tables
below the stack (A2) did not lower the overflow and broke timing: the lanes
and the compaction form one loop, and a path from ``u_compaction.row_q``
crossed the south band three times in one cycle. Holding them beside the
southern SRAMs (C2) packed their 32-to-1 muxes into the band and made it
much worse. Putting a group's two banks next to each other lowered the
demand by 5% (D against D2) and the overflow by a quarter (B against A).

C is the only floorplan under 80,200 um2 that came near, and it still had
thousands of overflows after 20 rounds. D routes, so the top is built on D:
the band stays at 17.28 um, the channels are 1.08 um, the banks of each
group sit together, and a 1.08 um gap parts the stacked input SRAMs. The die
is 174.528 x 470.880 um, 82,182 um2, which misses the goal by 2.5%, and the
synthesized cells fill 32.1% of the free core.

What limited it
---------------

The band carries about 1,000 wires north and south at its busiest height,
and with the tiles blocking M1 to M6 only the band and the SRAM column can
carry them. The goal would need the band narrower by two tile-grid steps
(3.5 um), or a tile abstract that leaves room to route over the tiles below
M7. Neither was tried, and the die area goal stayed in ``signoff/pending``
with the figure of D until the trim below.

Not checked: the probes ran five rounds of global routing without the clock
tree, so the routed figures of D are those of the full build.

Trimming the margin and the north band
--------------------------------------

D wasted space outside the band. The core margin was 1.08 um on every side,
and the tile origin, which must sit on the 1.728 um grid common to the sites
and the M4 to M7 tracks, snapped from 35.08 to 36.288 um, so the band was
18.49 um wide for a nominal 17.28. The north band was sized for the column
feeder's deepest slice (column 14, 121 flops) at the top's 46%, and on the
routed database of release 1.5 it was 23% full overall and 44% in that
slice. The strip above the south macros was already about 50% full.

With a margin of 0.54 um the tiles snap to x = 34.56 um, which narrows the
die by 2.268 um and leaves the band at 17.30 um, still wider than C's
15.03 um. The height that the goal still needs then comes from the north
band. Two splits of the same die were built through the flow's own clock
tree and global route stages (eight threads, release 1.5's tile):

.. list-table::
   :header-rows: 1

   * - run
     - margin (um)
     - north band (um)
     - south band (um)
     - die (um)
     - area (um2)
     - global route overflow
     - setup at global route (ps)
   * - D, release 1.5
     - 1.08
     - 16.2
     - 55.56
     - 174.528 x 470.880
     - 82,182
     - 0
     - -6.4
   * - E
     - 0.54
     - 12.42
     - 54.48
     - 172.260 x 464.940
     - 80,091
     - 0
     - -12.2
   * - F
     - 0.54
     - 11.34
     - 55.56
     - 172.260 x 464.940
     - 80,091
     - 0
     - +0.2

E's worst paths ran inside the scaling lanes in the south band
(``u_scale_tables.u_lane0``), whose strip lost a micron. F keeps the south
band and puts the whole cut in the north band, where the feeder's paths are
single register hops, so the top is built on F. Its synthesized cells fill
35.2% of the free core. Global routing used M7 for 20.2% of its capacity
against 17.0% in D, and M3 for 47.3% against 43.0%.

The root clock buffer is placed beside the ``clk`` pin and moved out of any
macro it lands in. With the ring macro 0.54 um from the die edge, the nearest
way out of it lay below the die, and the clock tree stage stopped with
RSZ-0086. The move now only takes positions on the die, which leaves the
choice on release 1.5's die as it was (not rebuilt to show it).

The trial build
---------------

F was built to GDS with release 1.5's tile on eight threads: by make from
synthesis through the ECO with the scripts of 9403246, then the touch-up
and final stages by hand with those of 51ca3ef, whose only stage change is
the touch-up's second look at the tile crossings. Two builds before it
stopped in the ECO on the tile crossing (run record "dot_engine: the top
crossing of the tile tree"). The ECO's full reroute then moved the crossing
of tiles 5 and 6 from 11.1 to 15.7 ps at SS, which our clock report read as
a miss, and the touch-up now sets such a crossing again on extracted wires.
Sign-off of the top ran with ``--record`` beside release 1.5's tile
sign-off::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS dot_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (D)
     - trial build (F)
   * - die
     - 82,182 um2
     - 80,091 um2
   * - final cells in the free core (own-utilization-top)
     - 40.6%
     - 44.4%
   * - setup at SS, hold at FF (sign-off)
     - +8.1, +4.6 ps
     - +0.1, +4.9 ps
   * - static drop, VDD and VSS
     - 1.978%, 1.927%
     - 1.720%, 1.848%
   * - clock pin slew at TT, slew at SS
     - 28.7 ps, 0.295 ns
     - 37.2 ps, 0.313 ns
   * - insertion and skew at SS (own-clock-top)
     - 583.3, 79.4 ps
     - 585.0, 81.7 ps
   * - tile crossings at SS, FF
     - 7.3 to 8.6, 5.2 to 14.4 ps
     - 7.3 to 10.5, 2.6 to 12.9 ps
   * - power at the workload
     - 225.1 mW
     - 224.9 mW

The worst setup path at sign-off enters tile 2's scan input from its port
through two HB4 hold cells, which the port's hold budget at FF asked for.
Our own scripts for the top ran on the trial build's final netlists. Scan
shift (40 chains), four-state reset, SLVT share (14.9%), utilization
(44.4%) and the clock report at SS and FF pass. Flat timing passes in
shift mode and in func mode at FF, and misses setup in func mode at SS::

   all paths                              -27.9 ps      17.8 ps
       max at u_tile_0/g_row[0].g_col[0].u_pe.b_data[0]/SI
   FLAT TIMING FAIL: 1 negative slacks in func at ss

The path runs from ``scan_in[0]`` through two HB4 hold cells at the top and
one in the tile (306 ps in all) to the first scan flop of tile 0. Sign-off
times the tile by its Liberty view and reads these ports at +0.1 ps or
better, while flat timing also derates the tile's own clock tree early.
Release 1.5 passed here at +6.2 ps. In func mode ``scan_en`` is held at 0,
so the flop never captures its scan input, but the constraints carry no
exception for it, and one needs a proof before it may. The bit-slice report
passes too (2,111 of 2,111 registers inside their slices).
