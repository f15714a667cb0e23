Auxerre-DOT interface
=====================

The engine talks to the chip over two streams, both on ``clk``. Samples and
configurations arrive on a 128-bit stream from the embedding gather engine on
the west edge, and result packets leave on a 256-bit stream to the top MLP on
the south edge. There are no software-visible registers. The only state that a
user sets is the configuration (vector count N and output tag), and it arrives
in-band on the input stream.

Ports of dot_engine
-------------------

.. list-table::
   :header-rows: 1
   :widths: 16 10 8 8 58

   * - name
     - direction
     - width
     - clock
     - description
   * - ``clk``
     - input
     - 1
     - 
     - clock, 889 ps in function and 10 ns in scan shift. It may stop low
       at any time, and the engine keeps its state.
   * - ``rst_n``
     - input
     - 1
     - ``clk``
     - synchronous reset, active low, at least 8 edges
   * - ``in_data``
     - input
     - 128
     - ``clk``
     - input beat
   * - ``in_valid``
     - input
     - 1
     - ``clk``
     - the source offers a beat
   * - ``in_last``
     - input
     - 1
     - ``clk``
     - the beat is the last of its packet
   * - ``in_ready``
     - output
     - 1
     - ``clk``
     - the engine takes a beat
   * - ``in_error``
     - output
     - 1
     - ``clk``
     - one-cycle pulse for each dropped packet
   * - ``out_data``
     - output
     - 256
     - ``clk``
     - 16 BF16 values
   * - ``out_valid``
     - output
     - 1
     - ``clk``
     - the engine offers a beat
   * - ``out_last``
     - output
     - 1
     - ``clk``
     - the beat is the last of its packet
   * - ``out_tag``
     - output
     - 16
     - ``clk``
     - tag of the sample, on every beat
   * - ``out_ready``
     - input
     - 1
     - ``clk``
     - the sink takes a beat
   * - ``scan_en``
     - input
     - 1
     - ``clk``
     - scan shift, also opens all clock gates. Low in function.
   * - ``scan_in``
     - input
     - 40
     - ``clk``
     - chain inputs. Bits 4t to 4t+3 serve tile t, bits 32 to 39 the top's
       logic.
   * - ``scan_out``
     - output
     - 40
     - ``clk``
     - chain outputs, numbered as ``scan_in``. Tied low in the RTL.

Streams
-------

A beat moves at a rising edge at which valid and ready are both high. We call
that edge the handshake of the beat. Cycle n is the cycle that follows edge
n.

* ``in_ready`` and ``out_valid`` are each the AND of a register and the
  first reset register, and the other outputs come straight from registers.
  No output depends on an input in the same cycle. ``out_last`` is reset
  together with ``out_valid``, so every control output is known after
  reset.
* The engine reads ``in_data`` and ``in_last`` only at a handshake. The
  source may lower ``in_valid`` without a handshake.
* Once ``out_valid`` is high it stays high, with ``out_data``, ``out_last``
  and ``out_tag`` unchanged, until the handshake. Reset is the one exception
  (see Reset).
* ``out_ready`` may change in any cycle.

No latency is promised from a sample's last input beat to its first output
beat. As an example, a 27-vector sample sent to an idle engine with the sink
ready gives its first output beat 10 cycles after the handshake of its last
input beat, and its last output beat about 600 cycles after it. These figures
are informative. The specification, section Scheduling, gives a worked
timeline in steady traffic.

Input packets
-------------

A packet ends with a beat that has ``in_last`` set, and its first beat is
a header.

================= ============ ========================= =====================
header field      bits         configuration             sample
================= ============ ========================= =====================
kind              [127:124]    1                         2
N                 [5:0]        2 to 32                   ignored
tag               [31:16]      output tag                ignored
other bits                     ignored                   ignored
================= ============ ========================= =====================

A configuration is the header alone. A sample continues with a fixed number of
beats, set by the N in force when its header is accepted.

=============== ================================ ================================
beats           content                          lane layout
=============== ================================ ================================
0               header
1 to 4          scale beat s = beat - 1          vector 8s+m, BF16, bits
                                                 [16m+15:16m]
5 to 20         dense beat d = beat - 5          dense value 8d+m, BF16, bits
                                                 [16m+15:16m]
21 to 148       group 0, element k = beat - 21   vector v, INT8, bits [8v+7:8v]
149 to 276      group 1 when N > 16,             vector 16+v, INT8, bits
                element k = beat - 149           [8v+7:8v]
=============== ================================ ================================

The last beat of a sample is beat 20 + 128 x ceil(N/16), which is beat 148
for N up to 16 and beat 276 above. Lanes of vectors at or above N are
don't-care.

Output packets
--------------

Each committed sample gives one packet of W(N) = ceil((128 + N(N-1)/2)/16)
beats, in the order in which the sample headers were accepted. Value v of a
packet is in beat v/16 at bits [16(v mod 16)+15:16(v mod 16)].

=============================== ===============================================
values                          content
=============================== ===============================================
0 to 127                        dense values, unchanged
128 + i(i-1)/2 + j              result (i,j) for 0 <= j < i < N, BF16
128 + N(N-1)/2 to 16 W(N) - 1   zero
=============================== ===============================================

``out_tag`` holds the sample's tag on every beat of the packet and
``out_last`` is set on beat W(N) - 1 only. The results are computed as the
specification, section Arithmetic, defines. For example a 27-vector sample
gives 30 beats, and result (26,25) is value 478, in beat 29 at bits
[239:224], followed by one zero value.

Configuration state
-------------------

================ ====== =========== =====================================
state            bits   after reset set by
================ ====== =========== =====================================
vector count N   6      27          configuration, header bits [5:0]
output tag       16     0           configuration, header bits [31:16]
================ ====== =========== =====================================

This is the only state that a user can set, and it cannot be read back.

When requests meet
------------------

Configuration and samples
~~~~~~~~~~~~~~~~~~~~~~~~~

A configuration applies to the samples whose header is accepted after the
configuration's beat. Samples accepted earlier keep the N and tag that were in
force at their header, even while they are still being written, computed or
sent. For example, take a 27-vector sample A with tag 5, then a configuration
with N = 2 and tag 9, then a sample B. A gives 30 beats with tag 5 and B gives
9 beats with tag 9, whatever the timing of the three packets.

A configuration cannot arrive inside a sample. Beats are parsed by position,
and all beats from a sample's header up to its last beat are sample data. A
group beat whose bits [127:124] read 1 is simply element data of vector 15 (or
31) and changes neither N nor the tag.

Malformed packets
~~~~~~~~~~~~~~~~~

A malformed packet is dropped up to and including its ``in_last`` beat, and the
next beat accepted after that is taken as a header. The examples assume
N = 27 is in force.

.. list-table::
   :header-rows: 1
   :widths: 32 38 30

   * - case
     - example
     - beats dropped
   * - kind neither 1 nor 2
     - header bits [127:124] = 0 or 3 to 15
     - header to ``in_last``
   * - configuration with N outside 2 to 32
     - N = 0, 1 or 33 to 63, ``in_last`` set
     - the header, N and tag stay as they were
   * - configuration without ``in_last``
     - ``in_last`` first set on beat 2
     - beats 0 to 2
   * - sample with an early ``in_last``
     - ``in_last`` on beat 100, or on the header
     - beats 0 to 100, or the header
   * - sample with a late ``in_last``
     - no ``in_last`` on beat 276, ``in_last`` on beat 300
     - beats 0 to 300

A dropped sample is never committed, uses no bank and gives no output. A
dropped configuration changes nothing. Packets before and after a dropped
packet are handled as if it had not been sent. A packet whose ``in_last``
does not come keeps being dropped. A sample header waits for a free bank,
but when the beat after it carries ``in_last`` the packet is dropped at once
without a bank, so its ``in_error`` does not wait for the array.

For each dropped packet ``in_error`` is high for a single cycle, and the pulses
come in packet order. The pulse of a packet comes no later than the eighth
cycle after the handshake of its ``in_last`` beat. With that handshake at edge
h, the pulse is in cycle h + 7 at the latest and is seen at edge h + 8 at the
latest. It never comes before the handshake of the ``in_last`` beat. The
testbench holds the engine to edge h + 8. As built, the pulse is in cycle
h + 1, or in cycle h + 2 when one beat is queued ahead of the ``in_last``
beat, and never later. Pulses of two packets may fall in consecutive cycles,
and ``in_error`` is then high for two cycles. The number of cycles with ``in_error`` high equals the number of
dropped packets, apart from the pulses that a reset may remove (see Reset).

Shared resources
~~~~~~~~~~~~~~~~

Inside the engine several requests can meet on one memory or one pool of
slots. None of these cases changes any value or the order of beats at the
ports. They only move the cycle at which a beat is taken or offered.

.. list-table::
   :header-rows: 1
   :widths: 16 32 30 22

   * - resource
     - requests
     - outcome
     - seen at the ports
   * - input bank SRAMs
     - input writes, scale and dense copies, array reads
     - not at once. The writer waits for a bank that no committed sample
       uses.
     - ``in_ready`` low once a sample header and the beat after it wait
       for a bank
   * - drain buffer SRAMs
     - drain writes, compaction reads
     - the drain write wins, the read follows in a later cycle
     - nothing
   * - output ring SRAM
     - packer writes, dense copy writes, output reads
     - packer first, then the dense copy, then the output read
     - an output beat may come a cycle later
   * - scale tables
     - a new sample while the lanes still use both tables
     - the sample waits for a free table
     - nothing
   * - drain slots
     - a new block while all four slots are taken
     - the block waits for a slot
     - nothing
   * - ring words
     - a new sample while fewer than W(N) words are free
     - the sample waits. Running blocks finish and their results stay in
       the ring.
     - ``in_ready`` falls as for the input banks once both hold waiting
       samples

With ``out_ready`` held low both banks come to hold samples that cannot
start. The engine still takes packets that need no bank, which are
configurations, packets of a kind other than 1 or 2 and samples that end on
their header or on the beat after it. A sample header and the beat after it
are taken and wait, and ``in_ready`` stays low until a bank is free. Once
``out_ready`` rises again the packets come out complete and in order,
however long the stall.

Reset
~~~~~

Let E1 be the first rising edge that samples ``rst_n`` low and EH the first
edge after it that samples ``rst_n`` high. ``rst_n`` must be low for at least
8 consecutive edges.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - edge
     - input stream
     - output stream
   * - E1
     - A handshake completes. The beat is discarded by the reset, along
       with the packet that it belongs to.
     - A handshake completes. The beat has left the engine.
   * - after E1 up to and including EH
     - No handshake, ``in_ready`` is low from cycle E1.
     - No handshake, ``out_valid`` is low from cycle E1.
   * - after EH
     - ``in_ready`` stays low through cycle EH + 1 and rises in cycle EH + 2
       when the engine can take a beat, so the first handshake can be at edge
       EH + 3. The first beat accepted is a header.
     - ``out_valid`` stays low until a sample accepted after EH has a beat
       ready.

For example, with ``rst_n`` sampled low at edges 100 to 107, E1 is edge 100
and EH edge 108. A beat offered with ``in_ready`` high before edge 100 is
taken at edge 100 and discarded, and no handshake on either stream completes
at edges 101 to 108. ``in_ready`` is low
in cycles 100 to 109 and high again in cycle 110, so the next beat can be
taken at edge 111. The source waits for ``in_ready`` rather than counting
cycles from EH.

After reset N is 27 and the tag is 0, both banks and the output ring are empty
and no packet is in progress on either stream. Everything the engine held at E1
is lost, which includes a partly received input packet, samples accepted but
not yet sent and the rest of an output packet under way. An output packet cut
by reset therefore ends without ``out_last``. A beat taken at E1 writes
nothing and gives no commit and no ``in_error``, because the input parser
halts while the first reset register is low. So a packet whose ``in_last``
beat is not taken before E1 gives no pulse. A packet whose ``in_last`` beat
is taken at the edge before E1 gives its pulse in cycle E1 or none. No pulse
for a packet from before E1 appears after EH. The gather engine and the MLP
are reset by the same ``rst_n``. The gather engine restarts at a packet
boundary and the MLP discards the partial packet, so both streams realign.

Ports of dot_tile
-----------------

The tile is an internal hardened block, placed eight times. C is
``COLUMNS`` (15), so the 8C, C and 32C buses are 120, 15 and 480 bits wide.
The timing of these ports is the cycle contract in the specification,
section Array and tile.

.. list-table::
   :header-rows: 1
   :widths: 16 6 10 8 8 52

   * - name
     - edge
     - direction
     - width
     - clock
     - description
   * - ``row_data``
     - west
     - input
     - 16
     - ``clk``
     - row operands, row r of the tile in bits [8r+7:8r]
   * - ``row_valid``
     - west
     - input
     - 2
     - ``clk``
     - row r carries an element
   * - ``row_first``
     - west
     - input
     - 2
     - ``clk``
     - element 0 of a block
   * - ``row_last``
     - west
     - input
     - 2
     - ``clk``
     - element 127 of a block
   * - ``drain_shift``
     - west
     - input
     - 1
     - ``clk``
     - shift the drain registers south, registered in ``drain_shift_q``
   * - ``rst_n``
     - west
     - input
     - 1
     - ``clk``
     - registered reset from the top, active low, registered again in
       ``reset_q``
   * - ``clk``
     - west
     - input
     - 1
     - 
     - clock
   * - ``scan_en``
     - west
     - input
     - 1
     - ``clk``
     - scan shift
   * - ``scan_in``
     - west
     - input
     - 4
     - ``clk``
     - chain inputs
   * - ``scan_out``
     - west
     - output
     - 4
     - ``clk``
     - chain outputs
   * - ``col_in_data``
     - north
     - input
     - 8C
     - ``clk``
     - column operands, column c in bits [8c+7:8c]
   * - ``col_in_valid``
     - north
     - input
     - C
     - ``clk``
     - column c carries an element
   * - ``drain_in``
     - north
     - input
     - 32C
     - ``clk``
     - drain values from the tile above, column c in bits [32c+31:32c].
       Tied to zero at tile 0.
   * - ``col_out_data``
     - south
     - output
     - 8C
     - ``clk``
     - column operands to the tile below
   * - ``col_out_valid``
     - south
     - output
     - C
     - ``clk``
     - column valids to the tile below
   * - ``drain_out``
     - south
     - output
     - 32C
     - ``clk``
     - drain values to the tile below, or to the drain buffer from tile 7

Each input goes straight to a register and each output comes straight from
one.
