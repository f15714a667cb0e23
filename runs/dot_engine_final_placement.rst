dot_engine: final placement
===========================

The floorplan of f1 (run record "dot_engine: floorplan utilization") met
timing with 8,040 top flops, so the eight top chains held 1,005 flops each
against the limit of 1,000. The register for the scale beats accounted for
132 of them. With the table picked by an OR, the last lookup stage had over
500 ps to spare, and the register had not kept the tables out of the west
band in any run, so we took it out (m2). The die then held the same
floorplan with the south band 0.58 um lower. Three placements decided the
rest with the tile's views of 12:05. The main build was then placed twice
more, once for new tile views and once for the RTL as committed, whose
removed assertions changed the netlist by 81 cells.

*m2.* Without the beat register the timing moved to the compaction's slot
release, which ran combinationally from the walk through a 590 ps slew on
the wire to the sequencer's capture register (-80.6 ps). The compaction now
registers the release (and its slot) before it leaves, so the wire to the
sequencer starts and ends on a flop, and the drain buffer and the sequencer
see the release a cycle later.

*m3.* The release path passed, and ``reset_pin_q`` to ``out_valid`` came
up again at -8.3 ps, with ``in_ready`` at +71 ps from the same register.
The ``rst_n`` and ``scan_en`` pins moved from the middle of tile 3 to the
middle of tile 4, about 53 um further south, which leaves the shorter wire
to ``out_valid``, whose budget is 90 ps smaller. m3 also showed
``u_output_if.read_q`` to ``out_data[203]`` at -20.5 ps, the FIFO read
select of the output interface.

*m4 and final.* m4 passed both paths (``out_valid`` +2.4 ps) and became
the main build. With the tile's views of 13:08 it came to -2.8 ps (m5), and
with the committed RTL, in the main build (``make top-place top-report``):

.. code-block:: text

   [INFO FLW-0060] cell area 5169.1 um2, south band 55.56 um, die 164.160 x 488.160 um, utilization 45.9%
   [INFO FLW-0085] reset_pin_q placed at 22.25 239.76 um
   [INFO GPL-0019] Utilization:                    76.566 %
   [INFO FLW-0080] stitched 7911 flops into 8 chains of 988, 989, 989, 989, 989, 989, 989, 989
   [INFO FLW-0083] every endpoint constrained but 512 tied-off macro inputs
   [INFO FLW-0075] 2111 feeder registers inside their slices
   stage 3_place
   setup wns -25.3 ps, tns -47.2 ps (SS)
   hold wns -34.1 ps (FF)

With the SDC files as committed::

   constraints/dot_engine_func.sdc   setup wns -25.3 ps, tns -47.2 ps (SS), hold wns -34.1 ps (FF)
   constraints/dot_engine_shift.sdc  setup wns 4558.2 ps, tns 0.0 ps (SS), hold wns -34.1 ps (FF)

Six endpoints fail. The compaction's read enable reaches the high drain
macro's CE pin 25.3 ps late (two endpoints). The compaction's cells are
spread from the south edge up to 486 um (216 um on average), so the walk
logic has 290 ps of buffered wire inside it, and the enable crosses another
112 ps of wire to the macro. The others are ``sample_issue`` into the
compaction's queue (-1.3 ps) and three lane partial products (-0.6 ps). The
other stages by their worst endpoint: lane decode +2.4 ps, sum +11.8 ps,
``out_valid`` +22.0 ps, normalize +35.3 ps, ``in_ready`` +55.6 ps, pick in
each table +58.0 ps, sample descriptor +155.3 ps, slot release into the
sequencer +183.0 ps, OR of the two tables +498.9 ps.

===== ================================ ======== ======== ======== ======== ======
run   change                           WNS ps   TNS ps   failing  hold ps  flops
===== ================================ ======== ======== ======== ======== ======
f1    floorplan at 46%                 +0.3     0        0        -34.8    8,040
m2    no beat register                 -80.6    -88.4    5        -34.9    7,908
m3    slot release registered at the   -20.5    -56.5    9        -34.6    7,911
      compaction
m4    ``rst_n`` pin level with tile 4  -2.4     -7.0     5        -34.5    7,911
m5    m4 with the views of 13:08       -2.8     -10.3    5        -34.4    7,911
final m5 with the committed RTL        -25.3    -47.2    6        -34.1    7,911
===== ================================ ======== ======== ======== ======== ======

======================================= ================ ================
figure                                  first placement  final
======================================= ================ ================
setup WNS at SS (ps)                    -361.5           -25.3
setup TNS at SS (ps)                    -1,334,725       -47.2
failing setup endpoints                 7,591            6
hold WNS at FF, ideal clock (ps)        -8.8             -34.1
die (um)                                164.160 x 495.45 164.160 x 488.16
utilization as defined                  40.5%            45.9%
placer utilization                      64.1%            76.6%
flops                                   7,674            7,911
placed cells                            37,877           38,190
cell area (um2)                         5,578.4          5,763.8
SLVT share                              17.4%            17.1%
top chains (flops)                      959 to 960       988 to 989
make time, synthesis to report (s)      about 420        382
======================================= ================ ================

The floorplan check passes every figure at both levels, the spoiled copy
misses on the four spoils it plants, and the shift SDC reads without a
warning. On m5 the check first reported chain 39 as ending at
``out_data[134]``. A flop of the output interface drives both that port
and, through a longer buffered wire, the next flop's SI, and the trace took
the nearer port as the chain's end. The trace now ends a chain only at a
``scan_out`` port, and it then finds all 7,911 flops in eight chains, each
ending at its own port. ``signoff run signoff/dot_engine.toml --early
build/dot_engine/3_place.odb`` gives SIGNOFF PARTIAL with lock, placement,
exceptions, constrained and sdc passing (20 of 20 sdc items, 52,663 timed
endpoints). Its one note is that ``design.json`` names the shift SDC as its
flow SDC, which the main mode does not list. ``--only
lock,design,bench,mutants`` passed on the RTL of m4, with the two survivors
it had before (a tile clock gate's test enable and one drain register bit).

The first placement ran on four threads, the final one on six. The
first placement's hold figure was timed with the placed tile's views,
the final one with the routed tile's, whose north inputs carry hold cells.
The 657 misses are tile 7's ``drain_out`` into the drain registers (480
endpoints, -34.1 ps), the tiles' chain ends straight to their ``scan_out``
ports (24, -17.5 ps), the drain registers into the drain macros, and
``scan_in`` into the first flop of the top chains that now start by their
ports (under 1 ps). Hold repair after the clock tree is left to cover
them.

Not checked: the clock tree, hold repair and routing of the top, and how a
placement at 77% in the rows takes them. The results differ from run to
run with any change, even one that leaves the logic as it was, since global
placement reverts to an earlier iteration every time (GPL-0998). m5 and the
final run differ only by assertions and comments in the RTL, which changed
names and ABC's choices, and their worst paths differ by 22 ps, so the last
25 ps are not a margin. The read
enable of the compaction into the drain macros is the path to watch. It
could leave on a register only if the drain buffer told the compaction of
its writes a cycle ahead.
