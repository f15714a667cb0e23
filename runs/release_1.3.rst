Release 1.3
===========

Release 1.3 is commit 7605626, whose stage scripts are those of ccd9f87 as
well. It is release 1.2 with one change at the top: the ECO and the
touch-up stage repair hold with margins at the tiles' edges, and the
touch-up stage falls back to a full route when the router stops on a pin
without access point (run record "dot_engine: hold across the tiles'
edges").

It was built in the clone of release 1.2. ``make signoff`` ran at 1090372,
reran the top's ECO from the release 1.2 route database and stopped in the
touch-up stage with DRT-1231. It then ran again at 7605626, which changed
only ``flow/top/touch.tcl``:

.. code-block:: sh

   env -i HOME=/tmp/emptyhome3 PATH=$PATH make signoff

That run reused every stage up to the ECO by their input stamps, rebuilt
the touch-up, final and GDS stages of the top, and ran sign-off on both
levels with ``--record`` and every own script. So the tile and the top up
to detailed routing are release 1.2's, built from RTL in a clean clone, and
none of this is one uninterrupted run. Sign-off ended::

   SIGNOFF PASS dot_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dot_engine (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   dot_engine: not SIGNOFF PASS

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
     - setup +0.5 ps at SS, hold +5.0 ps at FF, clock pin slew at most
       41.0 ps at TT, worst slew 0.2844 ns, IR 1.93%, 227.2 mW, 0 shorts
       and 0 rule violations in the routing check, DRC and LVS clean

The router's own count after the touch-up stage was 16 markers, which
sign-off's routing check and DRC deck do not find. The recorded figures
are in ``runs/signoff.csv``.

Own scripts
-----------

Every tile script passed again on the same tile database (scan, reset
simulation, SLVT share, utilization 62.7%, clock, flat timing and slices).
The top's, after 84.9 minutes for the whole second run
(``real 84m52.032s``):

.. list-table::
   :header-rows: 1

   * - script
     - ``dot_engine``
   * - scan shift, every chain
     - PASS, 40 chains
   * - four-state reset simulation
     - PASS
   * - SLVT share
     - PASS, 14.3%
   * - utilization and channels
     - PASS, 42.3% final, channels 1.13 um and empty
   * - clock insertion, skew and order
     - FAIL: 661.3 ps and 156.6 ps at SS, skew 130.8 ps at FF (insertion
       437.3 ps at FF passes); tile pairs 1 to 2, 3 to 4 and 5 to 6 lead by
       18.9, 25.1 and 16.9 ps at SS
   * - flat timing
     - PASS in func and shift at SS and FF: setup +0.5 ps at SS, hold
       +2.9 ps at FF in both modes, hops at least 77.6 ps of hold at FF
   * - slice report
     - PASS, 2,111 of 2,111

Hand-off
--------

``make handoff`` in the same clone rebuilt the top's views from these
databases (HANDOFF CHECK PASS for ``dot_engine``), reused the tile's views
of release 1.2, and gave MANIFEST PASS with 21 files, marked
``7605626abcdb-dirty`` because the run had rewritten ``runs/signoff.csv``
and a picture in the clone.

CI
--

``.ci/run`` passed on a clean clone of ccd9f87, whose stage scripts are
those of 7605626, with an empty HOME: 9 passed, 0 failed, the floorplan step
failing as its listed known miss, in 17.0 minutes.
