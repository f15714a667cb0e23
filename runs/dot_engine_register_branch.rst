dot_engine: the register root's wire and the flat gate tree
============================================================

Release 1.1 left the top's electrical check open on one pin::

   fail slew/func/SS: 1 pins over; worst clock_register_root/A 0.3385 ns
   (at most 0.32)

and its own clock report put the latest sink at 803.4 ps and the skew at
259.9 ps at SS. The top's flops came out 64 to 84 ps later after routing
than at the clock tree stage, against 31 to 34 ps in release 1.0, and the
release record left the cause open.

Causes
------

We timed the clock path of the latest sink (``u_drain_buffer.drain_q[86]``)
on release 1.1's clock tree and final databases, at SS, with the stage
estimate and with the final SPEF, in an OpenROAD session of our own that is
not part of the flow. Two causes stood out.

The root buffer drove the register root over about 254 um of unrepeated
wire. The stage estimate, on M6's RC, gave 62 ps from ``clock_root/Y`` to
``clock_register_root/A``. Routed, the wire took 158 um of M5 and 89 um of
M7, and the same stretch took 112 ps with 338.5 ps of slew. With the
slower edge at its input the register root took 73 ps against 60 ps. Of
the 79 ps by which that sink moved from the clock tree stage to the final
one, 57 ps came from this wire and the buffer behind it.

The drain buffer's registers were reached through two trees in series.
Each copied gate kept the nodes of its own tree above its copies, hung from
the gate's leaf of the tree over the gates. For gate 71 (``u_drain_buffer``,
512 registers) the path ran from the register root through the gates' node,
four repeaters, two more nodes, then the gate's own node_3, node_2, node_1
and a repeater to the copy and the leaf buffer. Its leaves were the latest
of the top, 729.3 ps at SS at the clock tree stage of release 1.1 against
625.0 ps for the leaf at the 90th percentile.

Changes
-------

#. The register root's wire gets a BUFx24 repeater every 120 um, as the
   tile trunk has (two on the release's placement).
#. A copied gate keeps only its leaves. The node above each leaf buffer
   gives way to a copy of the gate as before, and every copy's clock pin
   joins the tree over the gates as a gate of its own. That tree then
   takes 478 clock pins and has depth 3. The change was reviewed before it
   was built (findings H1 to H6 in the design review).

Trials
------

All three trials ran the clock tree stage on release 1.1's placed database.

.. list-table::
   :header-rows: 1

   * - trial
     - top flops at SS
     - latest leaf
     - hold cells after the stage
   * - release 1.1
     - 574.6 to 707.4 ps
     - 729.3 ps
     - 4,365
   * - repeaters only
     - 593.3 to 726.2 ps
     - 
     - 4,347
   * - repeaters and flat gate tree (4 threads)
     - 512.2 to 612.4 ps
     - 613.9 ps
     - 3,261

At the stage's estimate the repeaters made the register branch about 17 ps
later, because the estimate had the unrepeated wire far too fast. The
flat gate tree took about 70 ps off the gated flops (548.8 to 478.2 ps
before the balancing against the tiles).

A third trial put the tile branch's delay buffers at the trunk's foot
instead of beside the root buffer. At the root the first delay buffer
drives the trunk's 130 um wire and makes a step of about 75 ps, at the foot
about 24 ps. The finer steps left the tiles' flops 26 ps earlier and the
top's 13 ps later than the coarse step did, which widens the spread once
routing adds its few ps to the top, so it was not kept.

The flat gate tree trial then ran on to the touch-up stage at four threads.
Global route read -1.7 ps of setup and +4.4 ps of hold, detailed route
+5.9 ps and -29.9 ps (release 1.1: -44.8 and -55.7 ps), and the ECO
+13.5 ps and -4.4 ps. Its touch-up stage stopped in detailed routing with
DRT-1231, a scan-enable pin of a row feeder register without an access
point, on a net that the stage had not touched. The release build, on
its own placement, did not meet this, but the stage has no way round it
yet.

Release 1.2
-----------

The release build (run record "Release 1.2") gave, at the final stage::

   stage 6_final
   setup wns 5.8 ps, tns 0.0 ps (SS)
   hold wns 0.9 ps (FF)

with the clock tree report (flow estimate at the clock tree stage, SPEF at
the final stage):

.. list-table::
   :header-rows: 1

   * - group at SS
     - release 1.1, clock tree stage
     - release 1.1, final
     - release 1.2, clock tree stage
     - release 1.2, final
   * - top flops
     - 574.6 to 707.4 ps
     - 639.0 to 791.2 ps
     - 512.6 to 620.4 ps
     - 509.2 to 653.9 ps
   * - tile flops (pin plus the tile's mean)
     - 577.8 to 629.9 ps
     - 551.0 to 644.9 ps
     - 541.6 to 593.7 ps
     - 513.0 to 604.0 ps
   * - tile pins
     - 354.0 to 406.1 ps
     - 327.2 to 421.1 ps
     - 318.4 to 370.5 ps
     - 289.8 to 380.8 ps

The top's mean moved 8.1 ps from the clock tree stage to the final stage
(release 1.1: 71.5 ps). The register root now sees 43.6 ps of slew at SS
after routing, and its output arrives at 182.2 ps against 192.3 ps at the
stage estimate. Sign-off's electrical check passes, with the worst slew at
0.2866 ns on a data pin, and hold cells fell from 7,594 to 5,676.

Still open
----------

The latest sinks are still the drain buffer's, and the register branch
still detours through the register root at the middle of the west band
(finding H2). The tile pins drift apart after routing as before: the steps
between pairs came out at 17.6, 25.0 and 17.1 ps at SS against 7.5 ps
planned. At global route part of the tile tree's upper net
(``clock_tile_3_0_net``, 78 um) runs on M5, outside the M6 and M7 that the
clock nets are given, and the wire-made leads came out about twice as large
as estimated in release 1.1.
