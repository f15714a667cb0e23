// Four-state reset bench of dot_engine for Icarus
`timescale 1ns/1ps

module xprop_dot_engine;
  import dot_pkg::*;

  localparam int RESET_EDGES = 8;
  localparam int IDLE_CYCLES = 300;
  localparam int HANDSHAKE_LIMIT = 100;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [IN_BITS-1:0] in_data = '0;
  logic in_valid = 1'b0;
  logic in_last = 1'b0;
  logic in_ready;
  logic in_error;
  logic [OUT_BITS-1:0] out_data;
  logic out_valid;
  logic out_ready = 1'b1;
  logic out_last;
  logic [TAG_BITS-1:0] out_tag;

  dot_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_last(in_last),
    .in_ready(in_ready),
    .in_error(in_error),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_last(out_last),
    .out_tag(out_tag)
  );

  always #5 clk = ~clk;

  int edge_count = 0;
  string phase = "reset";

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  always @(negedge clk) begin
    $display("CYCLE %0d %s in_ready=%b in_error=%b out_valid=%b out_last=%b",
      edge_count, phase, in_ready, in_error, out_valid, out_last);
  end

  task automatic wait_edges(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  initial begin
    wait_edges(RESET_EDGES);
    rst_n = 1'b1;
    wait_edges(1);
    phase = "idle";
    wait_edges(IDLE_CYCLES);

    // configuration packet: N = 5, tag 0x1234, held until taken
    phase = "config";
    in_data = '0;
    in_data[127:124] = KIND_CONFIG;
    in_data[5:0] = 6'd5;
    in_data[31:16] = 16'h1234;
    in_valid = 1'b1;
    in_last = 1'b1;
    for (int wait_count = 0; wait_count < HANDSHAKE_LIMIT; wait_count++) begin
      @(posedge clk);
      if (in_ready === 1'b1) begin
        break;
      end
    end
    #1;
    if (in_ready !== 1'b1) begin
      $display("NO HANDSHAKE");
    end
    in_valid = 1'b0;
    in_last = 1'b0;
    in_data = '0;
    phase = "after";
    wait_edges(IDLE_CYCLES);
    $display("DONE");
    $finish;
  end

endmodule
