Tile sign-off: first whole runs
===============================

The final build of the tile (hold margin 8 ps) was run through the whole
sign-off (``signoff run signoff/dot_tile.toml -j 7 --record``), on
``build/dot_tile/6_final.odb`` and ``6_final.gds`` and the functional and
shift SDC files as committed. The last run passes: 26 checks pass and the
rest have nothing to judge. It took 10 minutes and wrote the tile's rows of
``runs/signoff.csv``. The runs before it were OPEN on ``gatesim`` alone (see
below).

.. code-block:: text

   PASS  clocks       10 of 10 items passed, 290 s
   PASS  gatesim      22 of 22 items passed, 546 s
   PASS  drc          3 of 3 items passed, 565 s
   SIGNOFF PASS dot_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

============================== ============ ============ ============
figure                         SS           TT           FF
============================== ============ ============ ============
setup slack, func (ps)         +24.7        +150.2       +217.0
hold slack, func (ps)          +26.5        +13.8        +5.8
setup slack, shift (ps)        +5,262.6     +5,483.9     +5,598.1
hold slack, shift (ps)         +26.5        +13.8        +5.8
mean clock arrival (ps)        223.8        169.0        137.7
port registers from the mean   8.8          7.1          6.5
(ps, limit 44.5)
============================== ============ ============ ============

Other figures of the run:

============================== ==========================================
figure                         value
============================== ==========================================
clock skew                     13.5 ps
clock pin slew at TT           25.7 ps (limit 60)
power at the workload          16.7 mW, 3.6 mW of it in the clock
static drop                    0.44% on VSS, 0.30% on VDD (limit 1%)
cells placed                   31,005 (synthesis 27,486), 1,688 hold cells
cell area, utilization         4,100.7 um2, 63.8%
wire, vias                     119,803 um, 298,051
router markers, DRC markers    0, 0 (11,724 stock markers not judged)
============================== ==========================================

The worst setup and hold paths at FF are north inputs through their hold
cells (``drain_in[293]`` and ``drain_in[117]``), whose -60 ps minimum input
delay keeps 60 ps of hop margin outside these figures. The worst internal
hold path at FF in the flow's own timing is a shift path into
``g_row[1].g_col[12].u_pe.drain[11]/SI`` at +7.1 ps, which leaves the 4 to
6 ps that flat timing at the top is known to lose inside a block. The
largest drops are at the column leaves ``clock_leaf_4`` and
``clock_leaf_10``.

An earlier build with a hold margin of 5 ps passed the same checks but
``gatesim``, with 2.8 ps of hold at FF and 3.9 ps on the worst internal path:

================= ========= ========= ========= ========== ======= ========
build             setup SS  hold FF   hold TT   cell area  hold    power
                  ps        ps        ps        um2        cells   mW
================= ========= ========= ========= ========== ======= ========
margin 5          +36.1     +2.8      +9.6      4,076.3    1,449   16.66
margin 8          +24.7     +5.8      +13.8     4,100.7    1,688   16.69
================= ========= ========= ========= ========== ======= ========

Two faults of the flow were found on the way and fixed before these runs.
The first whole run failed LVS because the GDS had been streamed with only
the technology LEF, so KLayout placed every flipped cell by a dummy outline::

   fail gds/cells: 115290 cells differ between the GDS and the database: _25621_ (INVx1_ASAP7_75t_SL) is not at its place in the GDS ...

The stream now reads the cell LEFs as well, and LVS passes. While showing that
``stream.py`` fails without the SLVT layouts, we saw that KLayout drops the
message of ``sys.exit(text)`` and exits with 0, so a broken stream would
have passed make. The script now writes the message and exits with 1::

   stream.py: 52 cells wrong, first FILLERxp5_ASAP7_75t_SL has no layout

In the earlier runs ``gatesim`` failed in the same way on the synthesized
and the final netlist. From the random starts seed2 and seed3 and from all
ones, every run stopped at time 0, before reset, on an immediate assertion in
``dot_block_sequencer``, which the top bench simulates as RTL. From seed1
every run passed. Those assertions have since been taken out of the top's
RTL, and all 22 runs now pass, so the row for it in ``signoff/pending`` is
gone. The bench (14 of 14), coverage and mutants (30 of 30 caught, 17 of 20
in control logic) pass.

The run judged what ``signoff/dot_tile.toml`` lists. Not checked: the DRC
deck ran on 36 of the die's 70 windows, and flat timing with the top is left
to the top level. The bench runs on the top's RTL, which was being edited
while these runs took place, so the function checks judged the working copy
of that moment.

Rerun on the landed RTL
-----------------------

The whole run was repeated on commit ec48fa3, after the top's output ring
lost its duplicated word counter, with the tile's database and GDS unchanged
(``signoff run signoff/dot_tile.toml -j 8``). It gave the same figures and::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dot_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
