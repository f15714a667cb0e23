dot_engine: first whole sign-off runs
=====================================

The routed top went through ``signoff run signoff/dot_engine.toml`` twice:
once straight after detailed routing, and once after an ECO stage on the
routed database. Both runs are on the tile's final views and GDS.

First run, routed database
--------------------------

``make top-route`` stopped with three routing markers, and its database went
on to the final stage unchanged (see Routing markers). The run gave SIGNOFF
FAIL with 24 checks passed and these failed:

.. code-block:: text

   FAIL  electrical   6 of 13 items passed
           fail slew/func/SS: 84 pins over; worst u_row_feeder.g_tile[3].g_stage[5].g_row[7].g_reg.data_q[7]/SE 0.4773 ns (at most 0.32)
           fail port_buffers: 32 ports meet logic with no buffer or pad between: scan_out[0], ...
   FAIL  slack        33 of 36 items passed
           fail setup/func/SS: -0.028408 ns, u_input_banks.g_bank[1].g_group[0].u_sram.u_macro/rd_out[19] to u_block_sequencer.dense_data[147]/D; 11 of 21970 endpoints miss
           fail hold/func/FF: -0.008449 ns, u_tile_7/drain_out[99] to u_drain_buffer.drain_q[99]/D; 147 of 21970 endpoints miss
   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 231.1 ps (at most 60), u_drain_buffer.write_address_q[4]/CLK; 18 of 7911 pins over
   FAIL  routing      5 of 6 items passed
           fail rules/Metal_Spacing/M4: 3 ... read_data[0] at 17.788 405.768 um, ... 321.768 um, ... 237.768 um
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.5077 % (at most 2), 17.6 mV at u_tile_4 (104.868, 237.501)
           fail drop/VSS: 2.4996 % (at most 2), 17.5 mV at u_tile_2 (104.868, 342.333)
   ERROR record       runs/signoff.csv has no row for dot_engine

Every other check passed, among them drc, lvs, gatesim (22 of 22), mutants,
coverage, power (223.4 mW), equiv, crossings, sdc, constrained and the port
skew of the clocks (30 ps at SS against 44 ps).

ECO stage
---------

``flow/top/eco.tcl`` works on the routed database with its extracted
parasitics. It puts a buffer between each tile's ``scan_out`` pin and its
port (32), adds a buffer beside the clock pins of any leaf net whose slew is
over 120 ps at SS (one net, the drain buffer's write address), runs
``repair_design`` for the scan enable's slew, then setup and hold repair
(356 hold endpoints, 186 cells), and routes every signal net again from its
guides (router about 20 minutes on 8 threads, the same three markers).

A first try of the slew step read the pin slew as seconds and buffered all
542 flop leaves. It was stopped before routing and the step reads ps now.

Second run, after the ECO
-------------------------

The second run is recorded in ``runs/signoff.csv``:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 9 pins over; worst u_row_feeder.g_tile[3].g_stage[0].g_row[6].g_reg.data_q[5]/D 0.3251 ns (at most 0.32)
   FAIL  slack        31 of 36 items passed
           fail setup/func/SS: -0.01516 ns, out_ready to u_output_if.used_q[0]/D; 6 of 21970 endpoints miss
           fail hold/func/FF: -0.018079 ns, u_block_sequencer.copy_bank/QN to u_scale_tables.g_table[1].g_beat[2].beat_q[115]/SI; 1 of 21970 endpoints miss
   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 69.26 ps (at most 60), u_drain_buffer.drain_q[253]/CLK; 20 of 7911 pins over
   FAIL  routing      5 of 6 items passed
   FAIL  ir           0 of 2 items passed

.. list-table::
   :header-rows: 1

   * - item
     - first run
     - after the ECO
   * - setup at SS
     - -28.4 ps, 11 endpoints
     - -15.2 ps, 6 endpoints
   * - hold at FF
     - -8.4 ps, 147 endpoints
     - -18.1 ps, 1 endpoint
   * - pin slew over 0.32 ns at SS
     - 84 pins, 0.477 ns
     - 9 pins, 0.325 ns
   * - ports without a buffer
     - 32
     - 0
   * - clock pin slew at TT
     - 231.1 ps, 18 pins
     - 69.3 ps, 20 pins
   * - routing markers
     - 3
     - 3
   * - IR drop
     - 2.51%
     - 2.51%

The flow's own report of the final stage reads -146.7 ps of setup and
-75.9 ps of hold for the same database. It reads the SDC again before the
SPEF, and the port budgets there count from a clock arrival (829 ps, a
drain buffer flop behind the new clock buffer) far from the one that
sign-off takes. Sign-off's figures are the ones recorded. The difference is
open.

Our own flat timing of both levels' final netlists and SPEF gives -3.0 ps of
setup in func at SS, and the clock report gives an insertion of 789.6 ps at
SS (the flops behind the new clock buffer) and 177.5 ps of skew across tiles
and top.

Routing markers
---------------

The router leaves one M4 spacing marker beside the lowest read pin of each
input SRAM that sits on top of another: the SRAMs abut, and the pin's wire
comes within the spacing of the lower macro's obstruction. Routing the three
nets again from their guides gave the same three markers. A gap between the
stacked SRAMs would remove them but needs a new floorplan, which this pass
did not get to.

IR drop
-------

The static drop is 2.5% on each rail against the 2% share of the top, the
worst under tiles 2 and 4 in the middle of the die. The supplies enter only
at their eight M9 pin shapes. The grid has not been changed in this pass.
