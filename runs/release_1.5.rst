Release 1.5
===========

Release 1.5 is commit 2f2448a. Its design, constraints and stage commands
are release 1.4's. What changed is the flow around them: the top now runs
on the library's stage scripts (placement, clock tree, global route,
detailed route, final) and on the shared stage rules of the Makefile, with
its own settings as hooks in ``flow/top/setup.tcl`` and ``flow/top/top.mk``.
Only its floorplan, ECO and touch-up are scripts of its own. The library
took over the top's chain trace (which follows each tile's chains from its
``scan_in`` pins to its ``scan_out`` pins), its endpoint check (which counts
tied-off macro inputs apart), the fallbacks for RSZ-0074 and DRT-1231 and
the count of congested gcells. The router's log capture is now closed when
the router stops. The touch-up moves its clock nodes in one pass, and the
ECO defines its branch delay cells in one place.

Before the release run, the new placement stage was run by hand on release
1.4's floorplans (both levels), the clock tree stage on its placed top and
the touch-up on its ECO database. All four databases were identical to
release 1.4's, byte for byte.

The run
-------

It was built in a clean clone of main at 2f2448a, with ``build`` a link to
an empty folder under ``/var/cache`` and an empty HOME:

.. code-block:: sh

   HOME=/tmp/home5 make signoff

This time nothing was copied in, and the run was not interrupted. It built
the tile from RTL to its views (18:12 to 18:41), the top from RTL to GDS
(18:41 to 19:49), the tile's typical view, then ran sign-off on both levels
with ``--record`` and every own script. Each stage's database was compared
with release 1.4's:

======================================================== =====================
files                                                    against release 1.4
======================================================== =====================
tile: 1_synth.v, 2_floorplan to 6_final odb, 6_final.v,  identical
6_final.gds, views (LEF, SS, FF, TT Liberty)
tile: 5_route.spef, 6_final.spef                         identical but the
                                                         date line
top: 1_synth.v, 2_floorplan to 6_final odb, 6_final.v,   identical
6_final.def, 6_final.gds
top: 5_route, 5_2_eco, 5_3_touch and 6_final spef        identical but the
                                                         date line
======================================================== =====================

Sign-off gave the same verdicts and figures as release 1.4, and
``runs/signoff.csv`` was rewritten with the same content::

   SIGNOFF PASS dot_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dot_engine (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   fail die_area_um2: 82182 (at most 80200)

The top's figures: setup +8.1 ps at SS, hold +4.6 ps at FF, clock pin slew
28.7 ps at TT, static drop 1.978% on VDD (at ``hold14997``, 5.9 um east of
the west edge above the output ring) and 1.927% on VSS (under tile 3),
225.1 mW at TT on the workload.

Own scripts
-----------

``make signoff`` ran every own script and ended at 20:34, 142 minutes after
it began, with ``make: *** [Makefile:206: signoff] Error 2``, because the
top's utilization script failed and the top's verdict is OPEN. Every report
of our own scripts is the same file as in release 1.4, byte for byte:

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
     - PASS, 15.3%
   * - utilization and channels
     - PASS
     - FAIL: 40.6% final against 46% +/- 5
   * - clock insertion, skew and order
     - PASS
     - PASS: 583.3 ps and 79.4 ps at SS, skew 76.5 ps at FF, tile pairs
       -7.3 to -8.6 ps at SS and -5.2 to -14.4 ps at FF
   * - flat timing, func and shift, SS and FF
     - PASS
     - PASS: setup +6.2 ps at SS, hold +4.6 ps at FF
   * - slice report
     - PASS, 3,036 of 3,036
     - PASS, 2,111 of 2,111

The utilization miss stays in ``signoff/pending`` with its cause (run record
"Release 1.4").

Hand-off
--------

``make handoff`` then ran in the same clone::

   HANDOFF CHECK PASS dot_tile
   HANDOFF CHECK PASS dot_engine
   HANDOFF MANIFEST PASS: 21 files, commit 2f2448adf28d, build/handoff/manifest.txt

The manifest carries no dirty mark, since sign-off's ``--record`` rewrote
``runs/signoff.csv`` with identical content. The pin and arc tables are
those of release 1.4's databases, and the integration notes now give them.

CI
--

``.ci/run`` passed on clean clones of 8bc7032 (16.5 minutes, beside the
release run) and of a3f33aa, which holds these records (13.0 minutes), each
with an empty HOME: 10 passed, 0 failed, the floorplan step failing as its
listed known miss. The new step ``stage_checks`` runs
``make check-stages-bad``, which spoils the placed top four ways (a flop off its chain, a tile chain left
out, a tile chain entered twice, a register without a path) and passed by
catching each.

Not done
--------

The die area goal and the top's utilization stay open, as in release 1.4.
``make pictures`` was not run again, since the databases are release 1.4's.
