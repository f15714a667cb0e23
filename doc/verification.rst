Auxerre-DOT verification plan
=============================

We verify the engine at its ports against a reference model, in one
self-checking top-level testbench with eleven runs, backed by unit benches for
the tile, the scaling lane and the two halves of the top. The sign-off command
runs the bench on the RTL and the netlists and adds coverage, mutants,
equivalence, timing and the layout checks. A few scripts of our own cover the
targets that the command does not measure. The status column in each table says
whether an item is planned, written or run, and with what result. Physical
figures are in the run records.

Reference model
---------------

The model (Python, in ``model/``) is bit-exact at packet level. It reads the
input beats, follows the configuration, drops malformed packets as the
specification describes, and writes the expected output beats and the number
of dropped packets. It knows nothing of cycles, banks or slots. Its own tests
are in ``tests/model/``, and ``tests/cases/`` holds the cases that it
generates for the benches (scaling corner cases, and an input stream with its
expected output and error count). The model's 39 tests pass.

Top-level testbench
-------------------

The bench (``tb/``) drives ``dot_engine`` only through its ports and checks
every output beat, ``out_last`` and ``out_tag`` against a reference of its
own that follows the specification. These properties are asserted in every
run:

* no handshake on either stream from the edge after E1 up to and including
  EH,
* ``out_valid`` stays high and ``out_data``, ``out_last`` and ``out_tag`` stay
  stable while the sink stalls,
* ``in_ready``, ``in_error`` and ``out_valid`` are never unknown after the
  first reset,
* each dropped packet gives one ``in_error`` cycle, in order and in time,
* a watchdog ends a run that stops making progress.

A run passes when its last line is ``BENCH PASS``. The workload run prints
``FIGURE sample_interval_cycles``, which the top's limits hold to 400 cycles,
and its activity is the one used for power and IR analysis. All eleven runs
pass on the RTL at 15 columns, in about 14 s of simulation together.

Design invariants
-----------------

Eight properties of the design's inside are checked by a checker that
``tb/dot_engine_invariants.sv`` binds into the input interface, the block
sequencer, the drain buffer, the compaction and the output ring: a copy read
never meets a block read of the same bank, a data beat never enters a busy
bank, the drain buffer is never written and read in one cycle, the free
drain slots and ring words never exceed their counts, no sample is issued
into a full scale or packet queue, and the pin valid never meets a full
skid buffer. Each checker arms once its module's own reset has been asserted and
released, so a random start state cannot fire it. The project's top bench
and the unit benches compile it in, and CI runs them. Each property is seen
to fire once on a fault planted in a unit bench (run record "Design
invariants bound from the testbench"). The sign-off command's bench does not accept a
bench that reaches inside the design, so its runs go without the checker.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - run
     - traffic
     - status
   * - test=workload
     - 27-vector samples back to back at full input rate, sink ready. The
       interval between first beats must be 384 cycles.
     - passes
   * - test=n32
     - the same with 32-vector samples, which take four blocks at 15 columns
       and must give 512 cycles
     - passes
   * - test=counts
     - N = 2, 16, 17, 27 and 32 with new tags, the sequence 32, 2, 2 back to
       back, and two configurations in a row
     - passes
   * - test=malformed
     - every kind of malformed packet, samples cut short or run long by one
       beat and by many, configurations without ``in_last`` followed by beats
       that look like headers, then random malformed packets among good ones
       with gaps and stalls
     - passes
   * - test=stalls,seed=1 and test=stalls,seed=2
     - random traffic with random input gaps, random sink stalls and sink
       holds of up to 900 cycles
     - passes
   * - test=backpressure
     - ``out_ready`` held low for 2,000 cycles in the middle of a packet,
       with samples of 27, 32, 2 and 27 vectors queued
     - passes
   * - test=starve
     - the source pauses for up to 400 cycles at chosen beats of each sample
       and for up to 900 cycles between samples, so that the array idles
       between blocks of different samples
     - passes
   * - test=reset
     - reset of minimum length with both streams in mid-packet, at the
       header, middle, second-last and last input beat of samples of 27, 17,
       2 and 32 vectors, in the middle of an output packet, while full banks
       hold ``in_ready`` low, and twice one edge apart. A sample is offered in
       the first cycle after each reset. Other beat positions are left out to
       keep the bench within its time budget.
     - passes
   * - test=reset_random
     - random values on every input from the first cycle, then seven resets
       of 8 to 40 edges at random points of random traffic
     - passes
   * - test=ring_stall
     - seven packets fill the output ring behind a held sink, the sink takes
       all but the last four beats of the first packet, and an eighth sample
       is issued while that packet's last word is still in the ring. The
       first packet has N = 2, then, after a reset, N = 8 (a 10-word packet).
     - passes
   * - test=cases
     - scaling corner cases and the generated stream from ``tests/cases/``,
       checked against the model's expected output
     - passes

Rules and findings
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - rule of the specification or finding of the design review
     - covered by
   * - input packet layout, output packet layout, W(N) and padding
     - every run, with N = 2, 9, 16, 17, 27 and 32 in test=counts and random
       N in the random runs
   * - a configuration applies to headers accepted after it
     - test=counts, test=malformed
   * - a configuration-looking beat inside a sample is data
     - test=malformed, random data in every run
   * - malformed packets, ``in_error`` count, order and latency
     - test=malformed
   * - arithmetic and its special cases
     - test=cases, random data in every run
   * - packets in header order, no loss under backpressure (R2)
     - test=backpressure, test=stalls
   * - scale table held until the lanes are done (R3)
     - test=counts, test=backpressure
   * - compaction by row and slot release, no slot wait with a ready sink
       (R4)
     - the interval of exactly 128 cycles a block in test=workload and
       test=n32
   * - interval at most 400 cycles, ``COLUMNS`` 15 or 16 (finding 13)
     - test=workload
   * - valid and tag bits on the free clock (R1)
     - test=starve, four-state reset simulation
   * - input gaps absorbed, one sample a bank (R8)
     - test=stalls, test=starve
   * - no transfer during reset, E1 and EH (R7)
     - test=reset, test=reset_random, the bench's properties
   * - minimum reset length, first beat after reset is a header, streams
       realign (finding 11)
     - test=reset, test=reset_random
   * - every control output known after reset, ``out_last`` included
     - four-state reset simulation

The bench cannot look inside the engine. The arbitration orders of the drain
buffer and the output ring are checked only through their effect at the
ports, and a block that waits for a slot shows only as a longer interval in
test=workload and test=n32.

Unit benches
------------

The unit benches in ``tb/unit/`` run under Verilator from their make
fragments, outside the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - bench
     - what it checks
     - status
   * - tile, alone and eight stacked
     - the cycle contract, the drain order and timing, reset in mid-block
       and the gated registers after idle cycles, against sums computed in
       the bench
     - written
   * - scaling lane
     - ``dot_scale_lane`` against an exact reference on random cases, and
       against the model's scaling cases
     - written
   * - input side
     - input interface and banks, from packets to bank contents, commits and
       errors
     - written
   * - input side with the array
     - input side, sequencer, feeders and the tile stack with a model of the
       output side, checking sample descriptors, scale and dense copies and
       every drain row
     - written
   * - output side
     - drain buffer to output pins, driven as the sequencer would, with a
       stand-in scaling lane, also in four-state simulation
     - written

Sign-off command
----------------

CI runs ``signoff run --only lock,design,bench,mutants`` on each level on
every landing. It also runs ``signoff run --early`` on each level's placed
database. The full run, from a clean checkout to GDS, is ``make signoff`` and
runs outside CI.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - check
     - what it needs from us
     - status
   * - bench
     - all eleven runs pass on the RTL, together under 40 seconds
     - passes in about 14 s
   * - gatesim
     - the same runs on the synthesized and the final netlists
     - 22 of 22 at both levels at release 1.0
   * - coverage
     - 90% of lines and branches over all runs
     - 100% of lines and branches at both levels at release 1.0
   * - mutants
     - 26 of 30 mutants caught over all modules, and 14 of 20 in control
       logic
     - At release 1.0 ``dot_tile`` catches 100% of all and 85% of control
       mutants, ``dot_engine`` 96.7% and 100%. The run records "Mutants at
       15 columns" and "Coverage" give each survivor and why no test at the
       ports can show it.
   * - equivalence, timing, layout, power, IR
     - each level routed. The top's IR run takes each tile instance's power
       from the tile's own routed run.
     - run at release 1.0 on both levels. The tile passes every check. The
       top's setup at SS, clock pin slew, slew and die area are open
       (``signoff/pending``).

Own scripts
-----------

These cover the targets that the command does not measure. They are in
``flow/own``, and the floorplan check is in ``flow/check``. Each one fails when
it cannot run. Each script in ``flow/own`` was seen to fail once on a spoiled
input (``make own-bad``), and the floorplan check has its own failure test
(``make check-floorplan-bad``). A miss stands in ``signoff/pending`` with its
figure, under a key without a colon, until it is fixed.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - script
     - checks
     - status
   * - scan shift simulation
     - On a level's netlist in shift mode at 10 ns, a pattern shifted through
       each of the 40 chains (four a tile, eight at the top) comes out at its
       own ``scan_out`` after the chain's length. SDFH stages invert, so the
       expected value depends on the number of flops and inverters on the
       chain.
     - On the placed tile it found the chains paired crosswise
       (``scan_in[0]`` ending at ``scan_out[2]`` and so on). The stitching in
       ``flow/lib/scan.tcl`` was fixed. At release 1.0 every chain passes on
       the final netlists of both levels.
   * - four-state reset simulation
     - Icarus, the RTL of the tile and of the top with the SRAM models, from
       an unknown start with ``rst_n`` low for 8 edges. No control output
       (``in_ready``, ``in_error``, ``out_valid``, ``out_last``, and the
       tile's ``col_out_valid`` and PE valids) is unknown after EH.
     - passes at both levels since ``out_last`` is reset
   * - flat timing across the hierarchy
     - OpenSTA on the netlists and SPEF of both levels, linked flat, at SS
       and FF in both modes. Reports the worst slack of each tile-to-tile hop
       by tile pair, of the row feeder into the tiles, the column feeder into
       tile 0 and tile 7 into the drain registers, and fails on any negative
       slack.
     - At release 1.0 the tile passes. At the top shift passes, and func
       misses at ports only (setup -34.3 ps at SS, hold -25.9 ps at FF).
   * - insertion and skew
     - From the same kind of session, insertion delay at most 595 ps to every
       flop and SRAM clock pin at every corner, skew at most 100 ps across
       tiles and top, adjacent tile clock pins within 15 ps with tile t+1 not
       later than tile t, and the two rows of a column within 10 ps.
     - At release 1.0 the tile passes. The top misses insertion (739.2 ps at
       SS), skew (184.6 ps) and two tile pairs that lead by more than 15 ps.
   * - utilization and channels
     - standard-cell area over the core less macro and tile footprints and
       channels, 58% in the tile and 46% at the top, and gaps between
       adjacent tiles at most 10 um (1.08 um planned) with no standard cell
       inside
     - written
   * - SLVT share
     - SLVT cells at most 32% of the cells at each level
     - written
   * - floorplan check (CI)
     - On the placed design and the flow's settings: utilization, keep-outs,
       pin sides, macro orientation, scan chains and routing layers, as the
       specification, section Floorplan, gives them.
     - runs in CI. It reports the top's utilization as a miss (see the
       specification, section Floorplan).
   * - slice report
     - after placement and after routing, each register placed by the slice
       scripts lies inside its slice, at both levels
     - runs at placement. At the top no traced register lies outside its
       slice. After routing, at release 1.0, every one of the 3,036 tile and
       2,111 top registers lies inside its slice (run record "Bit-slice
       reports after routing").

Gate-level simulation, routed flat timing, the clock figures after routing,
IR analysis, DRC and LVS all ran at release 1.0 (run record "Release
1.0").
