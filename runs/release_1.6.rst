Release 1.6 (run stopped in the touch-up)
=========================================

The release run of commit 1207406 did not finish: the top's touch-up
stopped with FLW-0132 on the crossing from tile 3 to tile 4, after an ECO
that left setup at -46.5 ps. There is no release 1.6, and the top has no
finished layout with the output ring repair.

Commit 1207406, against the trial build of the trimmed die,
changes the RTL once, the functional constraints once and the top's clock
tree script by a comment:

* The output ring's packet queue has eight entries. With seven, a partly
  read packet and seven 9-word packets could hold ring words at once, and
  the eighth issue wrote its tag and last-word index over the head's entry
  (specification, section Output ring). Bench run test=ring_stall fails
  before the change with ``invariant packet_queue_full: sample issued with
  7 packets queued`` and, with the error limit raised, ``last 1/1 tag
  0500/0507 (expected/got)`` on the head packet's last beat.
* ``scan_in`` gets a two-cycle setup in functional mode and keeps its hold
  at the launch edge. ``own-scan-func-tile`` and ``own-scan-func-top``
  prove on the netlists that no scan input is captured while ``scan_en`` is
  low.
* The comment above ``trim_leaves`` gives the trim target that
  ``top_trim_quantile`` 1.0 sets, which rebuilds the clock tree stage.

The tile is unchanged, and so are the floorplan and the tree's settings.

The run
-------

The machine was new, so every stage was built from RTL. The tile was built
first at 336cd84 by ``make tile`` (10:48 to 12:05), with ``build`` a link to
an empty folder under ``/var/cache``; its stage inputs are the same files
at 1207406. ``make signoff`` then ran in a clean clone of 1207406 on the
same folder. It found the tile up to date and built the top from its
floorplan, its synthesis having been run at 201644a from the same inputs.
Detailed routing was slow on this machine: the tile's took 62 minutes, and
its whole build 77 minutes against 29 in release 1.5.

An earlier start of the run at bb6f13a was stopped after a minute, during
the tile's floorplan: that commit had changed the flow library's endpoint
check, which every level's stages read, and would have rebuilt the tile.
The change was replaced by the multicycle above, and the tile's floorplan
stamp was written back with the unchanged inputs' hash and an earlier date,
so that make kept the tile. Its databases are the ones of the first build.

Stages of the top
-----------------

=========== ============ ============ ==========================================
stage       setup at SS  hold at FF   note
=========== ============ ============ ==========================================
place       -26.8 ps     -35.2 ps     34.9% synthesized utilization
cts         -36.1 ps     -1.5 ps      top flops 507.7 to 550.1 ps at SS
global      -57.4 ps     +1.8 ps      no overflow; second scaling lane's
route                                 multiplier (``u_lane1``), +0.2 ps on the
                                      trial build
route       -46.1 ps     -16.1 ps
ECO         -46.5 ps     -17.7 ps     after the reroute from guides
touch-up    stopped                   FLW-0132, tiles 3 to 4
=========== ============ ============ ==========================================

From global route on, the worst setup paths run from ``partial[1][5]`` to
``multiply_product[34]`` and ``[37]`` of the second scaling lane
(``u_scale_tables.u_lane1``), about 24 cells of the mantissa multiplier.
The trial build read +0.2 ps at global route. Synthesis gave 32,881 cells
against the trial's 32,857 (the queue's eighth entry), so the placement
differs throughout.

The ECO's lead correction set every tile crossing inside its window (tiles
3 to 4 from 15.7 and 13.9 ps to 5.1 and 12.2 ps at SS and FF) and levelled
the branch means at SS to 537.9 to 539.6 ps. Its setup repair warned
``RSZ-0075 makeBufferedNet failed`` on the multiplier's drivers and ended
with ``RSZ-0062 Unable to repair all setup violations``, its hold repair
inserted 245 hold buffers, and the reroute of every signal net from its
guides ended with no violation. Timed again on the new wires the stage
read -46.5 ps and -17.7 ps.

The touch-up then found the crossing from tile 3 to tile 4 moved by the
reroute::

   [INFO FLW-0106] u_tile_3 to u_tile_4 lead 15.3 and 20.4 ps at SS and FF: clock_tile_2_0 from BUFx8_ASAP7_75t_L to BUFx5_ASAP7_75t_L, now 5.7 and 18.1 ps
   [ERROR FLW-0132] u_tile_3 to u_tile_4: no size of clock_tile_2_0 keeps the leads inside 0.0 15.0 ps

The reroute lengthened that lead by 10.2 ps at SS and 8.2 ps at FF. No
size of the node keeps both corners inside 0 to 15 ps, because a smaller
node shortens the lead at SS more than at FF. The check did what it is for:
the build stopped rather than carry a crossing outside its window.

Sign-off of the tile
--------------------

``signoff run signoff/dot_tile.toml -j 6 --record`` ran beside the top's
detailed routing, since the tile was final, and gave the figures of
release 1.5 (``runs/signoff.csv`` unchanged)::

   SIGNOFF PASS dot_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Our own scripts on the final tile (``make -k own-tile`` with the final
netlist and SPEF) all pass: scan shift (4 chains), scan inputs in
functional mode, four-state reset, SLVT 16.8%, utilization, clock report at
SS, TT and FF (port registers -10.0, -8.0 and -7.0 ps from the mean), flat
timing in both modes at SS and FF, and 3,036 of 3,036 registers in their
slices. Those runs used the scripts of 1207406. The scan shift and scan
input scripts were refactored afterwards (ee31ca9, a helper moved into
``netlist.py``), and both passed again on the same final tile.

No layout picture was drawn, since ``make pictures`` needs the top's final
database.

Our clock report on the ECO's database
--------------------------------------

Since no final top exists, we ran ``own-clock-top`` on the ECO's netlist
and its extracted SPEF (``OWN_STAGE=5_2_eco``), flat with the final tile.
These are figures of a stage that the touch-up would still have changed:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - latest sink (at most 595 ps)
     - 615.3 ps, missed
     - 479.7 ps
     - 399.7 ps
   * - skew (at most 100 ps)
     - 108.0 ps, missed
     - 92.5 ps
     - 86.1 ps
   * - port registers against the mean (within 30 ps)
     - -21.2 to +25.8 ps
     - -28.0 to +29.5 ps
     - -31.9 to +31.1 ps, missed
   * - clock entry of tile 4 less tile 3 (0 to -15 ps)
     - -15.6 ps, missed
     - -19.1 ps, missed
     - -20.7 ps, missed

``own-timing-top`` on the same database read setup -46.5 ps in function at
SS, at ``u_scale_tables.u_lane1.multiply_product[37]``, so the ``scan_in``
paths no longer lead, and +130.2 ps at FF, +4,668.0 ps in shift at SS. Hold
read -0.8 ps at SS and -17.7 ps at FF, at ``u_input_banks.block_data[238]/SI``,
which the touch-up's hold repair would have taken up.

At FF the earliest port register is ``u_output_if.out_data[40]`` and the
latest ``u_input_if.in_data_q[48]``, the drift between the two interfaces
that the run record "dot_engine: port registers against the 30 ps window"
describes.

What it leaves open
-------------------

* The top with the output ring repair has no finished layout, so its
  sign-off, own scripts and hand-off did not run. The top's figures in the
  README stay the trial build's, which has the seven-entry queue.
* The second scaling lane's multiplier misses setup by about 46 ps on this
  placement, and the ECO cannot mend it by sizing. The placement of the
  scaling lanes decides it (run record "dot_engine: floorplan for the die
  area goal" saw -12.2 ps there on another split of the same die).
* The crossing from tile 3 to tile 4 again moved by about 10 ps in the
  ECO's reroute. Repeating the top node's legs (design review K2), so that
  the router cannot take them off the clock layers, is still untried.
* Neither the two-cycle setup from ``scan_in`` nor the port register window
  was measured on a finished top.
