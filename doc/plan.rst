Auxerre-DOT engine plan
=======================

Auxerre-DOT is the dot-interaction engine of the ranking accelerator. It takes
one sample at a time from the embedding gather engine on its west edge, forms
the Gram matrix of the sample's INT8 vectors on a 16-row output-stationary
systolic array, scales every strict-lower-triangle entry by the two vectors'
BF16 scales and streams the dense vector and the scaled triangle to the top
MLP on its south edge. It is hardened on ASAP7 as eight identical tiles
(``dot_tile``) under one top (``dot_engine``) and runs at 1.125 GHz (889 ps)
at SS, 0.63 V, 100 C.

This draft fixes the contracts between units. The port-level behaviour is
repeated in full in the interface description.

Sizes
-----

All sizes live in ``dot_pkg``.

=============== ======= =====================================================
name            value   meaning
=============== ======= =====================================================
COLUMNS         16      array columns, 15 or 16 (see below)
ROWS            16      array rows
TILES           8       tiles, two rows each (``TILE_ROWS``)
ELEMENTS        128     elements of a vector, one block is 128 cycles
TILE_CHAINS     4       scan chains of a tile
TOP_CHAINS      8       scan chains of the top's own logic
SCAN_CHAINS     40      scan ports of ``dot_engine`` (tiles first)
DRAIN_SLOTS     4       16-row block slots in the drain buffer
RING_WORDS      64      256-bit words in the output ring
=============== ======= =====================================================

COLUMNS is restricted to 15 or 16, since only those meet the 400-cycle sample
interval at N = 27 (three blocks). Fewer columns need four or five blocks.
Between 15 and 16 the choice is made by the placed cell count.

Clocking and reset
------------------

There is one clock, ``clk``, and one reset, ``rst_n``, active low and
synchronous. The first reset register (``reset_pin_q`` in ``dot_engine``)
samples the pin. Every control register is reset by a registered copy, and
each tile registers its own copy again (``reset_q`` in ``dot_tile``). Data
registers (operands, products, sums, SRAM data, skid and FIFO payloads) take
no reset.

``in_ready`` and ``out_valid`` are each the AND of their pin register and
``reset_pin_q``. Call E1 the first rising edge that samples ``rst_n`` low and
EH the first edge after it that samples ``rst_n`` high.

* A transfer on either stream at E1 completes on the wire. An input beat
  taken at E1 is discarded by the reset. An output beat taken at E1 has left
  the engine.
* No transfer completes at any edge after E1 up to and including EH.
* ``rst_n`` must be low for at least 8 consecutive edges. That clears the
  reset pipeline (pin register, distribution register, tile register), every
  valid bit and both skid buffers.
* After reset N is 27 and the output tag is 0, both banks are empty, the
  output ring is empty and the first beat accepted is a header.
* The gather engine and the MLP are reset by the same ``rst_n``. The gather
  engine restarts at a packet boundary and the MLP discards a partial
  packet, so both streams realign at reset.

Every register is a scan flop after synthesis (SDFH, inverting), in chains of
at most about 1,000 flops. ``scan_en`` selects shift. Clock gates are
``ICGx1_ASAP7_75t_L`` cells behind ``dot_clock_gate`` with the test enable on
``scan_en``. In the RTL the scan ports exist and ``scan_out`` is tied low.

Input stream
------------

A 128-bit valid/ready stream (``in_data``, ``in_valid``, ``in_last``,
``in_ready``) with ``in_error``. ``in_last`` marks the last beat of every
packet. Beat 0 is a header whose bits [127:124] give the kind.

============= ============================== ==================================
packet        beats                          content
============= ============================== ==================================
configuration 1                              kind 1, bits [5:0] vector count N
                                             (2 to 32), bits [31:16] tag
sample        21 + 128 x ceil(N/16)          kind 2 header, four scale beats,
                                             sixteen dense beats, group 0 and,
                                             when N > 16, group 1
============= ============================== ==================================

* Scale beat s (s = 0 to 3) holds the BF16 scale of vector 8s+m in bits
  [16m+15:16m].
* Dense beat d (d = 0 to 15) holds dense values 8d to 8d+7, value 8d+m in
  bits [16m+15:16m].
* Group beat k of group g holds element k of vectors 16g to 16g+15, vector
  16g+v in bits [8v+7:8v], as two's-complement INT8.
* Lanes of vectors at or above N are don't-care.

A configuration applies to samples whose header is accepted after the
configuration's beat. Header bits other than the kind are ignored in a sample
header, and bits other than kind, N and tag are ignored in a configuration.

A packet is malformed when its kind is neither 1 nor 2, when a configuration
gives N outside 2 to 32, or when ``in_last`` disagrees with the packet's
length (a configuration without ``in_last``, or a sample whose ``in_last``
comes before or after beat 20 + 128 x ceil(N/16)). A malformed packet is
dropped up to and including its ``in_last`` beat. A sample that is dropped
is never committed, uses no bank and gives no output. For each dropped packet
``in_error`` is high for exactly one cycle, no later than the eighth cycle
after the handshake of the packet's ``in_last`` beat, and in packet order.

Output stream
-------------

A 256-bit valid/ready stream (``out_data``, ``out_valid``, ``out_last``,
``out_ready``) with ``out_tag``. Every committed sample gives one packet, in
the order the samples' headers were accepted. A packet holds 16 BF16 values
a beat, value v in beat v/16 at bits [16(v mod 16)+15:16(v mod 16)].

* Values 0 to 127 are the dense values, copied unchanged.
* Values 128 onwards are the N(N-1)/2 results of the strict lower triangle in
  row-major order: (1,0), (2,0), (2,1), (3,0) and so on. Result (i,j) is
  value 128 + i(i-1)/2 + j.
* Zeros pad the last beat. A packet has W(N) = ceil((128 + N(N-1)/2)/16)
  beats (9 at N = 2, 30 at N = 27, 39 at N = 32).
* ``out_tag`` holds the sample's tag on every beat, ``out_last`` marks the
  final beat. ``out_data``, ``out_last`` and ``out_tag`` are stable while
  ``out_valid`` is high and ``out_ready`` low.

Arithmetic
----------

G(i,j) is the exact sum over the 128 elements of V_i[k] x V_j[k]. Its
magnitude is at most 2^21, so the INT32 accumulator never overflows and the
conversion to FP32 is exact. The result is G x s_i x s_j rounded once to
BF16, nearest even. The rules, in order:

#. If either scale is a NaN the result is 0x7FC0.
#. The sign is the XOR of the signs of G (negative only when G < 0), s_i and
   s_j. Zero and infinity results carry it too.
#. If either scale is infinite: the result is 0x7FC0 when G is zero or the
   other scale is zero, else an infinity.
#. If G is zero or either scale is zero, the result is a zero.
#. Otherwise the exact product is |G| x M_i x M_j x 2^(E_i + E_j - 268),
   where M is the 8-bit significand with its hidden bit (0 for a subnormal)
   and E is the biased exponent field, taken as 1 for a subnormal. It is
   rounded to BF16 precision with subnormal results at steps of 2^-133, ties
   to even. A rounded magnitude of 2^128 or more gives an infinity.

Array and tile
--------------

PE(r,c) sits in row r (tile r/2) and column c. Row operands enter each tile
on its west edge and move east one column a cycle. Column operands enter
tile 0 on its north edge and move south one row a cycle, through every tile.

Tile ports:

========== ================================================ =================
edge       port                                             width
========== ================================================ =================
west       ``row_data``, ``row_valid``, ``row_first``,      16, 2, 2, 2
           ``row_last``
west       ``drain_shift``, ``rst_n``, ``clk``,             1, 1, 1, 1,
           ``scan_en``, ``scan_in``, ``scan_out``           4, 4
north      ``col_in_data``, ``col_in_valid``, ``drain_in``  8C, C, 32C
south      ``col_out_data``, ``col_out_valid``,             8C, C, 32C
           ``drain_out``
========== ================================================ =================

Row r of a tile is bits [8r+7:8r] of ``row_data`` and bit r of the tags.
Column c is bits [8c+7:8c] of the column buses, bit c of ``col_*_valid`` and
bits [32c+31:32c] of the drain buses.

Registers of each PE (module ``dot_pe``; the names are used by the
placement scripts):

============================== ==== ===========================================
register                       bits function
============================== ==== ===========================================
``a_data``                     8    row operand, gated, loads on the west valid
``a_valid a_first a_last``     3    row tags, free clock, ``a_valid`` reset
``b_data``                     8    column operand, gated, loads on north valid
``b_valid``                    1    column valid, free clock, reset
``product``                    16   ``a_data x b_data``, gated by ``a_valid``
``p_valid p_first p_last``     3    tags one cycle later, ``p_valid`` reset
``acc``                        32   gated by ``p_valid``: ``product`` when
                                    ``p_first``, else ``acc + product``
``acc_done``                   1    ``p_valid & p_last``, free clock, reset
``drain``                      32   gated: north ``drain`` when the tile's
                                    ``drain_shift_q`` is set, else ``acc``
                                    when ``acc_done``
============================== ==== ===========================================

The tile registers ``drain_shift`` into ``drain_shift_q`` and ``rst_n`` into
``reset_q`` (both free clock). ``a_*`` and ``b_*`` of the edge PEs load
straight from the tile pins, the south PEs' ``b_*`` and ``drain`` drive the
south pins and ``drain_in`` feeds the north PEs' ``drain``. Every tile input
goes straight to a register and every output comes straight from one.

Cycle contract. Say cycle n is the cycle after rising edge n. If the top
presents element k of row r at the tile's west pins in cycle n, PE(r,c)'s
``a_*`` hold it in cycle n + 1 + c. The column side is the same with rows.
For a block started at t0 the top presents element k of row r in cycle
t0 + k + r and of column c in cycle t0 + k + c, so PE(r,c) sees element k in
cycle t0 + k + r + c + 1, its ``acc_done`` is set in cycle t0 + r + c + 130
and its ``drain`` holds G from cycle t0 + r + c + 131. The last capture is
visible from cycle t0 + COLUMNS + 145.

If the top presents ``drain_shift`` in cycles D - 1 to D + 14 (16 cycles),
``drain_shift_q`` is set in cycles D to D + 15 and tile 7's ``drain_out``
shows array row 15 - m in cycle D + m, for m = 0 to 15. D must be at least
t0 + COLUMNS + 145, so every capture is done, and the next block's first
capture (t0 + 258) comes after the last shift. Tile 0's ``drain_in`` is
tied to zero.

Top units
---------

================== ==================== ===========================================
unit               module               function
================== ==================== ===========================================
input interface    dot_input_if         pin registers, two-entry skid buffer,
                                        header decode, length check, SRAM writes
input SRAMs        dot_sram_256x128     bank A and bank B, each a group-0 and a
                                        group-1 ``fakeram_256x128``
block sequencer    dot_block_sequencer  issues blocks, reserves drain slots and
                                        ring words, copies scales and dense
                                        words, drives tags and ``drain_shift``
row feeder         dot_row_feeder       row r delayed by r cycles, at the tiles'
                                        west pins
column feeder      dot_column_feeder    column c delayed by c cycles, at tile 0's
                                        north pins
drain buffer       dot_drain_buffer     two ``fakeram7_64x256`` side by side,
                                        64 rows of 512 bits, four block slots
triangle compaction dot_compaction      reads drain rows, hands two values a
                                        cycle with (i, j) to the lanes
scale tables       dot_scale_tables     two 32 x 16-bit tables, used in turn
scaling lanes      dot_scale_lane       two pipelined lanes, one result a cycle
                                        each, ``LANE_LATENCY`` cycles
output packer      dot_output_packer    gathers 16 values a word, writes it at
                                        its place in the packet's ring region
output ring        dot_output_ring      one ``fakeram7_64x256``, 64 words, write
                                        and read arbitration, word valid bits
output interface   dot_output_if        two-entry FIFO, registered ``out_*`` pins
================== ==================== ===========================================

SRAM wrappers ``dot_sram_256x128`` and ``dot_sram_64x256`` hold the macros.
The simulation models of both macros are in ``macros/``. Single-port
semantics: one access a cycle; a read returns the old word in the next cycle;
read data is undefined after a cycle without a read.

Memories
--------

Samples alternate between banks A and B. In a bank, words 0 to 127 of the
group-0 SRAM hold group 0 and words 128 to 143 the dense beats, words 0 to
127 of the group-1 SRAM hold group 1 and words 128 to 131 the scale beats. A
bank is written only while the array is not reading it. A dropped sample
leaves its bank free for the next sample.

The drain buffer's low macro holds columns 0 to 7 of a row and the high
macro columns 8 to 15, column c at bits [32c+31:32c] of the 512-bit row.
Block slot s holds array row r at address 16s + r.

The output ring holds 64 words. A packet's region is W(N) consecutive words
(modulo 64) from its base, and the next packet's base follows it.

Scheduling
----------

Band R holds rows 16R to 16R+15. With i_max(R) = min(16R + 15, N - 1), band R
needs nb(R) = ceil(i_max(R) / COLUMNS) column blocks when i_max(R) >= 16R,
else none. Blocks run band-major: (0,0), then (1,0), (1,1) and so on. Block
(R,Cb) streams row vectors 16R to 16R+15 and column vectors COLUMNS x Cb to
COLUMNS x Cb + COLUMNS - 1 for elements 0 to 127. At 16 columns a 27- or
32-vector sample needs three blocks, a 17-vector sample two and a sample of
16 or fewer one.

The sequencer issues a sample's first block only when the sample's bank is
complete, a scale table is free (the lanes have taken the last result of the
sample that used it before) and the ring has W(N) free words. It then
reserves the table and the ring region, copies the four scale words into the
table and the 16 dense words into the region's first 8 words (word w is
dense beat 2w+1 over dense beat 2w), and issues the blocks. Each block is
issued only when a drain slot is free. Slots are taken and freed in order,
so block b of a sample whose first block took slot s uses slot (s + b) mod 4.
Blocks run back to back, and the array never stalls once a block is issued.

The compaction takes the rows of each sample in order i = 1 to N - 1. Row i
starts once every block that it reads is in the buffer. It reads, for each
column block Cb with COLUMNS x Cb < i, drain row i mod 16 of block
(i / 16, Cb), and hands values j = COLUMNS x Cb to min(i, COLUMNS x Cb +
COLUMNS) - 1 to the lanes, two a cycle, lane 0 taking the lower j. A pair
never spans two drain rows. A slot is freed after the last row that reads
it. The packer writes each word at its place in the region, and the output
interface sends words in order once they are written. Backpressure from
``out_ready`` therefore stops at the first-block issue and never reaches a
running block.

Internal interface between the sequencer and the output side
-----------------------------------------------------------

================== ===== ========================================================
signal             bits  meaning
================== ===== ========================================================
sample_issue       1     pulse: a sample's first block is committed
sample_count       6     its N
sample_tag         16    its tag
sample_table       1     its scale table
sample_ring_base   6     its ring base
sample_slot        2     slot of its first block
scale_write        1     one scale beat for ``sample_table``'s table
scale_table        1     the table
scale_index        2     scale beat 0 to 3
scale_data         128   the beat
dense_write        1     one ring word of dense values
dense_address      6     its ring address
dense_data         256   the word
dense_ready        1     the ring takes the dense word this cycle
drain_row_valid    1     tile 7's ``drain_out`` holds a row in this cycle
drain_row_address  6     its drain buffer address, 16 x slot + row
slot_release       1     pulse: the oldest reserved slot is free again
table_release      1     pulse: a table is free again
table_release_id   1     which table
ring_release       1     pulse: one ring word was read out and is free
================== ===== ========================================================

``sample_issue`` comes before the sample's scale and dense writes and before
any of its drain rows.

Throughput
----------

At 16 columns a 27-vector sample takes three 128-cycle blocks, so the sample
interval in steady state, with the sink ready and the input at full rate, is
384 cycles. The writer fills the free bank in 277 cycles while the array
reads the other, so ``in_ready`` is low about 107 of every 384 cycles.
The bench measures the interval as the cycles between consecutive packets'
first beats in its workload run and prints it as
``FIGURE sample_interval_cycles``.
