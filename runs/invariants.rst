Design invariants bound from the testbench
==========================================

The eight internal assertions that the RTL carried up to commit 383d4ba are
back as a checker in ``tb/dot_engine_invariants.sv``. The RTL is untouched.
Five small checker modules are attached with ``bind`` to the modules whose
signals they read, and they only read. Each one waits until its module's
reset has been asserted and released, so a random start before reset
cannot fire it. In ``dot_engine`` that reset is the registered copy of
``rst_n`` that the module receives, two cycles behind the pin.

================== ===================== ========================================================
invariant          module                fires when
================== ===================== ========================================================
copy_block_bank    dot_block_sequencer   ``copy_read != 0``, ``block_read`` and ``copy_bank == block_bank``
drain_write_read   dot_drain_buffer      ``write_q`` and ``read_enable`` in one cycle
input_bank_busy    dot_input_if          ``data_beat`` while ``bank_busy[bank_q]``
drain_slots_range  dot_block_sequencer   ``slots_free_q > DRAIN_SLOTS`` (4)
ring_words_range   dot_block_sequencer   ``ring_free_q > RING_WORDS`` (64)
scale_queue_full   dot_compaction        ``sample_issue`` with ``queue_used_q == 2``
packet_queue_full  dot_output_ring       ``sample_issue`` with ``packet_used_q == PACKETS`` (7)
skid_overflow      dot_input_if          ``pin_valid`` while ``skid_valid[1]``
================== ===================== ========================================================

The two range checks also catch an underflow, since the counters wrap to
values above the limit. A failure is an immediate assertion with
``$error``. Verilator prints ``Assertion failed`` with the invariant's
name and stops the run, and ``tb/dot_engine_tb.mk`` already fails a run on
that line.

Where the checker is compiled
-----------------------------

=============================== ================================== ================
make file                       benches                            variable
=============================== ================================== ================
``tb/dot_engine_tb.mk``         top-level testbench, 11 runs       ``BENCH_CHECKS``
``tb/unit/dot_front_unit.mk``   input side, input side with array  ``FRONT_CHECKS``
``tb/unit/dot_back_unit.mk``    output side (Verilator)            ``BACK_CHECKS``
=============================== ================================== ================

The Icarus build of the output side (``unit-back-icarus``) leaves it out,
because Icarus 13 stops with a syntax error at ``bind``. The tile and
scaling lane benches hold none of the five modules.

The checker is not in the bench list of ``design.json``, and that file is
unchanged. The sign-off command's ``design`` check fails a bench whose files
reach inside the design, and it counts every ``bind`` as such a place
(``signoff help function``, section "design": the bench "doesn't ... reach
inside dut"). Listing the file there would therefore fail the top's
``design`` check. That is our reading of the check, which was not run. The
sign-off ``bench`` and ``gatesim`` runs do not run the checker.

Netlist runs
------------

The binds name only the five submodules. The synthesized and final netlists
of the top are flat, with ``dot_engine`` as their one module, so a bench
built around a netlist has no instance to bind to and the checker
elaborates to nothing. That holds too when the RTL is compiled next to the
netlist, as the sign-off gate-level runs do, because the RTL submodules are
then defined but never instantiated. To make a wrong signal name fail
rather than become an implicit net, the binds are compiled under
```default_nettype none``.

We elaborated the top-level testbench with the checker around each netlist,
using port-only models of the ASAP7 cells written by Yosys from the TT
Liberty files (``read_liberty -lib``, ``write_verilog -blackboxes``, into
``build/bench_inv/netlist/cell_stubs.v``). ``[RTL]`` stands for the other
RTL files, which follow the netlist as in the sign-off runs:

.. code-block:: sh

   verilator --lint-only --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
     --top-module dot_engine_tb rtl/dot_pkg.sv NETLIST [RTL] cell_stubs.v macros/*.sv \
     rtl/dot_clock_gate.sv rtl/dot_pe.sv rtl/dot_tile.sv \
     tb/dot_engine_tb_pkg.sv tb/dot_engine_tb.sv tb/dot_engine_invariants.sv

============================================== ======
netlist                                        result
============================================== ======
``build/dot_engine/1_synth.v``                 pass
``build/dot_engine/1_synth.v`` with the RTL    pass
``build/dot_engine/6_final.v`` with the RTL    pass
``1_synth.v`` and a bind into ``dot_engine``   fail
============================================== ======

The last row is the control. A bind into the netlist's own top that reads
``sample_issue`` and ``queue_used_q`` stops elaboration::

   %Error: build/bench_inv/netlist/bind_top.sv:2:92: Signal definition not found, and implicit disabled with `default_nettype: 'sample_issue'

This was elaboration only. No gate-level simulation was run.

Runs without faults
-------------------

Every bench passes with the checker compiled in, and no invariant fires.

=================================================== ==========================
command                                             result
=================================================== ==========================
``make -f tb/dot_engine_tb.mk dot_engine_tb_run``   11 of 11 pass, 11.9 s
``make -f tb/unit/dot_front_unit.mk unit-front``    input and array PASS
``make -f tb/unit/dot_back_unit.mk unit-back``      5 of 5 PASS
=================================================== ==========================

Each was run with ``BENCH_DIR``, ``FRONT_BUILD`` or ``BACK_BUILD`` under
``build/bench_inv``. The output side bench already starts from random
register values (``+verilator+rand+reset+2``). The top bench was also run
from random starts (``workload`` and ``reset``, seeds 1 to 3), and all six
runs pass. A copy of the checker with the reset wait removed fires on the
first clock edge of two of the three ``workload`` runs, before reset has
reached the sequencer::

   [445] %Error: invariants_unarmed.sv:57: Assertion failed in dot_engine_tb.dut.u_block_sequencer.u_invariants.drain_slots_range: invariant drain_slots_range: 7 free drain slots of 4

Planted faults
--------------

Each invariant was shown to fire on a fault planted in a unit bench with
``+fault=NAME``. A fault is either a stimulus that breaks the rule that the
bench's model of the neighbouring block keeps, or a ``force`` on one
signal. The make targets ``unit-front-faults`` and ``unit-back-faults`` run
them, and a run passes only if the first assertion to fail names its
invariant.

================== ================= ===============================================================
fault              bench             plant
================== ================= ===============================================================
copy_block_bank    dot_front_array   ``u_sequencer.copy_bank`` forced to ``block_bank`` at the first
                                     copy read during a block
input_bank_busy    dot_front_array   ``u_input_if.bank_free`` forced high once both banks are busy
skid_overflow      dot_front_array   ``u_input_if.ready_q`` forced high once a header waits for a bank
drain_slots_range  dot_front_array   the output side model releases a slot that was never taken
ring_words_range   dot_front_array   the output side model releases a ring word that was never taken
drain_write_read   dot_back          ``u_compaction.write_busy`` forced low
scale_queue_full   dot_back          ``sample_issue`` forced high for three cycles
packet_queue_full  dot_back          test ``small``, the sequencer model ignores the ring space and
                                     the sink never takes a beat
================== ================= ===============================================================

.. code-block:: sh

   make -f tb/unit/dot_front_unit.mk unit-front-faults FRONT_BUILD=build/bench_inv/front
   make -f tb/unit/dot_back_unit.mk unit-back-faults BACK_BUILD=build/bench_inv/back

Both pass. The first failing line of each run::

   [5705] %Error: dot_engine_invariants.sv:55: Assertion failed in dot_front_array_tb.u_sequencer.u_invariants.copy_block_bank: invariant copy_block_bank: copy and block reads of bank 0 in one cycle
   [5695] %Error: dot_engine_invariants.sv:25: Assertion failed in dot_front_array_tb.u_input_if.u_invariants.input_bank_busy: invariant input_bank_busy: sample beat for bank 0 while the array holds it
   [5705] %Error: dot_engine_invariants.sv:27: Assertion failed in dot_front_array_tb.u_input_if.u_invariants.skid_overflow: invariant skid_overflow: beat taken with both skid entries full
   [325] %Error: dot_engine_invariants.sv:57: Assertion failed in dot_front_array_tb.u_sequencer.u_invariants.drain_slots_range: invariant drain_slots_range: 5 free drain slots of 4
   [325] %Error: dot_engine_invariants.sv:59: Assertion failed in dot_front_array_tb.u_sequencer.u_invariants.ring_words_range: invariant ring_words_range: 65 free ring words of 64
   [13295] %Error: dot_engine_invariants.sv:81: Assertion failed in dot_back_tb.u_drain_buffer.u_invariants.drain_write_read: invariant drain_write_read: compaction read in a drain write cycle
   [305] %Error: dot_engine_invariants.sv:103: Assertion failed in dot_back_tb.u_compaction.u_invariants.scale_queue_full: invariant scale_queue_full: sample issued with two samples queued
   [9065] %Error: dot_engine_invariants.sv:128: Assertion failed in dot_back_tb.u_ring.u_invariants.packet_queue_full: invariant packet_queue_full: sample issued with 7 packets queued

To see the fault targets fail, both benches were built again without the
checker (``FRONT_CHECKS=`` and ``BACK_CHECKS=``, in ``build/bench_inv/front_nochk``
and ``back_nochk``). All eight targets then fail. The benches' own checks
see six of the faults later, as wrong data, and miss the two extra
releases:

================== ======================================================
fault              bench without the checker
================== ======================================================
copy_block_bank    FAIL, 189 errors from ``scale beat 0 wrong``
input_bank_busy    FAIL, 6157 errors from a wrong G(26,0)
skid_overflow      FAIL, 4784 errors from ``in_error on a well-formed stream``
drain_slots_range  PASS
ring_words_range   PASS
drain_write_read   FAIL, 14 errors from packet 4 word 29
scale_queue_full   FAIL, 833 errors from a wrong tag in packet 1
packet_queue_full  FAIL, timeout with 0 of 16 packets (the fault stalls the sink)
================== ======================================================

What was not done
-----------------

The sign-off command's runs do not include the checker, for the reason
given above. It could reach them as an ``[[extra_bench]]`` in
``signoff/dot_engine.toml`` with the same top, runs and files plus the
checker, which the coverage check builds on the RTL. Extra benches are not
run at a release, and on the flat design that the mutants check simulates
the binds find no instance. That was not tried. The checker was not run in
a gate-level simulation, and the Icarus build has no checker. The unit
bench faults use seed 1 only.

After these runs the checkers took their reset flag from one shared module
(commit b2b3748), so the line numbers quoted above are those of the earlier
file. The fault targets were run again on the committed checker
(``unit-front-faults``, ``unit-back-faults``), and each of the eight faults
fired its own invariant first, with the same messages. CI's invariants step
passed on a clean checkout of bc2235b.
