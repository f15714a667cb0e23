// Four-state reset bench of dot_tile for Icarus
`timescale 1ns/1ps

module xprop_dot_tile;
  import dot_pkg::*;

  localparam int RESET_EDGES = 8;
  localparam int IDLE_CYCLES = 300;
  localparam int BLOCK_ELEMENTS = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [TILE_CHAINS-1:0] scan_in = '0;
  logic [TILE_CHAINS-1:0] scan_out;
  logic [TILE_ROWS*OPERAND_BITS-1:0] row_data = '0;
  logic [TILE_ROWS-1:0] row_valid = '0;
  logic [TILE_ROWS-1:0] row_first = '0;
  logic [TILE_ROWS-1:0] row_last = '0;
  logic drain_shift = 1'b0;
  logic [COLUMNS*OPERAND_BITS-1:0] col_in_data = '0;
  logic [COLUMNS-1:0] col_in_valid = '0;
  logic [COLUMNS*SUM_BITS-1:0] drain_in = '0;
  logic [COLUMNS*OPERAND_BITS-1:0] col_out_data;
  logic [COLUMNS-1:0] col_out_valid;
  logic [COLUMNS*SUM_BITS-1:0] drain_out;

  dot_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .row_data(row_data),
    .row_valid(row_valid),
    .row_first(row_first),
    .row_last(row_last),
    .drain_shift(drain_shift),
    .col_in_data(col_in_data),
    .col_in_valid(col_in_valid),
    .drain_in(drain_in),
    .col_out_data(col_out_data),
    .col_out_valid(col_out_valid),
    .drain_out(drain_out)
  );

  always #5 clk = ~clk;

  // free-clock control and tag bits of every PE, row-major
  logic [TILE_ROWS*COLUMNS-1:0] a_valid;
  logic [TILE_ROWS*COLUMNS-1:0] a_tags;
  logic [TILE_ROWS*COLUMNS-1:0] b_valid;
  logic [TILE_ROWS*COLUMNS-1:0] p_valid;
  logic [TILE_ROWS*COLUMNS-1:0] p_tags;
  logic [TILE_ROWS*COLUMNS-1:0] acc_done;

  for (genvar r = 0; r < TILE_ROWS; r++) begin : g_row
    for (genvar c = 0; c < COLUMNS; c++) begin : g_col
      assign a_valid[r*COLUMNS+c] = dut.g_row[r].g_col[c].u_pe.a_valid;
      assign a_tags[r*COLUMNS+c] = dut.g_row[r].g_col[c].u_pe.a_first ^ dut.g_row[r].g_col[c].u_pe.a_last;
      assign b_valid[r*COLUMNS+c] = dut.g_row[r].g_col[c].u_pe.b_valid;
      assign p_valid[r*COLUMNS+c] = dut.g_row[r].g_col[c].u_pe.p_valid;
      assign p_tags[r*COLUMNS+c] = dut.g_row[r].g_col[c].u_pe.p_first ^ dut.g_row[r].g_col[c].u_pe.p_last;
      assign acc_done[r*COLUMNS+c] = dut.g_row[r].g_col[c].u_pe.acc_done;
    end
  end

  // Values are printed just before each rising edge, for the cycle after
  // the previous one.
  int edge_count = 0;
  string phase = "reset";

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  always @(negedge clk) begin
    $display("CYCLE %0d %s col_out_valid=%b scan_out=%b drain_shift_q=%b reset_q=%b a_valid=%b a_tags=%b b_valid=%b p_valid=%b p_tags=%b acc_done=%b",
      edge_count, phase, col_out_valid, scan_out, dut.drain_shift_q, dut.reset_q,
      a_valid, a_tags, b_valid, p_valid, p_tags, acc_done);
  end

  task automatic wait_edges(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  initial begin
    // reset, low for exactly the minimum number of edges
    wait_edges(RESET_EDGES);
    rst_n = 1'b1;
    wait_edges(1);

    // The tags take no reset and pass one column a cycle, so with idle
    // inputs they are known only after a flush of the whole row.
    phase = "flush";
    wait_edges(COLUMNS + 2);
    phase = "idle";
    wait_edges(IDLE_CYCLES);

    // one short block in both rows and every column, then its drain
    phase = "block";
    for (int element = 0; element < BLOCK_ELEMENTS; element++) begin
      row_valid = '1;
      row_first = element == 0 ? '1 : '0;
      row_last = element == BLOCK_ELEMENTS - 1 ? '1 : '0;
      row_data = {TILE_ROWS{8'(element + 3)}};
      col_in_valid = '1;
      col_in_data = {COLUMNS{8'(element + 5)}};
      wait_edges(1);
    end
    row_valid = '0;
    row_first = '0;
    row_last = '0;
    col_in_valid = '0;
    wait_edges(COLUMNS + 8);
    drain_shift = 1'b1;
    wait_edges(2 * TILE_ROWS);
    drain_shift = 1'b0;
    phase = "after";
    wait_edges(IDLE_CYCLES);
    $display("DONE");
    $finish;
  end

endmodule
