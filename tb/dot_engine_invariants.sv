// Design invariants of the engine's control, bound into the RTL modules

// Every checker waits for its module's reset to have been asserted and then
// released. Before that the registers may hold a random start, so a check
// would fire on states that reset clears. The flag below records the first
// reset, and each checker tests reset_n itself at the same edge.
module dot_reset_seen (
  input  logic clk,
  input  logic reset_n,
  output bit   seen
);

  initial seen = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      seen <= 1'b1;
    end
  end

endmodule

module dot_input_if_invariants (
  input logic       clk,
  input logic       reset_n,
  input logic       data_beat,
  input logic       bank_q,
  input logic [1:0] bank_busy,
  input logic       pin_valid,
  input logic [1:0] skid_valid
);

  bit reset_seen;

  dot_reset_seen u_reset_seen (.clk, .reset_n, .seen(reset_seen));

  always @(posedge clk) begin
    if (reset_n && reset_seen) begin
      input_bank_busy: assert (!(data_beat && bank_busy[bank_q]))
        else $error("invariant input_bank_busy: sample beat for bank %0d while the array holds it", bank_q);
      skid_overflow: assert (!(pin_valid && skid_valid[1]))
        else $error("invariant skid_overflow: beat taken with both skid entries full");
    end
  end

endmodule

module dot_block_sequencer_invariants
  import dot_pkg::*;
(
  input logic       clk,
  input logic       reset_n,
  input logic [1:0] copy_read,
  input logic       copy_bank,
  input logic       block_read,
  input logic       block_bank,
  input logic [2:0] slots_free,
  input logic [6:0] ring_free
);

  bit reset_seen;

  dot_reset_seen u_reset_seen (.clk, .reset_n, .seen(reset_seen));

  always @(posedge clk) begin
    if (reset_n && reset_seen) begin
      copy_block_bank: assert (!(copy_read != 2'b00 && block_read && copy_bank == block_bank))
        else $error("invariant copy_block_bank: copy and block reads of bank %0d in one cycle", copy_bank);
      drain_slots_range: assert (slots_free <= 3'(DRAIN_SLOTS))
        else $error("invariant drain_slots_range: %0d free drain slots of %0d", slots_free, DRAIN_SLOTS);
      ring_words_range: assert (ring_free <= 7'(RING_WORDS))
        else $error("invariant ring_words_range: %0d free ring words of %0d", ring_free, RING_WORDS);
    end
  end

endmodule

module dot_drain_buffer_invariants (
  input logic clk,
  input logic rst_n,
  input logic write_q,
  input logic read_enable
);

  bit reset_seen;

  dot_reset_seen u_reset_seen (.clk, .reset_n(rst_n), .seen(reset_seen));

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      drain_write_read: assert (!(write_q && read_enable))
        else $error("invariant drain_write_read: compaction read in a drain write cycle");
    end
  end

endmodule

module dot_compaction_invariants (
  input logic       clk,
  input logic       rst_n,
  input logic       sample_issue,
  input logic [1:0] queue_used
);

  bit reset_seen;

  dot_reset_seen u_reset_seen (.clk, .reset_n(rst_n), .seen(reset_seen));

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      scale_queue_full: assert (!(sample_issue && queue_used == 2'd2))
        else $error("invariant scale_queue_full: sample issued with two samples queued");
    end
  end

endmodule

module dot_output_ring_invariants #(
  parameter int PACKETS = 1,
  parameter int PACKET_BITS = 1
) (
  input logic                 clk,
  input logic                 rst_n,
  input logic                 sample_issue,
  input logic [PACKET_BITS:0] packet_used
);

  bit reset_seen;

  dot_reset_seen u_reset_seen (.clk, .reset_n(rst_n), .seen(reset_seen));

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      packet_queue_full: assert (!(sample_issue && packet_used == (PACKET_BITS + 1)'(PACKETS)))
        else $error("invariant packet_queue_full: sample issued with %0d packets queued", PACKETS);
    end
  end

endmodule

// A misspelt signal in a bind would otherwise become an implicit net and
// leave its check looking at a constant.
`default_nettype none

bind dot_input_if dot_input_if_invariants u_invariants (
  .clk(clk),
  .reset_n(reset_n),
  .data_beat(data_beat),
  .bank_q(bank_q),
  .bank_busy(bank_busy),
  .pin_valid(pin_valid),
  .skid_valid(skid_valid)
);

bind dot_block_sequencer dot_block_sequencer_invariants u_invariants (
  .clk(clk),
  .reset_n(reset_n),
  .copy_read(copy_read),
  .copy_bank(copy_bank),
  .block_read(block_read),
  .block_bank(block_bank),
  .slots_free(slots_free_q),
  .ring_free(ring_free_q)
);

bind dot_drain_buffer dot_drain_buffer_invariants u_invariants (
  .clk(clk),
  .rst_n(rst_n),
  .write_q(write_q),
  .read_enable(read_enable)
);

bind dot_compaction dot_compaction_invariants u_invariants (
  .clk(clk),
  .rst_n(rst_n),
  .sample_issue(sample_issue),
  .queue_used(queue_used_q)
);

bind dot_output_ring dot_output_ring_invariants #(
  .PACKETS(PACKETS),
  .PACKET_BITS(PACKET_BITS)
) u_invariants (
  .clk(clk),
  .rst_n(rst_n),
  .sample_issue(sample_issue),
  .packet_used(packet_used_q)
);

`default_nettype wire
