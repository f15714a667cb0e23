Mutants at 15 columns
=====================

Both levels ran ``signoff run ... --only lock,design,bench,mutants`` on
commit 5a1b42f. The tile is tested where it stands, through the top-level
bench with ``dut.u_tile_0`` as its instance.

========== ================ ===================== =========
level      all modules      control logic         survivors
========== ================ ===================== =========
dot_tile   passed (bar 26)  passed (bar 14 of 20) 3
dot_engine 28 of 30         passed (bar 14 of 20) 2
========== ================ ===================== =========

The tool tries each survivor for equivalence. On the top that step stopped
with an assertion inside yosys-abc (``Abc_ObjAddFanin``), so no survivor was
set aside by proof, and each is listed here with the reason that no test at
the ports can show it.

Survivors
---------

``dot_engine`` 8: the test enable of one clock gate (``u_tile_5``, PE(0,3),
product gate) stuck at 0. The RTL has no scan chains, so the test enable
only opens gates, and in functional operation it is 0. The fault is caught
on the netlist instead: with an SE pin held low, the gated flops behind it
get no clock in shift, and the scan shift simulation
(``flow/own/scan_shift.py``) reports the chain as broken. That simulation is
the test for this class.

``dot_engine`` 15: bit 26 of the drain buffer's row register stuck at 0
(column 10, bit 26 of the 32-bit sum). A sum never exceeds 2^21 in
magnitude, so bits 22 to 31 all equal the sign, and the scaling lane reads
bits 21 to 0 and bit 31 only. No input can make bit 26 visible.

``dot_tile`` 91: the reset value of ``b_valid`` stuck at 1 (PE(0,11)). A set
``b_valid`` only opens the ``b_data`` gate for one cycle after reset. The
product takes its tags from the row side (``a_valid``), so the reloaded
``b_data`` is overwritten before it is used.

``dot_tile`` 92: ``p_valid`` stuck at 1 in ``p_valid & p_last`` (PE(1,13)).
The row feeder sets ``row_last`` only together with ``row_valid``, and both
travel together, so ``p_last`` implies ``p_valid`` in every reachable state.

``dot_tile`` 93: ``b_valid`` of PE(0,0) stuck at 1. As for 91, ``b_data``
then loads every cycle, which costs power but changes no result.

What was not done
-----------------

The equivalence of the five survivors rests on the reasoning above, not on
a proof. The yosys-abc assertion is in the tool's own proof step and was not
investigated further.
