dot_engine: placed timing
=========================

The first placement of the top missed setup by 361.5 ps at SS with 7,591
failing endpoints. We took it to +10.2 ps in six placements of the same
floorplan (die 164.16 x 495.45 um), judging each run by its worst paths
grouped by unit (``reports/3_place_setup_groups.rpt``). Timing is at SS with
5% OCV, 27 ps setup uncertainty, scan flops and clock gates, on ideal clocks.
Runs r1 and r2 used the tile's placed views, r3 to r6 the views of the
routed tile written at 11:30 (scan_en setup 449 ps, clock tree 146 ps at
SS).

Causes and fixes
----------------

*Scan enable.* 7,474 endpoints were ``scan_en`` timed in the functional mode.
Both functional SDCs now hold it at 0 by case analysis and the shift SDCs
leave it free. The flow lifts the case again with 100 ps of input delay, so
that hold repair sees the shift paths. That alone still left the tiles'
``scan_en`` pins short by up to 495 ps (r4), because the routed tile asks for
the pin 449 ps of setup plus 146 ps of clock tree ahead of the edge, which
no path from the port meets in one 889 ps cycle. The flow therefore times
``scan_en`` as shift uses it, 11 cycles for setup and hold at the same edge.
A separate buffer for the tile pins (r2, r3, r5) helped but did not close
it. Sign-off does not see these paths in the functional mode, and the shift
mode meets them by 4.2 ns.

*Scale table lookup.* The table select drove 1,024 mux inputs from the
compaction. The compaction now hands out the indices three cycles ahead of
the pair. Each table registers its own copy of them, picks its three scales,
and passes them on only when it was the table looked up, so the last stage
is an OR beside the lanes. The first version picked the table with a select
from one register (r1) and missed by 343 ps after legalization, with the
select buffered through four BUFx2 and the mux placed in the north band.
A register for the scale beats (r2 to r6) went with it. Without that
register and with the select (r4) the last stage missed by 86 ps again. The
tables land in the west band in every run, where the placer finds room.

*Lane.* The 22 x 8 partial products missed by 167 ps. The lane now takes
four 22 x 4 products and adds them as a balanced tree in the next stage,
with ``LANE_LATENCY`` still 6. No lane path fails in r6.

*Merged copies.* Synthesis had merged the two feeders' valid lines and the
reset copies into single flops serving opposite ends of the die. The
synthesis settings now keep 73 such flops, and the netlist carries all of
them (16 and 15 valid flops, ``reset_input_q``, ``reset_output_q`` and eight
``reset_tile_q``, 32 lookup registers).

*Paths that placement moved.* Each run brought another cross-die path up,
which the next run fixed at its cause:

* ``block_address`` to itself (-81.8 ps): the bank address flop was pulled
  to the SRAMs, 400 um from the block control. The bank address now leaves
  on a counter of its own, and a twin counter times the blocks.
* ``reset_pin_q`` to ``out_valid`` (-99.1 ps, r1): the register sat at the
  north end beside ``in_ready``. It is now placed beside the ``rst_n`` pin.
* ``table_next_q`` to ``sample_tag`` (-146.0 ps, r5): the sample descriptor
  was loaded on ``issue`` 400 um away. It now loads every cycle, since it is
  read only with ``sample_issue``.
* ``slot_release`` into ``slots_free_q`` (-73.0 ps, r5): a combinational
  release from the compaction. The sequencer registers the slot, table and
  ring releases, which frees each a cycle later.
* Top chain ends to ``scan_out`` (-10.8 ps): each top chain now starts and
  ends on the flops nearest to its ports below the SRAM stack.

Report lines of r6::

   [INFO FLW-0080] stitched 8040 flops into 8 chains of 1005, 1005, 1005, 1005, 1005, 1005, 1005, 1005
   [INFO FLW-0083] every endpoint constrained but 512 tied-off macro inputs
   stage 3_place
   setup wns 10.2 ps, tns 0.0 ps (SS)
   hold wns -17.0 ps (FF)

With the SDC files as committed, on the same database::

   constraints/dot_engine_func.sdc   setup wns 10.2 ps, tns 0.0 ps (SS), hold wns -17.0 ps (FF)
   constraints/dot_engine_shift.sdc  setup wns 4222.3 ps, tns 0.0 ps (SS), hold wns -17.0 ps (FF)

Runs
----

===== ========================================= ======== ========== ======== =========
run   change                                    WNS ps   TNS ps     failing  hold ps
===== ========================================= ======== ========== ======== =========
first first placement                           -361.5   -1,334,725 7,591    -8.8
r1    case analysis, keeps, lookup and lane     -342.9   -14,126    445      -7.1
      pipelines, block address twin
r2    scale beat register, ``reset_pin_q``      +9.5     0          0        -12.5
      beside its pin, tile ``scan_en`` branch
r3    r2 with the routed tile's views           -1.0     -9.3       14       -17.0
r4    r3 without the scale beat register        -495.5   -3,292     15       -17.1
r5    r3, table pick by OR                      -146.0   -11,712    399      -17.1
r6    r5, descriptor, releases, chain ends,     +10.2    0          0        -17.0
      ``scan_en`` timed as shift
===== ========================================= ======== ========== ======== =========

================================= =============== ===============
figure                            first placement r6
================================= =============== ===============
flops                             7,674           8,040
placed cells                      37,877          37,331
cell area (um2)                   5,578.4         5,588.1
SLVT share                        17.4%           17.8%
utilization as defined            40.5%           41.8%
placement, make time              5 min 20 s      5 min 5 s
================================= =============== ===============

The hold misses are tile 7's ``drain_out`` into the drain registers and
the registers into the drain macros' write pins, up to 17 ps at FF on ideal
clocks. Hold repair after the clock tree covers them, with the room left in
front of the SRAM pins.

What failed or was not checked
------------------------------

The eight top chains hold 1,005 flops each in r6, over the floorplan check's
limit of 1,000, because the pipelines added 366 flops (the run record
"dot_engine: final placement" takes 129 of them out again). Global placement reverted
to an earlier iteration in every run (GPL-0998) and ended at about 0.22
overflow, so legalization moves cells, and the worst path changed from run
to run. r6 is one placement, not a spread of seeds. No clock tree, routing
or hold repair was run at the top. The tile's views changed again at 12:05
(clock tree 196 ps at SS), after these runs.
