Release 1.4
===========

Release 1.4 is commit a6ff846. It is release 1.3 with a register branch for
each band of the top's registers, the tile leads and the branches set again
in the ECO on extracted wires, and the touch-up's two new steps (run record
"dot_engine: a register branch for each band").

It was built in a clean clone of main, with ``build`` a link to a folder
under ``/var/cache`` and an empty HOME:

.. code-block:: sh

   env -i HOME=/tmp/emptyhome7 PATH=$PATH make signoff

Before the first run, the tile's folder and the top's copies of the SRAM
and tile views were copied in from the clone of release 1.3. The tile's
stage scripts have not changed since release 1.2, and its stamps matched,
so ``make`` reused the tile of release 1.2 and only streamed its GDS again.

#. At 2fba870 ``make signoff`` built the top from synthesis (its setup file
   had changed) through the ECO. The clone was moved to e316e21, whose only
   change was the touch-up's fallback for RSZ-0074, before that stage
   began. The run then finished: the tile gave SIGNOFF PASS, and the top's
   sign-off failed one check, the static drop on VDD (2.032% against 2%,
   at ``clock_south_node_1_11`` above the drain buffer's SRAM). We stopped
   the own scripts.
#. At a4327b1 the touch-up moved such nodes to the supply's M9 pins. That
   run stopped at once on a Tcl error (88387be mends it), and we stopped
   the next one after two minutes to widen the rule (a6ff846).
#. At a6ff846 ``make signoff`` rebuilt the touch-up, final and GDS stages of
   the top from the ECO database of step 1 and ran sign-off on both levels
   with ``--record`` and every own script.

So this is not one uninterrupted run. The stamps show that every reused
stage had the inputs that it has at a6ff846. Sign-off ended::

   SIGNOFF PASS dot_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dot_engine (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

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
     - as in release 1.2: setup +47.9 ps, hold +6.3 ps, IR 0.44%,
       16.62 mW
   * - ``dot_engine``
     - SIGNOFF OPEN
     - goals (die area)
     - setup +8.1 ps at SS, hold +4.6 ps at FF, clock pin slew at most
       28.7 ps at TT, worst slew 0.295 ns at SS, static drop 1.98%,
       225.1 mW, 0 shorts and 0 rule violations in the routing check, DRC
       and LVS clean

At the first finish (e316e21) the top failed one check::

   FAIL  ir           1 of 2 items passed, 390 s
           fail drop/VDD: 2.032 % (at most 2), 14.2 mV at clock_south_node_1_11 (100.008, 48.87)

The router's own count after the touch-up stage was 0 markers in both
finishes. The recorded figures are in ``runs/signoff.csv``.

Own scripts
-----------

``make signoff`` ran every own script at a6ff846 and ended with
``make: *** [Makefile:200: signoff] Error 2``, because the top's
utilization script failed and the top's verdict is OPEN. The whole run took
68.8 minutes (``real 68m50.150s``). Every tile script passed again on the
tile of release 1.2. The top's:

.. list-table::
   :header-rows: 1

   * - script
     - ``dot_engine``
   * - scan shift, every chain
     - PASS, 40 chains, 7,910 flops, none off a chain
   * - four-state reset simulation
     - PASS
   * - SLVT share
     - PASS, 15.3%
   * - utilization and channels
     - FAIL: 40.6% final against 46% +/- 5 (42.3% in release 1.3);
       channels 1.13 um and empty
   * - clock insertion, skew and order
     - PASS: 583.3 ps and 79.4 ps at SS, skew 76.5 ps at FF, tile pairs
       -7.3 to -8.6 ps at SS and -5.2 to -14.4 ps at FF
   * - flat timing
     - PASS in func and shift at SS and FF: setup +6.2 ps at SS, hold
       +4.6 ps at FF, hops at least 322.0 ps of setup at SS and 76.6 ps of
       hold at FF
   * - slice report
     - PASS, 2,111 of 2,111

From the reports::

   CLOCK REPORT PASS at ss
   CLOCK REPORT PASS at ff
   FLAT TIMING PASS in func at ss
   FLAT TIMING PASS in shift at ff
   standard cells (43767)                   6533.7 um2
   utilization                               40.6%   target 46% +/- 5
   UTILIZATION FAIL: 1 figures off target

The utilization miss comes from the smaller clock tree: 2,712 fewer cells
and 278.5 um2 less than release 1.3 on the same die, which routing sized.
It is listed in ``signoff/pending``.

CI
--

``.ci/run`` passed on a clean clone of a4327b1 with an empty HOME in 16.1
minutes: 9 passed, 0 failed, the floorplan step failing as its listed known
miss. The scripts of a6ff846 differ from a4327b1's only in
``flow/top/touch.tcl``, which CI does not run.

Not done
--------

``make handoff`` was not run on these databases, so doc/integration.rst
still gives release 1.2's hand-off figures.
