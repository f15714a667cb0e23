// Output packer: gathers the lane results of a sample in order, sixteen to a
// ring word, and writes each word at its place in the packet's region in the
// cycle its last value arrives. The write data is the merge of the held lanes
// and the new values, so the lane registers keep only the partial word. The
// sample's last value closes its word with zeros after it, and when that
// value spills into a new word, the word goes out in the next cycle, which
// the compaction keeps free by leaving a gap between samples.
module dot_output_packer
  import dot_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                result0_valid,
  input  logic [15:0]         result0,
  input  logic                result1_valid,
  input  logic [15:0]         result1,
  input  logic                result_first,
  input  logic                result_last,
  input  logic [5:0]          result_address,

  output logic                packer_write,
  output logic [5:0]          packer_address,
  output logic [OUT_BITS-1:0] packer_data
);

  localparam int VALUE_BITS = 16;
  localparam int LANES = OUT_BITS / VALUE_BITS;
  localparam int LANE_BITS = $clog2(LANES);

  logic [LANE_BITS-1:0] lane_q;
  logic [5:0]           address_q;
  logic                 flush_q;
  logic [LANE_BITS:0]   second_lane;
  logic                 spill;
  logic [5:0]           address;

  assign second_lane = lane_q + 1'b1;
  assign spill = result1_valid & lane_q == '1;
  assign address = result0_valid & result_first ? result_address : address_q;

  assign packer_write = flush_q | (result0_valid & (lane_q == '1 | (result1_valid & lane_q == LANE_BITS'(LANES - 2)) | result_last));
  assign packer_address = address;

  // At 15 columns no sample ends on a pair that spills, so the closing
  // flush is built only for the other array widths.
  if (COLUMNS != 15) begin : g_flush
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flush_q <= 1'b0;
      end else begin
        flush_q <= result0_valid & result_last & spill;
      end
    end
  end else begin : g_no_flush
    assign flush_q = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_q <= '0;
    end else begin
      if (flush_q) begin
        lane_q <= '0;
      end else if (result0_valid) begin
        lane_q <= result_last & ~spill ? '0 : lane_q + 1'b1 + LANE_BITS'(result1_valid);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result0_valid) begin
      address_q <= packer_write ? address + 1'b1 : address;
    end
  end

  // lanes of the partial word
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                  fill_low;
    logic                  fill_high;
    logic                  held;
    logic [VALUE_BITS-1:0] value_q;
    logic [VALUE_BITS-1:0] merged;

    assign fill_low = result0_valid & lane_q == LANE_BITS'(lane);
    assign fill_high = result1_valid & second_lane == (LANE_BITS + 1)'(lane);

    if (lane == 0) begin : g_first
      logic lane_clk;

      dot_clock_gate u_gate (
        .clk(clk),
        .enable(fill_low | spill),
        .test_enable(scan_en),
        .gated_clk(lane_clk)
      );

      // The second value of a pair that fills lane 15 opens the next word.
      always_ff @(posedge lane_clk) begin
        value_q <= spill ? result1 : result0;
      end

      assign held = lane_q != '0;
    end else if (lane < LANES - 1) begin : g_middle
      logic lane_clk;

      dot_clock_gate u_gate (
        .clk(clk),
        .enable(fill_low | fill_high),
        .test_enable(scan_en),
        .gated_clk(lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        value_q <= fill_low ? result0 : result1;
      end

      assign held = LANE_BITS'(lane) < lane_q;
    end else begin : g_closing
      // lane 15 is only ever filled by the write that closes the word
      assign held = 1'b0;
      assign value_q = '0;
    end

    // merge, with zeros past the last value
    always_comb begin
      if (fill_low) begin
        merged = result0;
      end else if (fill_high) begin
        merged = result1;
      end else if (held) begin
        merged = value_q;
      end else begin
        merged = '0;
      end
    end

    assign packer_data[lane*VALUE_BITS +: VALUE_BITS] = merged;
  end

endmodule
