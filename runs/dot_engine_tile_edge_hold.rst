dot_engine: hold across the tiles' edges
=========================================

Our flat timing of release 1.2 misses hold at FF on three paths, in both
modes, although sign-off of each level alone meets them. We timed each path
in the flat session and in the top's own session with the tile views, on the
same database at FF:

.. list-table::
   :header-rows: 1

   * - path
     - top with tile views
     - flat
     - gap
   * - ``scan_in[15]`` to ``u_tile_3`` (``acc[16]/SI`` inside)
     - +13.2 ps
     - -2.3 ps
     - 15.5 ps
   * - row feeder ``data_q[0]`` to ``u_tile_2`` (``a_data[0]`` inside)
     - +8.3 ps
     - -2.2 ps
     - 10.5 ps
   * - ``u_tile_7`` ``drain[30]`` to ``u_drain_buffer.drain_q[414]``
     - +6.5 ps
     - -0.2 ps
     - 6.7 ps

Cause
-----

The tile's Liberty views are nominal. The model writer leaves out the SDC's
5% derate, so a hold constraint at a tile input carries the tile's clock
latency (137 ps at FF) without its late derate, and a clock-to-output arc
without its early derate. The top's repairs see the tiles through these
views, and the flat timing sees about 5% of the tile's latency more on
every path that crosses a tile's edge. Release 1.1 hid this, because its
top registers were clocked late against the tiles.

Fix: hold margins at the tiles' edges
-------------------------------------

The top's hold repairs in the ECO and the touch-up stage now see 15 ps more
hold uncertainty at the tiles' clock pins and 10 ps more at the 480
registers that the tiles drive (``flow/top/margins.tcl``). Sign-off's SDC
does not change. The margins cover the gaps above with a few ps to spare.
We built it in the release clone from the release 1.2 route database, so
the tile and the top up to detailed routing are those of release 1.2.

The ECO inserted 2,434 hold buffers against 1,985 (6,120 hold cells after
the stage against 5,671). The touch-up stage's incremental route then
stopped with::

   [ERROR DRT-1231] Pin u_drain_buffer.read_data_q\[371\]/SE does not have access point

on a net that the stage had not touched, as the flat gate tree trial had on
another placement. The stage now routes every signal net again from its
guides when this happens (commit 7605626). It did so here, and the router
ended with 16 markers of its own, mostly shorts of one long net
(``net8240``) on M2 and M3 near x = 32 um in the west band. Sign-off's
routing check then found 0 shorts and 0 rule violations on the final
database, and its DRC deck and LVS passed, so we take the router's count
as its own view of pins and obstructions. We did not look into the
difference further.

Between the two builds the margins were taken out once (commit 60f0beb),
when only the router's count was known, and put back (commit ccd9f87), so
the scripts at ccd9f87 are those of the build, commit 7605626.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - top setup at SS, sign-off
     - +5.8 ps
     - +0.5 ps
   * - top hold at FF, sign-off
     - +0.9 ps
     - +5.0 ps
   * - flat hold at FF, func
     - -2.3 ps
     - +2.9 ps
   * - flat setup at SS, func
     - +5.8 ps
     - +0.5 ps
   * - top -> tile west, flat hold at FF, worst
     - -2.2 ps
     - +15.9 ps
   * - tile 7 -> top, flat hold at FF
     - -0.2 ps
     - +13.0 ps
   * - hold cells of the top
     - 5,676
     - 6,125
   * - router markers after the touch-up stage
     - 0
     - 16 (sign-off: 0)

Setup at SS is now thin, at +0.5 ps on a scale table path
(``next_index_q[1]`` to ``next_scale_q[12]``), against +5.8 ps before. We
did not look at what moved it.
