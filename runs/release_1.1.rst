Release 1.1
===========

Release 1.1 is commit 7f51aa6. Its databases were built in a clean clone of
main, with ``build`` a link to an empty folder under ``/var/cache`` and an
empty HOME. The build started at f2ecfcf with ``make tile`` and then
``make top top-tile-tt`` (98.4 minutes of wall time), and the clone was
moved to 7f51aa6 while it ran. The commits in between changed only
``flow/top`` scripts, each before its stage started, and the last one added
the touch-up stage. ``make signoff`` then ran at 7f51aa6 in the same clone:

.. code-block:: sh

   env -i HOME=/tmp/emptyhome2 PATH=$PATH make signoff

Every stage compares the sha256 of its inputs, so ``make signoff`` reran
only the new touch-up stage, the final stage and the GDS of the top, and
then ran sign-off on both levels with ``--record`` and every own script, in
68.4 minutes (``real 68m22.084s``). The
tile's stages and the top's stages up to the ECO were not rerun, which shows
that their inputs at 7f51aa6 are those they were built from. Sign-off ended::

   SIGNOFF PASS dot_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dot_engine (not signed off): 27 passed; open: electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record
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
     - setup +24.7 ps, hold +5.8 ps, 16.69 mW, die 6,666 um2
   * - ``dot_engine``
     - SIGNOFF OPEN
     - electrical (one pin), goals (die area)
     - setup +4.7 ps at SS, hold +5.8 ps at FF, clock pin slew at most
       30.1 ps, IR 1.94%, 230.2 mW, die 82,182 um2, 0 router markers

Against release 1.0 the top's slack and clocks checks now pass. The
electrical check is open on ``clock_register_root/A`` (0.3385 ns at SS,
0.3361 ns at TT, against 0.32 ns), the end of the root's unrepeated wire to
the register root. The die area goal is unchanged. Both are in
``signoff/pending``, and the verdict is OPEN because nothing failed outside
that list. The recorded figures are in ``runs/signoff.csv``.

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
     - PASS, 16.5%
     - PASS, 13.9%
   * - utilization and channels
     - FAIL, 63.4% final against 58% +/- 5
     - PASS, 43.7% final, channels 1.13 um and empty
   * - clock insertion, skew and order
     - PASS at SS and FF
     - FAIL: 803.4 ps and 259.9 ps at SS (548.5 ps and 213.0 ps at FF);
       tile pairs 1 to 2, 3 to 4 and 5 to 6 lead by 22.1, 25.5 and 15.5 ps
       at SS
   * - flat timing
     - PASS in func and shift at SS and FF
     - FAIL: setup -28.5 ps at SS in func (``out_valid``), hold -28.0 ps
       at SS and -48.4 ps at FF in func and shift
       (``u_output_if.out_last``), all at ports
   * - slice report
     - PASS, 3,036 of 3,036
     - PASS, 2,111 of 2,111

The top's clock figures are worse than in release 1.0 (739.2 ps and
184.6 ps at SS, two tile pairs over 15 ps). The routed tree moved further
from its estimate than before (run record "dot_engine: clock gate copies and
the ECO's margins"), and the flat port paths follow the spread, since their
budgets count from the mean of both levels' registers.

CI
--

``.ci/run`` passed on a clean clone of 7f51aa6 with an empty HOME: 9 passed,
0 failed, the floorplan step failing as its listed known miss, in
14.8 minutes.

Hand-off
--------

``make handoff`` ran on these databases in the same clone: HANDOFF CHECK
PASS for both levels and MANIFEST PASS with 21 files. The manifest gives
the commit as ``7f51aa6b19f6-dirty``, since the sign-off run had rewritten
``runs/signoff.csv`` and the pictures in the clone.
