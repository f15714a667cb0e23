The packer's closing flush in the netlist
=========================================

When the last result of a sample is the second value of a pair whose first
value fills lane 15, the packer sets ``flush_q``, and in the next cycle it
writes the spilled word and clears ``lane_q`` (``if (flush_q) begin`` in
``rtl/dot_output_packer.sv``). At 15 columns no sample ends that way, which
is why the branch is excluded from coverage (run record "Line and branch
coverage at both levels"). We checked whether synthesis removes it. It does
not. The flush register and the logic it drives are in both netlists of the
top.

Whole engine
------------

``build/dot_engine/1_synth.v`` was written from the committed RTL with the
committed synthesis settings. The sha256 that the flow keeps in
``build/dot_engine/hash/1_synth`` equals the one of those files at HEAD
(``60948b8f...``). The check reads that netlist and the final one:

.. code-block:: sh

   python3 tests/packer_flush.py build/dot_engine/1_synth.v
   python3 tests/packer_flush.py build/dot_engine/6_final.v

Both exit with 1::

   netlist build/dot_engine/1_synth.v: 32823 instances
   register u_output_packer.flush_q: DFFHQNx1_ASAP7_75t_L, D net _10160_, QN net _01052_ with 6 cell loads and 0 assigns
     load OA21x2_ASAP7_75t_L _35097_ pin B
     load OAI21x1_ASAP7_75t_L _35107_ pin B
     load OAI21x1_ASAP7_75t_L _48893_ pin B
     load AO221x1_ASAP7_75t_SL _48894_ pin A1
     load NAND2x1_ASAP7_75t_L _48895_ pin A
     load AND5x1_ASAP7_75t_L _48904_ pin A
   flush logic PRESENT

In ``6_final.v`` the register is a scan flop (``SDFHx1_ASAP7_75t_L``) with
the same six loads and a hold buffer. The instance count of the synthesized
netlist, 32823, is the total of the synthesis report, so the script read
every instance.

The flop's input is ``result0_valid & result_last & spill``, taken from the
scale lanes' output registers and the packer's lane pointer. None of these
is constant. That the three are never high together at 15 columns follows
from the order in which the compaction pairs the values, over many cycles.
The synthesis script removes logic that is constant by its structure, and
it has no step that proves a combination of register values unreachable,
so the branch stays.

Packer alone
------------

The packer was also synthesized by itself with ``flow/lib/synth.tcl`` and a
setup that sources ``flow/top/setup.tcl`` and then sets the design and
empties the keep and black-box lists, which name parts of ``dot_engine``.
In isolation its inputs are free, so the flush is reachable and must stay.
At ``COLUMNS = 16`` (a copy of ``dot_pkg.sv`` under ``build/packer_flush``)
the netlist is byte for byte the same, because the packer does not use
``COLUMNS``. As a control that the check can pass, a wrapper ties
``result1_valid`` low, so that no pair can spill, and there the register is
removed. The setup, ``build/packer_flush/setup.tcl``, reads:

.. code-block:: tcl

   source flow/top/setup.tcl
   set design $::env(PACKER_TOP)
   set synth_keep_registers {}
   set synth_blackboxes {}
   set synth_blackbox_views {}

.. code-block:: sh

   BUILD_DIR=build/packer_flush/alone LEVEL_SETUP=build/packer_flush/setup.tcl \
     PACKER_TOP=dot_output_packer RTL_FILES="rtl/dot_pkg.sv rtl/dot_clock_gate.sv rtl/dot_output_packer.sv" \
     yosys -c flow/lib/synth.tcl
   python3 tests/packer_flush.py build/packer_flush/alone/1_synth.v --register flush_q

========================= ====== ===== ========= =============
netlist                   cells  flops flush_q   check
========================= ====== ===== ========= =============
packer, 15 columns        1563   251   present   fails (1)
packer, 16 columns        1563   251   present   fails (1)
packer, no second value   1364   250   absent    passes (0)
engine ``1_synth.v``      32823  7911  present   fails (1)
engine ``6_final.v``      45489        present   fails (1)
========================= ====== ===== ========= =============

The 199 cells that the control loses are the flush and every path of the
second value, so they do not measure the flush alone.

The check
---------

``tests/packer_flush.py`` looks up the flop instance named after the
register (``u_output_packer.flush_q`` by default, ``--register`` for another
name) and lists what its output drives. The lane pointer ``lane_q[0]`` of
the same instance must be there, since it exists whatever the flush does.
Without it the names are not the ones looked for, and the check cannot
judge.

==== ===================================================================
exit meaning
==== ===================================================================
0    flush register absent, lane pointer present
1    flush register present, with its loads listed
2    no netlist, no instance, no lane pointer, or a flop without Q or QN
==== ===================================================================

Exit 2 was seen on a missing file, on ``build/dot_tile/1_synth.v``, and on
the packer's own netlist read with the default register name.

The change that followed
------------------------

Because synthesis keeps it, the flush is now built only where the array
width needs it (``rtl/dot_output_packer.sv``). At ``COLUMNS = 15`` the
register is replaced by a constant low, so ``flush_q`` and the logic that
only it drives leave the netlist, and at any other width the packer is as
before. This report is the reason for that change to the frozen RTL. The
top bench passed all 11 runs on the changed RTL
(``make -f tb/dot_engine_tb.mk dot_engine_tb_run``), and the check on the
top netlist synthesized from it now passes:

.. code-block:: text

   netlist build/dot_engine/1_synth.v: 32872 instances
   register u_output_packer.flush_q: absent (u_output_packer.lane_q[0] is a DFFHQNx1_ASAP7_75t_L)
   flush logic REMOVED

The synthesis report counts 7,910 flops against 7,911 before. The branch
``if (flush_q) begin`` is still in the text, but the simulator drops it as
code that a constant switches off, so the coverage check counted no point
there and failed the exclusion ("this exclusion matches 0 points"). The
exclusion was removed, and coverage passes without it
(``signoff run signoff/dot_engine.toml --only coverage``: 3 of 3 items, with
the note that one point in code that constants switch off is not counted).

What was not done
-----------------

The engine was not synthesized at 16 columns, because the logic is already
kept at 15. No formal proof was run that the flush is unreachable at 15
columns. The size of the logic that only the flush uses was not measured,
since its six loads also serve other paths. The script has no make target,
and CI does not run it. The figures of the change above come from the
synthesis of a trial build of the new floorplan, whose synthesis inputs
are the committed RTL and settings.
