Bit-slice reports after routing
===============================

The specification asks that every register placed by the slice scripts lies
inside its slice after routing, at both levels. We ran the slice reports on
the routed databases in ``build``, from the working tree at commit 1076c22,
with OpenROAD 26Q2:

.. code-block:: sh

   make own-slices-tile
   make own-slices-top OWN_TOP_SETUP=build/own/slices/setup_head.tcl
   make own-bad-slices OWN_TOP_SETUP=build/own/slices/setup_head.tcl
   make own-slices-picture

Each level passed, with every expected register found and none outside its
slice:

========== ============ ====== ======== ===== ======= ======= =======
level      database     slices expected found outside missing verdict
========== ============ ====== ======== ===== ======= ======= =======
dot_tile   6_final.odb  15     3,036    3,036 0       0       PASS
dot_engine 6_final.odb  31     2,111    2,111 0       0       PASS
========== ============ ====== ======== ===== ======= ======= =======

The expected registers are read from each level's synthesized netlist
(``1_synth.v``) by name. We chose the synthesized netlist over the
database's own because every scripted register keeps its synthesized name
through the flow at both levels, so a register that the flow drops or
renames shows up as missing. A register counts as inside only when its whole
cell box lies in its slice, which is stricter than the flow's own slice
reports, which judge the cell centre. For a register outside, the report
gives the distance that its box must move to lie inside.

Tile
----

The tile's core is cut into 15 column slices 9.072 um wide, each split into
the two PE rows (23.76 um each). Every slice contains all 82 north and south
pins of its column, the nearest of them 0.036 um inside an edge. A column
holds 202 registers, but synthesis merged the ``p_*`` tags of a PE with the
``a_*`` tags of the PE to its east. In 25 of the 28 pairs the ``a_*`` name
survived, and in three the ``p_*`` name did (column 10 in both rows and
column 4 in row 1), so columns 4 and 10 hold 3 and 6 registers more and
columns 5 and 11 as many less. Column 14 holds 208, because the ``p_*`` tags
of its PEs have no partner to the east:

.. code-block:: text

   slice          x0_um     x1_um     y0_um     y1_um  pins  pin_x0_um  pin_x1_um expected  found  missing  outside  status
   column_3      27.756    36.828     0.540    48.060    82     28.224     36.744      202    202        0        0  ok
   column_4      36.828    45.900     0.540    48.060    82     36.864     45.864      205    205        0        0  ok
   column_5      45.900    54.972     0.540    48.060    82     46.032     54.600      199    199        0        0  ok
   ...
   SLICE REPORT PASS: 3036 of 3036 registers inside their slices, 15 columns

Top
---

The top has a column slice above tile 0 for each of its 15 columns, from the
middle of the channel under it to the core top (14.28 um), and a row slice
beside each half tile for its 16 rows. The row slices run from the hold-cell
room in front of the input SRAMs (or from the core edge, for rows 13 to 15
below the SRAM stack) to the tile's halo. Each slice holds exactly the
registers that the plan gives it, c + 1 stages of 8 bits and the valid for
column c, and r + 1 stages and the three tags for row r:

.. code-block:: text

   slice          x0_um     y0_um     x1_um     y1_um  pin_lo_um  pin_hi_um  planned expected  found  missing  outside  status
   column_14    163.860   475.496   173.448   489.780    163.968    172.872      121      121    121        0        0  ok
   row_0         21.040   449.196    35.208   473.496    467.712    468.696       11       11     11        0        0  ok
   row_15         1.080    56.640    35.208    80.940     75.696     76.680      131      131    131        0        0  ok
   ...
   SLICE REPORT PASS: 2111 of 2111 registers inside their slices, 31 slices

The report takes the channel and the two halos from the top's settings and
first measures them in the database. At the time of the run
``flow/top/setup.tcl`` in the working tree already held uncommitted
settings for a new floorplan, and the report stopped on them::

   SLICE REPORT ERROR: tile_channel is 1.080 um in flow/top/setup.tcl, but the database has 4.008 um under u_tile_0

The recorded run therefore read the settings of the commit
(``git show 1076c22:flow/top/setup.tcl``, which is the same at 2603e69),
and these match the database. The rectangles that the report computes were
compared once with those of ``feeder_slices`` in ``flow/top/slices.tcl`` on
the same database, and all 31 agree to the nanometre.

.. image:: pictures/dot_engine_slices.png
   :width: 200
   :alt: dot_engine feeder slices, column slices along the north edge and row slices west of the tiles

Why nothing moved
-----------------

The same reports on ``3_place.odb`` and ``5_route.odb`` of both levels also
pass. A one-off comparison of the register places in ``3_place.odb`` and
``6_final.odb`` found no scripted register with another location or
orientation at either level, and all 5,147 are still FIRM. The scripts place
them FIRM before global placement, so detailed placement, the repairs and
the top's ECO work around them.

Failure tests
-------------

``make own-bad-slices`` passed. It moves one register 20 um east on a copy
of each database (``OWN_SPOIL=slice`` in ``flow/own/spoil.tcl``):

.. code-block:: text

   register                                 cell                        x_um      y_um  slice              found_in           distance_um
   g_row[0].g_col[3].u_pe.acc[5]            SDFHx1_ASAP7_75t_L        51.131    37.665  column_3.row_0     column_5.row_0        14.978  MISS
   SLICE REPORT FAIL: outside 1, missing 0 of 3036, slices not under their pins 0

   register                                                           cell                      x_um      y_um  slice      found_in   distance_um
   u_row_feeder.valid_q[4]                                            SDFHx1_ASAP7_75t_L      54.425   361.935  row_4      none          19.892  MISS
   SLICE REPORT FAIL: outside 1, missing 0 of 2111, slices off their planned count 0, slices not against their pins 0

Both exit with 1. A database that does not exist and a netlist given as the
database both stop with ``SLICE REPORT ERROR`` and exit 2. The following
were run once by hand on copies in ``build/own/slices``, and are not make
targets:

================================================== =========================================================
input                                              result
================================================== =========================================================
tile netlist with one extra ``acc`` register       listed as missing, column_0 MISS, exit 1
tile netlist with a flop line cut short            ERROR, cannot parse the netlist line, exit 2
the top's netlist given to the tile report         ERROR, no PE register, exit 2
top netlist with an extra ``valid_q[16]``          listed as missing, row_16 not in the database, exit 1
top netlist with an unknown feeder register        ERROR, cannot parse the register name, exit 2
top netlist without ``u_column_feeder.valid_q[3]`` column_3 MISS at 32 of 33, exit 1
settings with another ``macro_row_halo``           ERROR, the rows beside u_tile_0 end at 35.208 um, exit 2
settings with another ``input_sram_halo``          ERROR, no placement blockage in front of the SRAM, exit 2
================================================== =========================================================

Release 1.0
-----------

``make signoff`` ran both reports on the routed databases of release 1.0
(commit ad926c3, floorplan with 1.08 um channels and the banks of each group
side by side), with the settings of that commit:

.. code-block:: text

   SLICE REPORT PASS: 3036 of 3036 registers inside their slices, 15 columns
   SLICE REPORT PASS: 2111 of 2111 registers inside their slices, 31 slices

After the release the two reports moved their shared procs into
``flow/own/slice_common.tcl`` (commit b2b3748). They were run again, as
committed there, on the same release databases (``make own-slices-tile
own-slices-top``), and printed the same two lines.

``runs/pictures/dot_engine_slices.png`` is drawn from that top
(``make own-slices-picture``): 31 slices, 2,111 feeder registers, none
outside.

Not checked
-----------

A truncated database is not in the tests. On one, the report prints its
ERROR line, but OpenROAD then crashes with signal 11 while it frees the half
read database, so the exit status is 139 rather than 2. It is still a
failure. The reports check the column slice and the PE row of each tile
register, not the flop column under its own pin. ``make tile-slices`` was
not run, because its prerequisite can start the placement stage. The
report was run directly with ``BUILD_DIR`` and ``STAGE`` instead, which the
target passes, and it passed.
