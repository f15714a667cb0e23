// Output interface: ring words pass through a two-entry FIFO into the
// registered out_* pins. A word that finds the FIFO empty and the pins free
// goes straight to the pins. Ring reads are requested only while the FIFO
// can take every word in flight, so that the request never depends on
// out_ready.
module dot_output_if
  import dot_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // ring
  input  logic                word_valid,
  input  logic [OUT_BITS-1:0] word_data,
  input  logic [TAG_BITS-1:0] word_tag,
  input  logic                word_last,
  output logic                read_request,

  // pins
  input  logic                out_ready,
  output logic                out_valid,
  output logic [OUT_BITS-1:0] out_data,
  output logic                out_last,
  output logic [TAG_BITS-1:0] out_tag
);

  localparam int ENTRY_BITS = OUT_BITS + TAG_BITS + 1;

  logic [ENTRY_BITS-1:0] word_entry;
  logic [ENTRY_BITS-1:0] fifo_entry [2];
  logic                  write_q;
  logic                  read_q;
  logic [1:0]            used_q;
  logic                  pins_free;
  logic                  pins_load;
  logic                  push;
  logic                  pop;

  assign word_entry = {word_last, word_tag, word_data};
  assign pins_free = ~out_valid | out_ready;
  assign pop = pins_free & used_q != '0;
  assign push = word_valid & ~(pins_free & used_q == '0);
  assign pins_load = pins_free & (used_q != '0 | word_valid);

  // two-entry FIFO
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry_q;

    dot_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_q == 1'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= word_entry;
    end

    assign fifo_entry[entry] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      read_q <= 1'b0;
      used_q <= '0;
    end else begin
      if (push) begin
        write_q <= ~write_q;
      end
      if (pop) begin
        read_q <= ~read_q;
      end
      used_q <= used_q + 2'(push) - 2'(pop);
    end
  end

  // A read issued now lands next cycle, so the FIFO must hold it even if
  // nothing leaves in between.
  assign read_request = used_q == '0 | (used_q == 2'd1 & ~word_valid);

  // pin registers
  logic pins_clk;

  dot_clock_gate u_pins_gate (
    .clk(clk),
    .enable(pins_load),
    .test_enable(scan_en),
    .gated_clk(pins_clk)
  );

  logic [ENTRY_BITS-1:0] next_entry;

  assign next_entry = used_q != '0 ? fifo_entry[read_q] : word_entry;

  always_ff @(posedge pins_clk) begin
    {out_tag, out_data} <= next_entry[ENTRY_BITS-2:0];
  end

  // out_last is reset with out_valid so that no control pin is unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else if (pins_free) begin
      out_valid <= used_q != '0 | word_valid;
      if (pins_load) begin
        out_last <= next_entry[ENTRY_BITS-1];
      end
    end
  end

endmodule
