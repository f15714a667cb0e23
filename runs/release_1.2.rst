Release 1.2
===========

Release 1.2 is commit b32349b. Its databases were built in a clean clone of
main, with ``build`` a link to an empty folder under ``/var/cache`` and an
empty HOME:

.. code-block:: sh

   env -i HOME=/tmp/emptyhome3 PATH=$PATH make signoff

``make signoff`` first ran at 0490cae and built the tile from RTL and the
top through placement. We stopped it when the top's clock tree stage began,
moved the clone to b32349b, whose only change to a stage input was
``flow/top/clock.tcl`` (the flat gate tree), and ran ``make signoff`` again.
Every stage compares the sha256 of its inputs, so the second run reused the
tile and the top's synthesis, floorplan and placement, built the top from
its clock tree stage to GDS, and ran sign-off on both levels with
``--record`` and every own script, in 121.3 minutes (``real 121m19.589s``).
So this is not one uninterrupted run from an empty folder, and the stamps
show that the reused stages had the inputs they would have had at b32349b.
Sign-off ended::

   SIGNOFF PASS dot_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dot_engine (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   dot_engine: not SIGNOFF PASS

What changed since release 1.1:

* the tile's north inputs keep 25 ps of hold margin instead of 60 ps (run
  record "dot_tile: hold margin on the north inputs");
* the register root's wire has repeaters, and the copied clock gates join
  the tree over the gates directly (run record "dot_engine: the register
  root's wire and the flat gate tree");
* the detailed route and its marker count, the ECO's route check, the
  reading of a stage's SPEF and the copy of a clock driver are procs of the
  library, which the stages share.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - open
     - main figures
   * - ``dot_tile``
     - SIGNOFF PASS
     - none
     - setup +47.9 ps, hold +6.3 ps, IR 0.44%, 16.62 mW, die 6,666 um2
   * - ``dot_engine``
     - SIGNOFF OPEN
     - goals (die area)
     - setup +5.8 ps at SS, hold +0.9 ps at FF, clock pin slew at most
       41.2 ps at TT, worst slew 0.2866 ns, IR 1.93%, 227.2 mW, die
       82,182 um2, 0 router markers

The top's electrical check now passes, so the die area goal is the only
item open, and it stays in ``signoff/pending`` after three attempts. The
recorded figures are in ``runs/signoff.csv``. Hold at FF on the top is thin
(+0.9 ps, in the flow's report as well).

Own scripts
-----------

``make -k own`` ran on the final netlists and SPEF of both levels.

.. list-table::
   :header-rows: 1

   * - script
     - ``dot_tile``
     - ``dot_engine``
   * - scan shift, every chain
     - PASS, 4 chains
     - PASS, 40 chains
   * - four-state reset simulation
     - PASS
     - PASS
   * - SLVT share
     - PASS, 16.8%
     - PASS, 14.4%
   * - utilization and channels
     - PASS, 62.7% final against 58% +/- 5
     - PASS, 42.0% final, channels 1.13 um and empty
   * - clock insertion, skew and order
     - PASS at SS and FF (235.9 ps and 15.3 ps at SS)
     - FAIL: 663.9 ps and 159.1 ps at SS, skew 132.9 ps at FF (insertion
       440.9 ps at FF passes); tile pairs 1 to 2, 3 to 4 and 5 to 6 lead by
       18.0, 25.0 and 17.4 ps at SS
   * - flat timing
     - PASS in func and shift at SS and FF
     - FAIL at FF only, in func and shift: hold -2.3 ps at
       ``u_tile_3/g_row[1].g_col[0].u_pe.acc[16]/SI``, -2.2 ps from the
       row feeder into tiles 2 and 3 (``a_data`` inputs), -0.2 ps from
       tile 7 into ``u_drain_buffer.drain_q[414]``. At SS both modes pass
       (setup +5.8 ps, hold +18.3 ps).
   * - slice report
     - PASS, 3,036 of 3,036
     - PASS, 2,111 of 2,111

Against release 1.1 the top's latest sink moved from 803.4 to 663.9 ps at
SS and the skew from 259.9 to 159.1 ps, and the flat port misses are gone
(``out_valid`` setup -28.5 ps, ``out_last`` hold -48.4 ps in release 1.1).
The tile-to-tile hops keep 78.1 ps of hold or more at FF, near the 79 ps
that the new north margin was expected to leave, and 306.3 ps of setup or
more at SS.

The new flat misses are hold at FF of 0.2 to 2.3 ps, on three paths that
we timed in full with the flat session at FF::

   scan_in[15] (port) -> u_tile_3/...acc[16]/SI             -2.3 ps
     budget from u_output_if.g_entry[0].entry_q[197]/CLK at 326.5 ps,
     capture clock at 384.5 ps
   u_row_feeder...g_row[5].g_reg.data_q[0] -> u_tile_2/...a_data[0]   -2.2 ps
     launch clock at 312.7 ps, capture clock at 387.6 ps
   u_tile_7/...drain[30] -> u_drain_buffer.drain_q[414]     -0.2 ps
     launch clock at 286.6 ps, capture clock at 461.5 ps

The top now clocks its registers about level with the tiles' (top flops
551.3 ps and tile flops 558.6 ps on average at SS in the flow's final tree
report, against 673.1 and 596.6 ps in release 1.1), so paths from the top's
registers and ports into the tiles lost the slack that a late top clock
used to give them. The drain buffer's registers are still the latest sinks,
which makes the hop from tile 7 tight as before (+5.2 ps in release 1.1).
Sign-off of each level alone passes these paths, with the tile's hold at
+6.3 ps and the top's at +0.9 ps, and the flat figures are a few ps worse.
Neither level's hold repair leaves a margin for that yet.

CI
--

``.ci/run`` passed on a clean clone of 7ba5079 (b32349b with documents
only on top) with an empty HOME: 9 passed, 0 failed, the floorplan step
failing as its listed known miss, in 13.6 minutes.
