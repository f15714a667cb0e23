Line and branch coverage at both levels
=======================================

The eleven runs of the top-level testbench were measured for line and branch
coverage at each level with the sign-off command:

.. code-block:: sh

   signoff run signoff/dot_tile.toml -j 4 --only coverage --out build/cov/tile
   signoff run signoff/dot_engine.toml -j 4 --only coverage --out build/cov/top

The tile is measured through the same bench, as ``dut.u_tile_0`` and its
seven siblings, and its instances count as one.

Both levels were already well above the 90% bar on the first run. The tile
reached every line and branch of ``dot_tile``, ``dot_pe`` and
``dot_clock_gate``. At the top one branch and its two lines were never
taken::

   lines     99.706 % (at least 90), 679 of 681 covered; not rtl/dot_output_packer.sv:52, rtl/dot_output_packer.sv:53
   branches  99.638 % (at least 90), 275 of 276 covered; not rtl/dot_output_packer.sv:52 (elsif)

The missed arm is the packer's closing flush, ``if (flush_q)``. It is taken
only when the last result of a sample is the second value of a pair whose
first value fills lane 15, so that the sample spills one value into a new
ring word. The last result sits in lane 0 of a word only when N(N-1)/2 is 1
more than a multiple of 16, which holds for N = 2 and N = 31. A sample of
2 vectors has a single result, and at 15 columns row 30 of a 31-vector sample
ends its second block with 15 values, so the last pair holds one value.
No sample therefore ends on a spill at 15 columns. At 16 columns the same
row ends with 14 values, and N = 31 does take the flush. We walked the
compaction's pairing for every N from 2 to 32 at both widths in a short
script, and it agrees. The run test=counts sends every N from 2 to 32,
including 2 and 31, so the arm was offered both cases and stayed untaken.

No bench run was added, because nothing reachable was missed. The flush is
left out with one exclusion in the top's configuration:

================= ====================== =====================================
module            text                   reason
================= ====================== =====================================
dot_output_packer ``if (flush_q) begin`` only N = 2 and N = 31 put the last
                                         result in lane 0, and at 15 columns
                                         both end on an unpaired value, so no
                                         sample ends with a spill
================= ====================== =====================================

The sign-off command reports that it matches one point::

   PASS  exclude/dot_output_packer/if_(flush_q)_begin: this exclusion matches 1 points
   note: 1 of 378 points left out, in dot_output_packer: ...

To see the exclusion fail, a copy of the configuration with the text changed
to ``if (flush_q && spill) begin`` was run in the same way. The check failed
with ``this exclusion matches 0 points`` and the run ended ``SIGNOFF FAIL``.

Results
-------

========== =================== =================== ================= =================
level      lines before        branches before     lines after       branches after
========== =================== =================== ================= =================
dot_tile   100% (39 of 39)     100% (8 of 8)       100% (39 of 39)   100% (8 of 8)
dot_engine 99.71% (679 of 681) 99.64% (275 of 276) 100% (679 of 679) 100% (275 of 275)
========== =================== =================== ================= =================

The bench and mutants checks were run afterwards, one level at a time:

.. code-block:: sh

   signoff run signoff/dot_engine.toml -j 4 --only lock,design,bench,mutants --out build/cov/top_mut
   signoff run signoff/dot_tile.toml -j 4 --only lock,design,bench,mutants --out build/cov/tile_mut

========== ============= ============== ==========================================
level      all modules   control logic  survivors
========== ============= ============== ==========================================
dot_engine 29 of 30      20 of 20       15, drain buffer row register bit 346
                                        stuck at 0 (column 10, bit 26 of the sum)
dot_tile   30 of 30      17 of 20       91, 92 and 93, the ``b_valid`` and
                                        ``p_valid`` survivors of run record
                                        "Mutants at 15 columns"
========== ============= ============== ==========================================

On the top eight more mutants were set aside by rule and redrawn. The eleven
runs pass under ``make -f tb/dot_engine_tb.mk dot_engine_tb_run`` in about
16 s of simulation together.

What was not done
-----------------

The flush arm is reached only at 16 columns, and no bench can change
``COLUMNS``, so that arm has no test at this width. The reasoning above
rests on the pairing in the compaction and the word alignment in the packer,
and was checked by a script walk, not by a proof. Gate-level and toggle
coverage were not measured.
