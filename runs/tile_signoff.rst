Tile sign-off: first whole run
==============================

The routed tile was run through the whole sign-off (``signoff run
signoff/dot_tile.toml -j 7 --record``), on ``build/dot_tile/6_final.odb``
and ``6_final.gds`` and the functional and shift SDC files as committed. The
verdict is OPEN: 25 checks pass and only ``gatesim`` fails, which is on the
pending list. The run took 8 minutes and wrote the first ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 64 s
   PASS  clocks       10 of 10 items passed, 248 s
   PASS  lvs          7 of 7 items passed, 88 s
   PASS  drc          3 of 3 items passed, 461 s
   OPEN  gatesim      0 of 22 items passed, 400 s
   SIGNOFF OPEN dot_tile (not signed off): 25 passed; open: gatesim; ...

============================== ============ ============ ============
figure                         SS           TT           FF
============================== ============ ============ ============
setup slack, func (ps)         +36.1        +158.0       +223.0
hold slack, func (ps)          +20.5        +9.6         +2.8
setup slack, shift (ps)        +5,261.5     +5,483.4     +5,597.8
hold slack, shift (ps)         +20.5        +9.6         +2.8
mean clock arrival (ps)        223.1        168.2        136.9
port registers from the mean   9.3          7.4          6.6
(ps, limit 44.5)
============================== ============ ============ ============

Other figures of the run:

============================== ==========================================
figure                         value
============================== ==========================================
clock skew                     14.0 ps
clock pin slew at TT           25.6 ps (limit 60)
power at the workload          16.7 mW, 3.6 mW of it in the clock
static drop                    0.44% on VSS, 0.30% on VDD (limit 1%)
cells placed                   30,766 (synthesis 27,486)
cell area, utilization         4,076.3 um2, 63.4%
wire, vias                     119,720 um, 296,809
router markers, DRC markers    0, 0 (11,675 stock markers not judged)
============================== ==========================================

The worst setup and hold paths are north inputs through their hold cells
(``drain_in[288]`` and ``drain_in[164]``), whose -60 ps minimum input delay
keeps 60 ps of hop margin outside these figures. The worst internal hold
path at FF in the flow's own timing is a shift path into
``g_row[1].g_col[11].u_pe.drain[11]/SI`` at +3.9 ps, which is near the 4 to
6 ps that flat timing at the top is known to lose inside a block. The largest
drops are at the column leaves ``clock_leaf_4`` and ``clock_leaf_10``.

Two faults of the flow were found on the way and fixed before this run. The
first whole run failed LVS because the GDS had been streamed with only the
technology LEF, so KLayout placed every flipped cell by a dummy outline::

   fail gds/cells: 115290 cells differ between the GDS and the database: _25621_ (INVx1_ASAP7_75t_SL) is not at its place in the GDS ...

The stream now reads the cell LEFs as well, and LVS passes. While showing that
``stream.py`` fails without the SLVT layouts, we saw that KLayout drops the
message of ``sys.exit(text)`` and exits with 0, so a broken stream would
have passed make. The script now writes the message and exits with 1::

   stream.py: 52 cells wrong, first FILLERxp5_ASAP7_75t_SL has no layout

``gatesim`` fails in the same way on the synthesized and the final netlist.
From the random starts seed2 and seed3 and from all ones, every run stops at
time 0, before reset, on an immediate assertion in ``dot_block_sequencer``,
which the top bench simulates as RTL. From seed1 every run passes. The
assertion needs a reset guard in the top's RTL, so the row in
``signoff/pending`` stays until that is changed. The bench (14 of 14),
coverage and mutants (30 of 30 caught, 17 of 20 in control logic) pass.

The run judged what ``signoff/dot_tile.toml`` lists. Not checked: the DRC
deck ran on 36 of the die's 70 windows, and flat timing with the top is left
to the top level. The RTL of the top was being edited while the run took
place, so the gatesim line number of the assertion moved between runs.
