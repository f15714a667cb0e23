// Two rows of the systolic array as one hard macro. Row operands enter on
// the west pins and column operands and drain words on the north pins, and
// each goes straight into a PE register. The south pins come straight from
// the bottom row of PEs, so tiles stack with one register hop between them.
module dot_tile
  import dot_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [TILE_CHAINS-1:0]         scan_in,
  output logic [TILE_CHAINS-1:0]         scan_out,

  input  logic [TILE_ROWS*OPERAND_BITS-1:0] row_data,
  input  logic [TILE_ROWS-1:0]           row_valid,
  input  logic [TILE_ROWS-1:0]           row_first,
  input  logic [TILE_ROWS-1:0]           row_last,
  input  logic                           drain_shift,

  input  logic [COLUMNS*OPERAND_BITS-1:0] col_in_data,
  input  logic [COLUMNS-1:0]             col_in_valid,
  input  logic [COLUMNS*SUM_BITS-1:0]    drain_in,

  output logic [COLUMNS*OPERAND_BITS-1:0] col_out_data,
  output logic [COLUMNS-1:0]             col_out_valid,
  output logic [COLUMNS*SUM_BITS-1:0]    drain_out
);

  // local reset and shift enable
  logic reset_q;
  logic drain_shift_q;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      drain_shift_q <= 1'b0;
    end else begin
      drain_shift_q <= drain_shift;
    end
  end

  // Chains are stitched after synthesis, so the RTL only ties them off.
  assign scan_out = '0;

  // links between neighbours, index 0 is the tile edge
  logic [OPERAND_BITS-1:0] row_link_data  [TILE_ROWS][COLUMNS+1];
  logic                    row_link_valid [TILE_ROWS][COLUMNS+1];
  logic                    row_link_first [TILE_ROWS][COLUMNS+1];
  logic                    row_link_last  [TILE_ROWS][COLUMNS+1];

  logic [OPERAND_BITS-1:0] column_link_data  [TILE_ROWS+1][COLUMNS];
  logic                    column_link_valid [TILE_ROWS+1][COLUMNS];
  logic [SUM_BITS-1:0]     drain_link        [TILE_ROWS+1][COLUMNS];

  for (genvar r = 0; r < TILE_ROWS; r++) begin : g_west
    assign row_link_data[r][0] = row_data[r*OPERAND_BITS +: OPERAND_BITS];
    assign row_link_valid[r][0] = row_valid[r];
    assign row_link_first[r][0] = row_first[r];
    assign row_link_last[r][0] = row_last[r];
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_edge
    assign column_link_data[0][c] = col_in_data[c*OPERAND_BITS +: OPERAND_BITS];
    assign column_link_valid[0][c] = col_in_valid[c];
    assign drain_link[0][c] = drain_in[c*SUM_BITS +: SUM_BITS];

    assign col_out_data[c*OPERAND_BITS +: OPERAND_BITS] = column_link_data[TILE_ROWS][c];
    assign col_out_valid[c] = column_link_valid[TILE_ROWS][c];
    assign drain_out[c*SUM_BITS +: SUM_BITS] = drain_link[TILE_ROWS][c];
  end

  // processing elements
  for (genvar r = 0; r < TILE_ROWS; r++) begin : g_row
    for (genvar c = 0; c < COLUMNS; c++) begin : g_col
      dot_pe u_pe (
        .clk(clk),
        .reset_n(reset_q),
        .scan_en(scan_en),
        .drain_shift(drain_shift_q),
        .west_data(row_link_data[r][c]),
        .west_valid(row_link_valid[r][c]),
        .west_first(row_link_first[r][c]),
        .west_last(row_link_last[r][c]),
        .east_data(row_link_data[r][c+1]),
        .east_valid(row_link_valid[r][c+1]),
        .east_first(row_link_first[r][c+1]),
        .east_last(row_link_last[r][c+1]),
        .north_data(column_link_data[r][c]),
        .north_valid(column_link_valid[r][c]),
        .north_drain(drain_link[r][c]),
        .south_data(column_link_data[r+1][c]),
        .south_valid(column_link_valid[r+1][c]),
        .south_drain(drain_link[r+1][c])
      );
    end
  end

endmodule
