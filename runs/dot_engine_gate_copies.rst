dot_engine: clock gate copies and the ECO's margins
===================================================

Release 1.0 missed setup at SS by 29.8 ps on four paths from ``out_ready``.
Three ended at the enables of the output interface's clock gates and one at
``u_output_if.used_q[0]``::

   fail setup/func/SS: -0.029834 ns (at least 0), out_ready to
   u_output_if.g_entry[1].u_gate.u_icg/ENA; 5 of 21968 endpoints miss

``out_ready``'s budget counts from a register near the mean clock arrival
(692 ps at SS with the late derate), but each gate was clocked at 444 ps.
Each of the three gates drives 272 or 273 registers through a tree of its
own, and that tree took 250 ps. The same build had two pins over the clock
slew limit at TT (80.6 ps at ``u_drain_buffer.drain_q[79]``, 96 um from its
leaf buffer) and five over the 0.32 ns slew limit at SS.

Changes
-------

#. Clock gate copies. A gate with more than 24 registers gets its tree as
   before, and then the node above each leaf buffer is replaced by a copy
   of the gate on the same enable and ``scan_en``. The tree's top takes the
   gate's clock, and the original gate becomes the first copy. Each copy
   sees the clock one leaf buffer ahead of its registers. Fourteen gates
   are copied, which gives 478 gates in all (log line FLW-0098). The trim
   pass runs after the copies are made and puts each leaf's trims in front
   of its copy.
#. Far registers. A register over 30 um from its leaf buffer gets a copy
   of the leaf buffer beside it, on the same input, at the clock tree
   stage. Eight leaves were split (FLW-0103).
#. ECO. Slow clock pins get a copy of their leaf driver beside them
   instead of a buffer in series. Design rules are repaired 20% below the
   slew limit. Hold cells on failing setup paths that keep 10 ps of hold
   slack at FF without them are taken off. Setup is repaired to +10 ps and
   hold to +10 ps, since every net is then routed again from its guides.
#. The route stage's report applies the ``scan_en`` multicycle, as the
   other stages do, so it no longer shows -780.2 ps.

#. Touch-up stage. ``touch.tcl`` (stage 5_3_touch) repairs setup and hold
   once more on the ECO's extracted parasitics, without margins, lets only
   new and resized cells move, and routes again only the nets of changed
   cells.

Trials
------

Both trials started from the placed database of release 1.0 and ran the
clock tree, global route, route, ECO and final stages.

Trial A put ICGx5 copies in place of the leaf buffers, and the ECO copied a
slow leaf's driver at 55 ps of slew at SS with a 10% slew margin. The
``out_ready`` paths to the gates improved, but a gate is weaker than a
BUFx12f on a long leaf wire. The drain buffer leaf with ``drain_q[79]``
had 122 ps of clock slew at SS, and the ECO's copy of its gate landed beside
the original, since all eight pins were slow. After routing again the clock
reached ``drain_q[79]`` at 549.9 ps at FF, and hold from tile 7 missed by
30.6 ps. Setup missed by 10.6 ps at ``used_q[1]``, behind two HB4 hold cells
(146 ps at SS) that hold no longer needed, with 65.8 ps of hold slack at FF
through them.

Trial B (commit cf763da) put the copies on the leaves' nodes and kept the
leaf buffers, and the ECO took hold cells off failing setup paths. Before
the ECO every ``out_ready`` path met setup (+1.5 ps at the worst gate,
+2.4 ps at ``used_q[0]``). After it the final stage read -9.2 ps of setup (a
row feeder gate's enable from ``feed_valid``) and -13.8 ps of hold at FF
(``drain_q[79]``, now behind the ECO's copy of its leaf buffer, whose input
wire had no parasitics while hold was repaired). Sign-off's equiv and
structure checks passed on this netlist with its 478 gates, the clock pin
slew was 44.8 ps at TT, and one pin was at 0.329 ns of slew at SS, at the
end of a 159 um net that the ECO's routing had made 14% slower. These
results gave the far-leaf split, the 20% slew margin and the ECO's repair
margins.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - trial A
     - trial B
     - release 1.1
     - limit
   * - setup at SS, final stage
     - -28.1 ps
     - -10.6 ps
     - -9.2 ps
     - +4.7 ps
     - 0
   * - hold at FF, final stage
     - +1.3 ps
     - -30.6 ps
     - -13.8 ps
     - +5.8 ps
     - 0
   * - clock gates
     - 172
     - 479
     - 478
     - 478
     - 
   * - hold cells
     - 5,597
     - 5,711
     - 5,726
     - 7,594
     - 

Release 1.1
-----------

Release 1.1 (commit 7f51aa6) was built from a clean checkout with all four
changes, and the run record "Release 1.1" has its sign-off. The clock tree
stage copied 14 gates into 478 and split 8 leaves, and the ECO found no slow
clock pin and no hold cell to take off. The ECO's second routing left
-0.6 ps of setup in a scaling lane and -12.9 ps of hold at FF on four scale
table inputs, and the touch-up stage repaired them with 6 hold buffers and
12 nets routed again::

   stage 5_3_touch
   setup wns 4.7 ps, tns 0.0 ps (SS)
   hold wns 5.8 ps (FF)

Sign-off read +4.7 ps of setup at SS and +5.8 ps of hold at FF, so the
slack check passes, and the clock pin slew is at most 30.1 ps at TT, so the
clocks check passes. The electrical check is open on one pin::

   fail slew/func/SS: 1 pins over; worst clock_register_root/A 0.3385 ns
   (at most 0.32)

That pin is the end of the root's unrepeated wire to the register root, of
about 290 um. Its slew was 264 ps in release 1.0. The ECO does not repair
clock nets, and no change here touched that wire, so the rise comes from its
routing. A repeater or a wider wire on it is the fix, and it is also the
first cause of the insertion delay.

What it cost
~~~~~~~~~~~~

The ECO's extra 5 ps of hold margin took the hold cells from 5,061 after
global route to 7,588 after the ECO (5,597 in release 1.0). The top's
flops came out at 639.0 to 791.2 ps at SS after routing, against 574.6 to
707.4 ps at the clock tree stage. That is a larger move than in release 1.0
(618.5 to 727.5 against 587.6 to 693.0), and we did not find its cause. The
far-leaf copies also made their registers later at the clock tree stage
(the latest top flop at 707.4 ps against 684.6 ps in trial B), because
each copy's input now runs the long wire. Insertion and skew are worse than
in release 1.0 (see "Release 1.1").

After the release we tried a wider wire on the root's net, on a copy of the
release's touch-up database. The net got a rule of 0.096 um width and
0.064 um spacing on M6 and M7, and only that net was routed again. The pin
came out worse, with 441.9 ps of slew against 338.5 ps and the clock at the
register root 33.9 ps later at SS, and hold at FF fell to -26.5 ps. We did
not look at where the router took the wide wire, so the trial says nothing
yet about a wide wire on the same path. Nothing of it was committed. The
repeater remains to try.
