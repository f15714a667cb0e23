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
     - RELEASE_SETUP
     - 0
   * - hold at FF, final stage
     - +1.3 ps
     - -30.6 ps
     - -13.8 ps
     - RELEASE_HOLD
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
     - RELEASE_HOLDCELLS
     - 
