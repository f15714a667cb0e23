RTL freeze
==========

The RTL is frozen at commit ec48fa3, the last commit that changed ``rtl/``
or ``macros/``. From here on an RTL change needs a reason from a report, a
review or a failing test, named in its commit and in a run record, and CI
runs the coverage check at both levels with the function checks
(``--only lock,design,bench,mutants,coverage``).

At the freeze both levels' function checks pass:

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - mutants
     - coverage (lines, branches)
   * - ``dot_tile``
     - tested in the top bench, 11 runs
     - 30 of 30, control 17 of 20
     - 100%, 100%
   * - ``dot_engine``
     - 11 runs, sample interval 384 cycles
     - 29 of 30, control 20 of 20
     - 100%, 100% (one exclusion)

The figures are those of the run record "Coverage" and of the top's whole
sign-off run (run record "dot_engine: first whole sign-off runs").

Die outlines
------------

The specification's utilization sets each level's core from its
synthesized cells. The tile meets it, the top does not, because its west
band is sized by routing (see the plan's Derived sizes).

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - utilization as defined
     - target
   * - ``dot_tile``
     - 137.16 x 48.6
     - 57.3% (synthesized), 59.0% placed
     - 58%
   * - ``dot_engine``
     - 174.528 x 490.860
     - 30.5% (synthesized), 32.5% placed
     - 46%

Known weakness found at the freeze: at 15 columns the output packer's flush
arm (``flush_q``) is never taken, because no sample size ends on a spilled
pair.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - the packer's flush register is built only where ``COLUMNS`` is not 15
     - synthesis kept the unreachable flush (run record "The packer's
       closing flush in the netlist")
