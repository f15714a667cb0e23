// Output ring: one 64 x 256 macro holds the packets' regions. The packer
// writes first and is never held, a dense word waits for a cycle the packer
// leaves free, and reads take the rest. Each word has a valid bit, set by its
// write and cleared by its read, and words go out in packet order once they
// are valid. A queue of the issued packets supplies the tag and the last
// word of the packet being read.
module dot_output_ring
  import dot_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // committed samples
  input  logic                  sample_issue,
  input  logic [COUNT_BITS-1:0] sample_count,
  input  logic [TAG_BITS-1:0]   sample_tag,
  input  logic [5:0]            sample_ring_base,

  // writes
  input  logic                  packer_write,
  input  logic [5:0]            packer_address,
  input  logic [OUT_BITS-1:0]   packer_data,
  input  logic                  dense_write,
  input  logic [5:0]            dense_address,
  input  logic [OUT_BITS-1:0]   dense_data,
  output logic                  dense_ready,

  // reads for the output interface
  input  logic                  read_request,
  output logic                  word_valid,
  output logic [OUT_BITS-1:0]   word_data,
  output logic [TAG_BITS-1:0]   word_tag,
  output logic                  word_last,

  output logic                  ring_release
);

  localparam int DENSE_WORDS = 128 * 16 / OUT_BITS;
  localparam int MIN_WORDS = DENSE_WORDS + (MIN_VECTORS * (MIN_VECTORS - 1) * 8 + OUT_BITS - 1) / OUT_BITS;
  // A partly read packet keeps its entry while its words free up, so the
  // queue holds one more packet than the ring fits whole ones.
  localparam int PACKETS = RING_WORDS / MIN_WORDS + 1;
  localparam int PACKET_BITS = $clog2(PACKETS);

  // The queue keeps the index of a packet's last word, W(N) - 1 with
  // W(N) = 8 + ceil(N(N-1)/32).
  logic [2*COUNT_BITS-1:0] count_product;
  logic [5:0]              last_word;

  assign count_product = (2*COUNT_BITS)'(sample_count) * (2*COUNT_BITS)'(sample_count - 1'b1);
  assign last_word = 6'(DENSE_WORDS - 1) + 6'((count_product + (2*COUNT_BITS)'(31)) >> 5);

  // packet queue
  logic [TAG_BITS-1:0]    packet_tag       [PACKETS];
  logic [5:0]             packet_last_word [PACKETS];
  logic [PACKET_BITS-1:0] packet_write_q;
  logic [PACKET_BITS-1:0] packet_read_q;
  logic [PACKET_BITS:0]   packet_used_q;
  logic                   packet_pop;

  always_ff @(posedge clk) begin
    if (sample_issue) begin
      packet_tag[packet_write_q] <= sample_tag;
      packet_last_word[packet_write_q] <= last_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_write_q <= '0;
      packet_read_q <= '0;
      packet_used_q <= '0;
    end else begin
      if (sample_issue) begin
        packet_write_q <= packet_write_q == PACKET_BITS'(PACKETS - 1) ? '0 : packet_write_q + 1'b1;
      end
      if (packet_pop) begin
        packet_read_q <= packet_read_q == PACKET_BITS'(PACKETS - 1) ? '0 : packet_read_q + 1'b1;
      end
      packet_used_q <= packet_used_q + (PACKET_BITS + 1)'(sample_issue) - (PACKET_BITS + 1)'(packet_pop);
    end
  end

  // Read position. Packet regions follow each other round the ring from
  // word 0 after reset, so the reads simply step through the addresses.
  logic [5:0] word_q;
  logic [5:0] read_address_q;
  logic       read_last;
  logic       read_enable;

  assign read_last = word_q == packet_last_word[packet_read_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_q <= '0;
      read_address_q <= '0;
    end else if (read_enable) begin
      word_q <= read_last ? '0 : word_q + 1'b1;
      read_address_q <= read_address_q + 1'b1;
    end
  end

  // arbitration
  logic [RING_WORDS-1:0] word_written_q;
  logic                  dense_take;

  assign dense_ready = ~packer_write;
  assign dense_take = dense_write & ~packer_write;
  assign read_enable = read_request & packet_used_q != '0 & word_written_q[read_address_q] & ~packer_write & ~dense_write;
  assign packet_pop = read_enable & read_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_written_q <= '0;
    end else begin
      if (packer_write) begin
        word_written_q[packer_address] <= 1'b1;
      end
      if (dense_take) begin
        word_written_q[dense_address] <= 1'b1;
      end
      if (read_enable) begin
        word_written_q[read_address_q] <= 1'b0;
      end
    end
  end

  // macro
  logic       chip_enable;
  logic       write_enable;
  logic [5:0] address;
  logic [OUT_BITS-1:0] write_data;

  assign write_enable = packer_write | dense_write;
  assign chip_enable = write_enable | read_enable;
  assign address = packer_write ? packer_address : dense_write ? dense_address : read_address_q;
  assign write_data = packer_write ? packer_data : dense_data;

  dot_sram_64x256 u_ring (
    .clk(clk),
    .chip_enable(chip_enable),
    .write_enable(write_enable),
    .address(address),
    .write_data(write_data),
    .read_data(word_data)
  );

  // read data follows a cycle later, and the word is free again by then
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    word_tag <= packet_tag[packet_read_q];
    word_last <= read_last;
  end

  assign ring_release = word_valid;

endmodule
