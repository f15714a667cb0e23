Auxerre-DOT specification
=========================

Auxerre-DOT is the dot-interaction engine of the ranking accelerator. The
embedding gather engine on its west edge sends it one sample at a time. A
sample holds N INT8 vectors of 128 elements (27 unless configured otherwise),
a BF16 scale for each vector and a BF16 copy of the 128-value dense vector.
The engine forms the Gram matrix of the vectors on an output-stationary
systolic array of 16 rows and 15 columns, multiplies each entry of the strict
lower triangle by the scales of its two vectors, and sends the dense vector
and the scaled triangle to the top MLP on its south edge.

The engine is hardened on ASAP7 as eight identical tiles (``dot_tile``) under
one top (``dot_engine``), which also holds seven SRAM macros. It runs at
1.125 GHz (889 ps) at SS, 0.63 V, 100 C. The interface description lists the
ports and gives the outcome of each case in which requests meet.

Sizes
-----

The sizes are in ``dot_pkg``.

================== ======= ===================================================
name               value   meaning
================== ======= ===================================================
``COLUMNS``        15      array columns, 15 or 16
``ROWS``           16      array rows
``TILES``          8       tiles
``TILE_ROWS``      2       array rows in a tile
``ELEMENTS``       128     elements of a vector, and cycles of a block
``OPERAND_BITS``   8       INT8 operand
``PRODUCT_BITS``   16      product of two operands
``SUM_BITS``       32      accumulator
``IN_BITS``        128     input beat
``OUT_BITS``       256     output beat
``TAG_BITS``       16      output tag
``COUNT_BITS``     6       vector count field
``MIN_VECTORS``    2       smallest N
``MAX_VECTORS``    32      largest N
``RESET_VECTORS``  27      N after reset
``KIND_CONFIG``    1       header kind of a configuration
``KIND_SAMPLE``    2       header kind of a sample
``LANE_LATENCY``   6       cycles through a scaling lane
``TILE_CHAINS``    4       scan chains of a tile
``TOP_CHAINS``     8       scan chains of the top's own logic
``SCAN_CHAINS``    40      scan ports of ``dot_engine``, tiles first
``DRAIN_SLOTS``    4       16-row block slots in the drain buffer
``RING_WORDS``     64      256-bit words in the output ring
================== ======= ===================================================

``COLUMNS`` may only be 15 or 16. These are the only widths at which a
27-vector sample fits in three blocks, and three blocks (384 cycles) are what
keep the sample interval under 400 cycles. With 13 or 14 columns a sample needs
four blocks and with 12 it needs five (see Scheduling). Between 15 and 16 we
take the width whose placed cell count comes nearer to the planned 208,000.
At 16 columns the tile placed at 30,767 cells and the top at 36,893, about
283,000 in all. At 15 columns the total is about 267,000, so ``COLUMNS`` is 15
(run record "Choosing COLUMNS"). The tile reads ``COLUMNS`` from the package,
and the top instantiates it with no parameter override.

Data formats
------------

Input packets
~~~~~~~~~~~~~

The input stream carries 128-bit beats. ``in_last`` marks the last beat of
every packet, and the first beat is a header whose bits [127:124] give the
kind.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - packet
     - beats
     - content
   * - configuration
     - 1
     - kind 1, vector count N (2 to 32) in bits [5:0], tag in bits [31:16]
   * - sample
     - 21 + 128 x ceil(N/16)
     - kind 2 header, four scale beats, sixteen dense beats, group 0 and, when
       N > 16, group 1

The beats after a sample header are laid out as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - beat
     - count
     - lanes
   * - scale beat s
     - 4
     - BF16 scale of vector 8s+m in bits [16m+15:16m]
   * - dense beat d
     - 16
     - dense value 8d+m in bits [16m+15:16m]
   * - beat k of group g
     - 128
     - element k of vector 16g+v in bits [8v+7:8v], two's-complement INT8

Lanes of vectors at or above N are don't-care. A 27-vector sample is
277 beats long (1 + 4 + 16 + 256), and its group 1 carries vectors 16 to 26 in
lanes 0 to 10.

A configuration applies to the samples whose header is accepted after the
configuration's beat. Each sample keeps the N and tag that were current when
its header was accepted, through to its output packet. A sample header is
read for its kind only, and a configuration for its kind, N and tag. All
other header bits are ignored.

A packet is malformed in these cases:

* its kind is neither 1 nor 2,
* it is a configuration with N outside 2 to 32,
* it is a configuration whose beat does not have ``in_last`` set,
* it is a sample whose ``in_last`` comes before or after beat
  20 + 128 x ceil(N/16).

A malformed packet is dropped up to and including its ``in_last`` beat. A
dropped sample is never committed, uses no bank and gives no output, and a
dropped configuration changes nothing. For each dropped packet ``in_error`` is
high for a single cycle, no later than the eighth cycle after the handshake of
the packet's ``in_last`` beat, and the pulses come in packet order.

Output packets
~~~~~~~~~~~~~~

Every committed sample gives one packet on the 256-bit output stream, in the
order in which the samples' headers were accepted. A beat holds 16 BF16
values, and value v is in beat v/16 at bits [16(v mod 16)+15:16(v mod 16)].

* Values 0 to 127 are the dense values, copied unchanged.
* From value 128 on come the N(N-1)/2 results of the strict lower triangle
  in row-major order, (1,0), (2,0), (2,1), (3,0) and so on. Result (i,j) is
  value 128 + i(i-1)/2 + j.
* Zeros fill the rest of the last beat.

A packet has W(N) = ceil((128 + N(N-1)/2)/16) beats. ``out_tag`` holds the
sample's tag on every beat and ``out_last`` marks the final beat.
``out_data``, ``out_last`` and ``out_tag`` are stable while ``out_valid`` is
high and ``out_ready`` low.

===== ======= ====== ====================================================
N     results W(N)   last beat
===== ======= ====== ====================================================
2     1       9      result (1,0) as value 128, then 15 zeros
27    351     30     values 464 to 478 end with result (26,25), one zero
32    496     39     full, no padding
===== ======= ====== ====================================================

Arithmetic
----------

G(i,j) is the exact sum over the 128 elements of V_i[k] x V_j[k]. Its
magnitude is at most 2^21 (all elements -128), so the INT32 accumulator
never overflows and the conversion to FP32 is exact. The result is
G x s_i x s_j rounded once to BF16, nearest even. The rules apply in this
order:

#. If either scale is a NaN the result is 0x7FC0.
#. The sign is the XOR of the signs of G (negative only when G < 0), s_i and
   s_j. Zero and infinity results carry it too.
#. If either scale is infinite, the result is 0x7FC0 when G is zero or the
   other scale is zero, and an infinity otherwise.
#. If G is zero or either scale is zero, the result is a zero.
#. Otherwise the exact product is \|G\| x M_i x M_j x 2^(E_i + E_j - 268),
   where M is the 8-bit significand with its hidden bit (0 for a subnormal)
   and E is the biased exponent field, taken as 1 for a subnormal. It is
   rounded to BF16 precision with subnormal results at steps of 2^-133, ties
   to even. A rounded magnitude of 2^128 or more gives an infinity.

Here is one result worked through. Take G(1,0) = -1000, s_1 = 0.5 (0x3F00,
M = 128, E = 126) and s_0 = 3.0 (0x4040, M = 192, E = 128). The exact product
is 1000 x 128 x 192 x 2^(126 + 128 - 268) = 24,576,000 x 2^-14 = 1500.
Between 1024 and 2048 BF16 values are 8 apart, and 1500 lies halfway between
1496 and 1504. The tie goes to the even significand, giving 1504 (0x44BC), and
the sign is 1 XOR 0 XOR 0 = 1. The result is 0xC4BC.

The special cases behave like this:

======= ================ ============== ======== ==============================
G       s_i              s_j            result   rule
======= ================ ============== ======== ==============================
7       0x7FC1 (NaN)     0x0000         0x7FC0   1
5       0xFF80 (-inf)    0x4000 (2)     0xFF80   3, sign from s_i
0       0x7F80 (+inf)    0x4000 (2)     0x7FC0   3
0       0xC000 (-2)      0x4040 (3)     0x8000   4, negative zero
2       0x7F00 (2^127)   0x4000 (2)     0x7F80   5, overflow
1       0x0001 (2^-133)  0x3F80 (1)     0x0001   5, smallest subnormal
1       0x0001 (2^-133)  0x3F00 (0.5)   0x0000   5, tie to even rounds to zero
3       0x0001 (2^-133)  0x3F00 (0.5)   0x0002   5, tie to even rounds up
2^21    0x4000 (2)       0x4000 (2)     0x4B00   5, largest G
======= ================ ============== ======== ==============================

Array and tile
--------------

PE(r,c) sits in row r (tile r/2) and column c. Row operands enter each tile
on its west edge and move east one column a cycle. Column operands enter
tile 0 on its north edge and move south one row a cycle, through all eight
tiles. The finished sums leave the same way, shifted south out of tile 7.

Tile ports
~~~~~~~~~~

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

C is ``COLUMNS``, so the 8C, C and 32C buses are 120, 15 and 480 bits wide.
Row r of a tile is bits [8r+7:8r] of ``row_data`` and bit r of the three tag
buses. Column c is bits [8c+7:8c] of the column buses, bit c of
``col_*_valid`` and bits [32c+31:32c] of the drain buses. A tile has 615 pins
on each of its north and south edges.

PE registers
~~~~~~~~~~~~

Each PE (module ``dot_pe``) holds these registers. The placement scripts find
them by these names.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - register
     - bits
     - function
   * - ``a_data``
     - 8
     - row operand, gated, loads on the west valid
   * - ``a_valid a_first a_last``
     - 3
     - row tags, free clock, only ``a_valid`` reset
   * - ``b_data``
     - 8
     - column operand, gated, loads on the north valid
   * - ``b_valid``
     - 1
     - column valid, free clock, reset
   * - ``product``
     - 16
     - ``a_data x b_data``, gated by ``a_valid``
   * - ``p_valid p_first p_last``
     - 3
     - tags one cycle later, free clock, only ``p_valid`` reset
   * - ``acc``
     - 32
     - gated by ``p_valid``, loads ``product`` when ``p_first`` and
       ``acc + product`` otherwise
   * - ``acc_done``
     - 1
     - ``p_valid & p_last``, free clock, reset
   * - ``drain``
     - 32
     - gated, loads the north ``drain`` when the tile's ``drain_shift_q`` is
       set, else ``acc`` when ``acc_done``

That is 104 flops a PE. The valid and tag bits and the registers that take
reset run on the free clock. A gated tag would keep its last value once the
valid fell, and a synchronous reset cannot clear a flop whose clock is
stopped. The first and last tags take no reset, because they are read only
together with their valid.

``p_valid``, ``p_first`` and ``p_last`` of PE(r,c) hold the same values as
``a_valid``, ``a_first`` and ``a_last`` of PE(r,c+1), since both register the
``a_*`` of PE(r,c). Synthesis merges each such pair into one flop, so a tile
of 30 PEs keeps 3,038 of its 3,122 flops, and the placement scripts place
whichever copy survives.

The tile registers ``drain_shift`` into ``drain_shift_q`` and ``rst_n`` into
``reset_q``, both on the free clock, and ``drain_shift_q`` is reset by
``reset_q``. The ``a_*`` and ``b_*`` registers of the edge PEs load straight
from the tile pins, the south PEs' ``b_*`` and
``drain`` drive the south pins, and ``drain_in`` feeds the north PEs'
``drain``. Each tile input goes straight to a register and each output comes
straight from one. A tile-to-tile hop is then flop, buffer, a few microns of
channel, buffer, flop. Tile 0's ``drain_in`` is tied to zero.

Cycle contract
~~~~~~~~~~~~~~

Cycle n is the cycle after rising edge n. If the top presents element k of
row r at the tile's west pins in cycle n, the ``a_*`` registers of PE(r,c)
hold it in cycle n + 1 + c. The column side works the same way with rows in
place of columns.

For a block started at t0 the top presents element k of row r in cycle
t0 + k + r and element k of column c in cycle t0 + k + c. PE(r,c) therefore
sees element k in cycle t0 + k + r + c + 1, its ``acc_done`` is set in cycle
t0 + r + c + 130, and its ``drain`` holds G from cycle t0 + r + c + 131. The
last capture, at PE(15,14), is visible from cycle t0 + COLUMNS + 145, which is
t0 + 160.

If the top presents ``drain_shift`` in cycles D - 1 to D + 14 (16 cycles),
``drain_shift_q`` is set in cycles D to D + 15 and tile 7's ``drain_out``
shows array row 15 - m in cycle D + m, for m = 0 to 15. D must be at least
t0 + COLUMNS + 145 = t0 + 160, so that all captures are done, and the last
shift must come before the next block's first capture in cycle t0 + 258. That
bounds D to t0 + 160 to t0 + 242. The sequencer drains every block at the
earliest, D = t0 + 160.

One block
~~~~~~~~~

The table follows one block started at t0 = 0, with the drain at its
earliest (D = 160).

=========== =====================================================================
cycle       event
=========== =====================================================================
0           element 0 of row 0 and of column 0 at tile 0's west and north pins
1           PE(0,0) ``a_*`` and ``b_*`` hold element 0
2           PE(0,0) ``product`` holds the product of element 0
3           PE(0,0) ``acc`` holds it (``p_first``)
15          element 0 of row 15 at tile 7's west pins
30          PE(15,14) ``a_*`` and ``b_*`` hold element 0
127         element 127 of row 0 and of column 0 at the pins, ``row_last`` set
128         element 0 of the next block at row 0, if a block follows
130         PE(0,0) ``acc`` holds G(0,0) and ``acc_done`` is set
131         PE(0,0) ``drain`` holds G(0,0)
141         element 127 of column 14 at tile 0's north pins
142         element 127 of row 15 at tile 7's west pins
159         PE(15,14) ``acc_done`` set, ``drain_shift`` presented from here
160         last capture done, ``drain_out`` of tile 7 shows row 15
175         ``drain_out`` shows row 0, the last row of the block
258         first capture of the next block, at PE(0,0)
=========== =====================================================================

Top units
---------

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - unit
     - module
     - function
   * - input interface
     - ``dot_input_if``
     - pin registers, two-entry skid buffer, header decode, length check,
       SRAM writes
   * - input SRAMs
     - ``dot_sram_256x128``
     - bank A and bank B, each a group-0 and a group-1 ``fakeram_256x128``
   * - block sequencer
     - ``dot_block_sequencer``
     - issues blocks, reserves drain slots and ring words, copies scales and
       dense words, drives tags and ``drain_shift``
   * - row feeder
     - ``dot_row_feeder``
     - row r delayed by r cycles, at the tiles' west pins
   * - column feeder
     - ``dot_column_feeder``
     - column c delayed by c cycles, at tile 0's north pins
   * - drain buffer
     - ``dot_drain_buffer``
     - two ``fakeram7_64x256`` side by side, 64 rows of 480 bits, four block
       slots, row register for writes and one for reads
   * - triangle compaction
     - ``dot_compaction``
     - walks the rows of each sample, reads drain rows, hands two values a
       cycle to the lanes, releases slots
   * - scale tables
     - ``dot_scale_tables``
     - two 32 x 16-bit tables used in turn, the two lanes, and the delay line
       that carries each pair's place in the packet beside the lanes
   * - scaling lane
     - ``dot_scale_lane``
     - one result a cycle, ``LANE_LATENCY`` stages, instantiated twice inside
       ``dot_scale_tables``
   * - output packer
     - ``dot_output_packer``
     - gathers 16 values a word, writes it at its place in the packet's ring
       region
   * - output ring
     - ``dot_output_ring``
     - one ``fakeram7_64x256``, 64 words, write and read arbitration, word
       valid bits, a queue of eight packets
   * - output interface
     - ``dot_output_if``
     - two-entry FIFO, registered ``out_*`` pins

The macros sit inside the wrappers ``dot_sram_256x128`` and
``dot_sram_64x256``, and the simulation models of both are in ``macros/``.
The macros are single-port. They take one access a cycle, a read returns the
old word in the next cycle, and read data is undefined after a cycle without
a read.

The scaling lane decodes both scales, multiplies \|G\| by the two
significands through partial products, normalizes the product, aligns it to
the BF16 grid with guard and sticky bits and rounds, over ``LANE_LATENCY``
register stages. It reads bits 21 to 0 of the sum as the magnitude, bit 31 as
the sign and a test of all 32 bits for zero, which is exact because a sum never
exceeds 2^21 in magnitude. The NaN, infinity and zero cases are decided at the
input and carried beside the data path. The lanes run on the free clock with
no clock gate.

Memories
--------

Input banks
~~~~~~~~~~~

Samples alternate between bank A and bank B. Each bank holds one sample.

=============== ==================== ==========================
SRAM            words 0 to 127       upper words
=============== ==================== ==========================
group 0         group 0, word k      128 to 143, dense beats
                = element k          0 to 15
group 1         group 1, word k      128 to 131, scale beats
                = element k          0 to 3
=============== ==================== ==========================

A word holds element k of all 16 vectors of its group. A block reads both
macros of the bank at once, and the feeders take element k of the band's 16 row
vectors and of the block's 15 column vectors from the 32 vectors of the pair. A
bank is written only while the array is not reading it. A dropped sample leaves
its bank free for the next sample.

Drain buffer
~~~~~~~~~~~~

The drain buffer is 64 rows of 480 bits. The low macro holds columns 0 to 7
of a row and the high macro columns 8 to 14, column c at bits [32c+31:32c],
and the upper 32 bits of the high macro are unused. Block slot s holds array
row r at address 16s + r.

Tile 7's ``drain_out`` is registered once at the top and written in the next
cycle. Row 0 leaves the array last, so its write marks the slot as filled. A
read goes to the macros only in a cycle without a write, and its data is held
in one read register until the next read returns.

Output ring
~~~~~~~~~~~

The output ring holds 64 words. A packet's region is W(N) consecutive words,
modulo 64, from its base, and the next packet's base follows it. For example,
from reset three 27-vector packets take words 0 to 29, 30 to 59, and 60 to 63
followed by 0 to 25. The third can only be reserved once 26 words of the first
have been read out.

Each word has a valid bit, set by its write and cleared by its read. Because
the first base after reset is 0 and the regions follow each other, the ring
simply reads the addresses in order from 0 and waits at a word that is not yet
valid. A queue of the issued packets gives the tag and the last word of the
packet being read. An entry stays until the packet's last word is read, while
the sequencer counts each word free once it is read, so the queue holds
every packet that still has a word in the ring. These are the partly read
packet at the head, with at least one word, and at most seven whole packets
of at least W(2) = 9 words in the other 63, so the queue has eight entries.

Sharing the SRAMs
~~~~~~~~~~~~~~~~~

The macros are single-port, and their users take turns.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - memory
     - users
     - how they share it
   * - input bank
     - input writer, scale and dense copies, array reads
     - The writer fills a bank only while no committed sample uses it. The
       copies run at the sample's issue, before its first block reads the
       bank. Scale beat s is read together with dense beat s, since both sit
       at word 128 + s of their macros. The three do not meet on one
       macro.
   * - drain buffer
     - drain writes, compaction reads
     - A drain write cannot wait, because the array never stalls. It wins
       and the compaction read moves to a later cycle. They do not address
       the same slot.
   * - output ring
     - packer writes, dense copy writes, output reads
     - The packer wins, then the dense copy (``dense_ready`` low while it
       waits), then the output read. The lanes and the compaction do not wait
       for the ring.

None of these orders can be seen at the ports. The interface description
gives the port view.

Scheduling
----------

Blocks
~~~~~~

Band R holds rows 16R to 16R + 15. With i_max(R) = min(16R + 15, N - 1),
band R needs nb(R) = ceil(i_max(R) / COLUMNS) column blocks when
i_max(R) >= 16R, and none otherwise. Blocks run band-major, (0,0), then (1,0),
(1,1) and so on. Block (R,Cb) streams row vectors 16R to 16R + 15 and column
vectors COLUMNS x Cb to COLUMNS x Cb + COLUMNS - 1 for elements 0 to 127.
With 15 columns a sample of 16 or fewer vectors needs one block, a sample of
17 to 31 vectors three, and a 32-vector sample four. Block (1,2) exists only
at N = 32 and carries vectors 30 and 31 in columns 0 and 1. The column feeder
has no source for vectors 32 and above, so columns 2 to 14 of that block read
as zero. With 16 columns N = 17 needs two blocks and N = 18 to 32 three, and
there is no block (1,2).

The sequencer issues a sample (``sample_issue``) only when four things hold:

* the sample's bank is complete,
* a scale table is free, which means the lanes have taken the last pair of
  the sample that used it before,
* the ring has W(N) free words,
* the previous sample's scale and dense copy is complete.

It then reserves the table and the ring region, copies the four scale words
into the table and the 16 dense words into the region's first 8 words (word w
is dense beat 2w+1 over dense beat 2w), and issues the blocks. Each block is
issued only when a drain slot is free. Slots are taken and freed in order, so
block b of a sample whose first block took slot s uses slot (s + b) mod 4.
Blocks run back to back, and the array never stalls once a block is issued.

Compaction and output
~~~~~~~~~~~~~~~~~~~~~

The compaction takes the rows of each sample in order, i = 1 to N - 1. For
each column block Cb with COLUMNS x Cb < i, it reads drain row i mod 16 of
block (i / 16, Cb) and hands the values j = COLUMNS x Cb to
min(i, COLUMNS x Cb + COLUMNS) - 1 to the lanes, two a cycle, lane 0 taking
the lower j. A pair never spans two drain rows. Take row 20 of a 27-vector
sample as an example. It reads row 4 of block (1,0) and gives j = 0 to 14 in
eight cycles, the last one with lane 1 idle, then row 4 of block (1,1) and
gives j = 15 to 19 in three cycles.

A drain row is read at its first pair and is held in the drain buffer's read
register while its pairs go out. The next read lands just as the previous row
runs out, so rows follow without a gap unless a drain write takes the macro
cycle. A row starts when the last block that it reads is filled, and since
the blocks of a band fill in order, the others are filled by then. A slot is
released when its last read is issued (``slot_release`` with
``slot_release_id``). That is safe because the next block to use the slot
drains at least 160 cycles after it starts.

After the last pair of a sample the compaction leaves one cycle idle. A last
value that spills into a new word is written by the packer in the following
cycle, and the idle cycle keeps the packer free for it. The compaction queues
at most two issued samples, a bound that the two scale tables set.

The packer writes each word at its place in the region in the cycle its last
value arrives, and the output interface sends words in order once they are
written. A word that finds the interface's FIFO empty goes straight to the
pins. The interface requests a ring read only while its FIFO can take every
word in flight, so the request depends on registered state alone and never on
``out_ready``. Backpressure from ``out_ready`` therefore stops at the sample
issue and never reaches a running block.

A 27-vector sample
~~~~~~~~~~~~~~~~~~

The table follows a 27-vector sample in steady traffic with the sink ready.
T is the cycle in which element 0 of its block (0,0) is at the tile pins (t0
of that block), and each drain is taken at its earliest. The block and drain
cycles follow from the cycle contract. The compaction and output cycles are
approximate and move by a few cycles with the pipeline depths of the output
side.

========================= =====================================================
cycle                     event
========================= =====================================================
about T - 107             sample issued as soon as its bank is complete, then
                          about 30 cycles of scale and dense copies
T                         block (0,0) starts in slot s
T + 128                   block (1,0) starts in slot s + 1
T + 160 to T + 175        block (0,0) drains into slot s
about T + 184 to T + 247  rows 1 to 15, 120 values in 64 cycles, once the
                          previous sample's rows are done. Slot s is freed at
                          the read of row 15.
about T + 195             first beat of the packet, right after the previous
                          packet's last beat
T + 256                   block (1,1) starts in slot s + 2
T + 288 to T + 303        block (1,0) drains into slot s + 1
T + 384                   next sample's block (0,0) starts in slot s + 3
T + 416 to T + 431        block (1,1) drains into slot s + 2
about T + 433 to T + 566  rows 16 to 26, 231 values. Every row reads blocks
                          (1,0) and (1,1), so row 16 waits for block (1,1).
T + 512                   next sample's block (1,0) starts in slot s
about T + 543 and T + 561 the reads of row 26 free slots s + 1 and s + 2
T + 544 to T + 559        next sample's block (0,0) drains, and the compaction
                          pauses for its 16 writes
about T + 569             last pair enters the lanes, ``table_release``
about T + 578             last beat of the packet
T + 640                   next sample's block (1,1) starts in slot s + 1
========================= =====================================================

The packet has 30 words. Words 0 to 7 hold the dense values and are written by
the copy. Words 8 to 14 (values 128 to 239) are written between about T + 202
and T + 252, and words 15 to 29 between about T + 445 and T + 575, as the
band-1 rows complete them. The packet thus leaves over about 384 cycles, and
the next packet follows at once. Each 27-vector sample holds at most three
slots, which leaves the fourth free when the next sample starts.

A 32-vector sample holds all four slots. Its last row reads block (1,2),
which drains at T + 544, and the row frees slot s + 1 only about ten cycles
before the next sample's block (1,0) needs it at T + 640. The compaction must
therefore keep up two values a cycle across row changes and drain writes.

Intervals
~~~~~~~~~

The sample interval is the number of cycles between the first beats of
consecutive packets in steady traffic, with the input at one beat a cycle and
the sink ready. It is the largest of the array time (128 cycles a block), the
sample's input beats (149 up to N = 16, 277 above) and half the time that a
bank stays busy, because the two banks take turns. A bank is busy for the
sample's input beats, about 34 cycles of commit, issue and copies, and the
sample's array time. Up to N = 16 every other header waits 13 cycles for a
bank, and the intervals alternate between 162 and 149 cycles, 155.5 on
average.

======== ======= ===========================
N        blocks  interval
======== ======= ===========================
2 to 16  1       155.5 (162 and 149 in turn)
17 to 31 3       384
32       4       512
======== ======= ===========================

The table is for 15 columns. With 16 columns N = 17 takes two blocks and
intervals of 289 and 278 cycles in turn (283.5 on average), and N = 18 to 32
takes three blocks (384).

At N = 27 the column count decides whether the 400-cycle limit is met:

=========== ================ =========
COLUMNS     blocks at N = 27 interval
=========== ================ =========
16 or 15    3                384
14 or 13    4                512
12          5                640
=========== ================ =========

In steady 27-vector traffic the writer fills the free bank in 277 cycles while
the array reads the other one for 384, so ``in_ready`` is low about 107 of
every 384 cycles. For the same reason the source can leave gaps of up to
about 107 cycles a sample without lowering the throughput. The bench measures
the interval as the cycles between consecutive packets' first beats in its
workload run and prints it as ``FIGURE sample_interval_cycles``.

Sequencer to output side
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - signal
     - bits
     - meaning
   * - ``sample_issue``
     - 1
     - pulse, a sample's first block is committed
   * - ``sample_count``
     - 6
     - its N
   * - ``sample_tag``
     - 16
     - its tag
   * - ``sample_table``
     - 1
     - its scale table
   * - ``sample_ring_base``
     - 6
     - its ring base
   * - ``sample_slot``
     - 2
     - slot of its first block
   * - ``scale_write``
     - 1
     - one scale beat for the table in ``scale_table``
   * - ``scale_table``
     - 1
     - the table
   * - ``scale_index``
     - 2
     - scale beat 0 to 3
   * - ``scale_data``
     - 128
     - the beat
   * - ``dense_write``
     - 1
     - one ring word of dense values
   * - ``dense_address``
     - 6
     - its ring address
   * - ``dense_data``
     - 256
     - the word
   * - ``dense_ready``
     - 1
     - the ring takes the dense word in this cycle
   * - ``drain_row_valid``
     - 1
     - tile 7's ``drain_out`` holds a row in this cycle
   * - ``drain_row_address``
     - 6
     - its drain buffer address, 16 x slot + row
   * - ``slot_release``
     - 1
     - pulse, a drain slot is free again
   * - ``slot_release_id``
     - 2
     - the slot being freed
   * - ``table_release``
     - 1
     - pulse, a table is free again
   * - ``table_release_id``
     - 1
     - which table
   * - ``ring_release``
     - 1
     - pulse, one ring word was read out and is free

``sample_issue`` comes before the sample's scale and dense writes and before
any of its drain rows, and the next ``sample_issue`` waits until the copy is
complete. ``table_release`` pulses when the sample's last pair enters the
lanes. Since slots are freed in order, the sequencer only counts the
``slot_release`` pulses, and the drain buffer uses ``slot_release_id`` to
clear the slot's filled flag.

Clocking
--------

There is one functional clock, ``clk``. In scan shift the same pin runs at
100 MHz (10 ns) with ``scan_en`` high.

The clock pin is at the south-west corner, where the chip's spine ends. A
trunk runs north between the input SRAMs and the tile stack into a tree over
the eight tile clock pins. These sit at the same place on the west edge of
each tile. The tree leads each tile pin over the one north of it by 7.5 ps
at SS, half of the 15 ps that the hold budget below allows, so that routing
can move a pin by several ps either way without breaking the order. Within
each pair the lead comes from the leaf buffers' sizes, and between pairs
from where the tree's nodes stand between their children. Routing made
those wire-made leads up to 25 ps long in release 1.3, so the ECO sets
every lead again on the extracted wires by resizing one buffer of the tree
at each crossing.

The top's registers fall into three bands around the tile stack: south,
west and north. Each band has a branch of its own from the root buffer,
with repeaters to the band's middle, where one tree takes the band's clock
gates and one its plain flops. Each gate has leaves of its own. Delay
buffers in front of each band's root bring its registers level with the
tiles' flops. Up to release 1.3 one register branch served all three bands
from a root in the middle of the west band, so the drain buffer's registers
at the south end were reached over about 490 um of branch, although they
lie 155 to 225 um from the clock pin.

A tile's internal clock latency comes from its layout, and the top tree
reaches the mean tile pin earlier by that amount. Tile and top registers are
then clocked together on average, and tiles 0 and 7 sit about 26 ps after
and before the top's registers.

Inside the tile each column has one leaf buffer on the edge between its two
PEs, which clocks both rows of the column. The hold budget below relies on
that.

============================================================ ================
target                                                       limit
============================================================ ================
insertion delay to every flop and SRAM clock pin, any corner at most 595 ps
skew across the tiles and the top                            at most 100 ps
port registers at each level against their mean arrival      within 30 ps
clock uncertainty                                            27 ps setup,
                                                             8 ps hold
on-chip variation, early and late                            5%
============================================================ ================

Setup is checked at SS and hold at SS and FF.

Hold between tiles
~~~~~~~~~~~~~~~~~~

A hop from tile t to tile t+1 (column operands, column valids and drain) runs
from a flop in tile t across a 1.08 um channel to a flop in tile t+1. At FF its
data delay is only about 55 ps (clock to QN, two buffers and the channel), and
it must cover the whole difference in clock arrival between the launching and
the capturing register. We budget that difference as one sum.

=============================================================== ==========
term                                                            budget
=============================================================== ==========
tile clock pins of adjacent tiles, tile t+1 never later than t  15 ps
north-row against south-row registers of one column in a tile,  10 ps
both rows on the same leaf buffers
OCV on the clock paths that the two tiles do not share, at FF   about 13 ps
hold uncertainty                                                8 ps
total                                                           about 46 ps
=============================================================== ==========

The 55 ps of data delay and the 13 ps of OCV are estimates from the cell
library and the planned tree, to be replaced by the flat timing figures of the
first routed run. Against 55 ps of data delay the sum leaves about 9 ps, which
is too thin to rely on across 615 bits and seven tile pairs. The tile's
constraints therefore give the north inputs a minimum input delay below 0, so
that hold repair after the tile's clock tree puts delay cells on them. Up to
release 1.1 it was -60 ps, for 60 ps of hold margin at FF, and the tile
carried 1,688 delay cells, mostly two on each north input. Flat timing of
release 1.1 then found every hop at 114.3 ps of hold slack or more at FF and
221 ps or more at SS, so the hop had about 54 ps beyond the tile's margin.
The margin is now 25 ps, and release 1.2 kept 78.1 ps or more on every hop
at FF. The cells it saves bring the tile back under its utilization bound. Setup on the
hop has most of the 889 ps period to spare at SS.

Because data flows south, a tile clock that arrives early relative to the tile
above only helps hold, and this is why tile t+1 may be earlier than tile t but
not later. The same sum is budgeted for the row feeder into the tiles' west
pins, the column feeder into tile 0's north pins and tile 7's ``drain_out``
into the top's drain registers.

Reset
-----

There is one reset, ``rst_n``, active low and synchronous to ``clk``. The
first reset register (``reset_pin_q`` in ``dot_engine``) samples the pin.
Every control register of the top is reset by a registered copy, and each
tile registers the copy it receives again (``reset_q`` in ``dot_tile``). Data
registers (operands, products, sums, SRAM data, skid and FIFO payloads) take
no reset. Tags that travel with a valid across a level boundary are reset
with it, so that every control pin is known after reset. The row feeder resets
``row_first`` and ``row_last`` with ``row_valid``, and the output interface
resets ``out_last`` with ``out_valid``. Inside the tile the first and last
tags take no reset (see PE registers).

``in_ready`` and ``out_valid`` are each the AND of their pin register and
``reset_pin_q``. Let E1 be the first rising edge that samples ``rst_n`` low
and EH the first edge after it that samples ``rst_n`` high.

* A transfer on either stream at E1 completes on the wire. An input beat
  taken at E1 is discarded by the reset, because the input parser halts while
  ``reset_pin_q`` is low. The beat writes nothing and gives no commit and no
  ``in_error``. An output beat taken at E1 has left the engine.
* No transfer completes at any edge after E1 up to and including EH.
* ``rst_n`` must be low for at least 8 consecutive edges. That clears the
  reset pipeline (pin register, distribution register, tile register), every
  valid bit and both skid buffers (the input interface's skid buffer and the
  output interface's FIFO).
* After reset N is 27 and the output tag is 0, both banks are empty, the
  output ring is empty and the first beat accepted is a header.
* The gather engine and the MLP are reset by the same ``rst_n``. The gather
  engine restarts at a packet boundary and the MLP discards a partial
  packet, so both streams realign at reset.

Scan and clock gating
---------------------

Every register becomes a scan flop after synthesis (SDFH, which has only QN,
so the chains invert). Chains hold at most about 1,000 flops and ``scan_en``
selects shift. A tile's RTL has 3,122 flops (30 PEs of 104 flops, with
``drain_shift_q`` and ``reset_q``), and after the merge of the tag registers
3,038 remain, 759 or 760 on each of its four chains. The tile chains go
straight to top ports. The top's own 7,674 flops form eight chains of 959 or
960. In the RTL the scan ports exist and ``scan_out`` is tied low.

Clock gates are ``ICGx1_ASAP7_75t_L`` cells behind ``dot_clock_gate``, with
the test enable on ``scan_en`` so that all gates are open during shift. They
gate the PE data registers by their valid and the PE drain registers by
capture and shift, five gates a PE and 150 a tile. At the top they gate the
feeder skew registers, the bank read register, the scale table beats, the
drain buffer's row registers, the packer's value registers and the output
interface's FIFO entries and pin registers. The scaling lanes are not
gated.

At the top, a gate with more than 24 registers is copied during clock tree
synthesis, one copy above each leaf buffer of its registers, all on the
same enable and ``scan_en``. The copies are sinks of the tree over the
gates like any other gate. They sit one leaf buffer ahead of their
registers rather than a whole branch ahead, which leaves the enables of the
output interface's gates time to follow ``out_ready``. The branch above the
copies then runs on every cycle, which costs about 1 to 2 mW at TT by the
kit's tables.

Floorplan
---------

The die is a tall rectangle, three times as high as wide. The tiles are
stacked on the east side, the input SRAMs and feeders run along the west
edge, and the drain, compaction and output logic fill the south band. Data
thus enters on the west, passes through the tiles from north to south and
leaves on the south.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - region
     - content
     - size
   * - tile stack, east
     - tiles 0 (north) to 7 (south), all R0 at one x, pins aligned so that
       each hop is a straight M5 wire, 1.08 um channels with no cells (at
       most 10 um)
     - 137.16 x 48.6 um a tile
   * - north band
     - column feeder, each column's skew registers above that column's
       tile-0 pins
     - 11.34 um high
   * - west column
     - the four input SRAMs stacked from the north end and mirrored so that
       their pins face east. Between them and the tiles, the west band with
       the input interface beside tile 0, rows 0 to 13 of the row
       feeder and room for hold cells in front of the SRAM pins. Rows 14 and
       15 of the row feeder below the stack, beside tile 7
     - 16.72 um of SRAM and a 17.30 um band
   * - south band
     - the output ring at the west end, then the two drain buffer macros
       facing each other with the compaction between them. The scale tables,
       lanes, packer and output interface in the gaps and the strip above
       the macros, and beyond it below the SRAM stack
     - 55.56 um high

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - pins
     - place
   * - ``in_*``
     - west edge, beside the write pins of the northern input SRAM
   * - ``out_*``
     - south edge, between the output ring and the low drain buffer macro
   * - ``clk``
     - south edge, 1 um from the south-west corner
   * - ``rst_n``, ``scan_en``
     - west edge, level with the middle of tile 4
   * - ``scan_in``, ``scan_out``
     - west edge, the chains of tile t at the foot of tile t and the top's
       chains below the SRAM stack

West pins are on M6, because the SRAMs block M1 to M4 along that edge. Signals
use M1 to M6 in the tile and M1 to M7 at the top, and M8 and M9 carry power.
Each SRAM input needs about 50 ps of hold at all corners, and room for five
buffers an input is kept free in front of the SRAM pins. The SRAM models have
a typical view only, which makes this figure and their 218 ps access time
estimates. The compaction's 16-to-2 select reaches across both drain buffer
macros' read pins (12.3 um of each inner edge) and the channel between them.

Utilization is the level's standard-cell area over its core less the macro and
tile footprints and the channels, counted on the placed netlist. The targets
are 58% in the tile and 46% at the top. The tile meets its target. The top
misses it, at 30.8%, because its west band had to be widened for routing (see
Derived sizes). Its die is set by the tile stack, the SRAM column and the
feeder bands.

Derived sizes
~~~~~~~~~~~~~

The sizes below come from the synthesized netlists at 15 columns, with every
flop counted as its scan flop. The original plan estimated them from
0.36 um2 a scan flop and 0.08 um2 for any other cell, which gave a
117 x 42 um tile and a 140 x 434 um die.

*Tile.* Synthesis gives 27,486 cells (3,038 flops, 150 clock gates), which is
3,728.8 um2 of cells. At 58% that needs a core of 6,429 um2. Kept at the
planned aspect ratio of 117 to 41, the core would be 135.4 um wide, which is
9.03 um a column slice. We round the slice up to 9.072 um, which is 21 steps
of 0.432 um (each 8 sites and 9 M5 tracks), so every slice starts at the same
site and track phase, and the core is 136.08 um wide. Its height is
6,429 / 136.08 = 47.24 um, rounded up to 47.52 um (176 rows) so that each PE
half holds a whole number of row pairs. A margin of 0.54 um for the pins gives
a die of 137.16 x 48.6 um, at 57.7% (run record "Tile synthesis settings for
889 ps"). The 615 north pins are then about 0.22 um apart.

*North band.* Column c of the column feeder has c + 1 register stages of 8
bits, and the shared valid line adds one flop a column. The deepest column
(14) thus holds 121 flops, about 51 um2 with their inverters and clock gates.
At 46% that would take 12.2 um of height over a 9.07 um slice, and 2.1 um
of rows cut above tile 0 would bring the band to 16.2 um. The band is
11.34 um instead, 11.46 um of rows on the row grid, so that the die meets
its outline goal. The deepest slice is then filled well above 46%, which
the feeder can take because its paths are single register hops.

*West column.* The input SRAM (``fakeram_256x128``) is 16.72 x 84 um, and the
stack of four, with 1.08 um between them, is 339.24 um tall. Each half of the
block register muxes the two banks of one group, so the two banks of a group
stand next to each other, group 0 to the north. Row r of the row feeder has r + 1 register
stages of 8 bits, and the three tag lines add three flops a row. Rows 14 and
15 are the largest and sit below the SRAM stack beside tile 7. By area the
west band needs 7.56 um (1.08 um of rows cut at the SRAM, 2.16 um of
hold-cell room, at least 3.2 um of feeder rows and 1.08 um of rows cut at the
tile). By routing it needs more: about 1,100 nets run north and south beside
the SRAMs and tiles, which block every layer up to M4 and M6, and at 7.56 um
global routing failed with 241,735 overflows, and at 13.3 and 14.9 um it
still overflowed. The band is therefore 17.28 um, 17.30 um once the tile
origin snaps to its grid (run records "dot_engine: global route" and
"dot_engine: floorplan for the die area goal").

*South band.* The drain buffer and ring macros (``fakeram7_64x256``) are
33.25 x 46.8 um. Their height, 1.08 um of cut rows and a strip of about 8 um
for tile 7's drain registers, their hold cells and the output side make the
55.56 um band.

*Channels.* A hop is a straight M5 wire between pins at the same x, so a
channel needs no more height than keeps the two tiles' pins apart. It is
1.08 um, 1.128 um on the tile grid.

*Die.* The width is the 0.54 um core margin, the SRAM column, the west band,
the tile and the margin again, 0.54 + 16.72 + 17.28 + 137.16 + 0.54 =
172.24 um, which the 1.728 um tile grid brings to 172.260 um. The height is
0.54 + 55.56 + 8 x 48.6 + 7 x 1.128 + 11.34 + 0.54 = 464.28 um, which the
tile grid and the row height bring to 464.940 um. The die is
172.260 x 464.940 um, 80,091 um2 against the goal of 80,200 um2 (run record
"dot_engine: floorplan for the die area goal"). The top synthesizes to about
32,900 cells, whose 5,171 um2, with every flop counted as its scan flop,
fill 35.2% of the core less the tiles, channels and SRAMs.

The earlier floorplans are in the run records: 164.16 x 495.45 um at 40.5%
("dot_engine: first placement with the tile abstract"), then
164.16 x 488.16 um at 45.9% with a 13.5 um north band and a 7.56 um west
band ("dot_engine: floorplan utilization", "dot_engine: final placement"),
which placed but could not be routed, and 174.528 x 490.860 um with 4 um
channels, which was routed first ("dot_engine: first whole sign-off runs").

Bit-slice placement
~~~~~~~~~~~~~~~~~~~

In each tile a script places the ``a_*``, ``b_*``, ``product``, ``acc`` and
``drain`` registers of each column bit by bit in a slice under that column's
north and south pins, and global placement puts the multipliers and adders
around them. At the top the feeder skew registers are placed the same way,
against the tiles' west pins and tile 0's column pins. A register that
synthesis merged with another is placed once, wherever the surviving copy
belongs. In the tile these are the ``p_*`` tags of a PE, merged with the
``a_*`` registers of the PE to its east. At the top, synthesis keeps the two
feeders' valid lines, the reset copies and the scale lookup copies apart,
because a merged flop would serve both ends of the die. After
placement and again after routing, a report at each level shows that each
scripted register lies inside its slice.

Power
-----

The tile's grid has M1 and M2 rails with M5 and M6 straps, and its supply
pins are on M6. The top adds M7 straps that land on the tiles' M6 pins and,
through M5, on the SRAMs' M4 pins, then M8 and M9 meshes, with its supply pins
on M9.

The static drop is at most 3% per rail. Because the drops of the two levels
add, it is shared as 1% in the tile and 2% at the top, which at the typical
0.7 V is 7 mV and 14 mV. For the IR analysis each 256x128 macro draws 6 mW
and each 64x256 macro 4 mW, 36 mW for the seven. Each tile instance draws the
tile's own power, taken from its routed netlist at the workload's activity.
The top's IR run fails if any macro has no load.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - budget
     - figure
   * - cells
     - The original plan estimated about 24,000 a tile, 16,000 at the top
       and 208,000 placed in all. At placement the tile has 28,685 and the
       top 37,877, about 267,000 in all (run records "Tile synthesis settings
       for 889 ps" and "dot_engine: first placement with the tile
       abstract"). The top's synthesized 32,273 cells are just above the
       32,000 that its limits plan, and well inside the 48,000 (1.5 times
       the plan) that the size check allows. Hold cells are counted apart, those
       of the tile under Hold between tiles, and 3,000 to 4,000 are expected
       on the 1,344 SRAM inputs.
   * - clock
     - 889 ps at SS, 27 ps setup and 8 ps hold uncertainty, 5% OCV
   * - threshold voltage
     - SLVT at most 32% of cells, LVT free. Both levels are mapped to LVT and
       SLVT only. At placement SLVT is 18.0% of the tile's cells and 17.4% of
       the top's.
   * - west stream
     - 355 ps outside the engine on ``in_*``, as input delay on ``in_data``,
       ``in_valid`` and ``in_last`` and output delay on ``in_ready`` and
       ``in_error``
   * - south stream
     - 445 ps outside the engine on ``out_*``, as output delay on the outputs
       and input delay on ``out_ready``
   * - other ports
     - half a period, 445 ps
   * - scan shift
     - 4 ns outside the engine on every port, 40% of the 10 ns period
   * - throughput
     - a 27-vector sample every 384 cycles, at most 400

Port budgets count from the mean clock arrival at the port registers. An
input on ``in_*`` thus has 889 - 355 - 27 = 507 ps inside the engine to its
first register, setup included.

The main timing risks are the tile-to-tile hops, which depend on insertion
and skew between adjacent tiles, the single-cycle 32-bit accumulate, and the
compaction after the drain buffer read. The scaling lanes and the path from
the input SRAMs to the feeders are pipelined as deep as they need, since
latency costs no throughput there.

The first top placement showed two more (run record "dot_engine: first
placement with the tile abstract"). In functional timing ``scan_en`` has half
a period to reach eight tiles and every top flop, and the tile's own view
asks for it by 508.5 ps, which leaves too little for a tree across the die.
This budget is open. Stage 14 of the valid line that synthesis shares between
the feeders drives both tile 0's ``col_in_valid[14]`` at the north-east and
``row_valid`` of row 14 at tile 7's west pins, so it sets the worst path of
any placement that puts the flop at one end.
