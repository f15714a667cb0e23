// We skew the block's column operands for tile 0's north pins. Column c
// takes vector COLUMNS x Cb + c of the {group 1, group 0} word and passes
// through c + 1 registers. The valid moves along one shared line whose stage
// c is column c's output, and the data registers are clock gated per column
// pair and stage by the valid moving into that stage.
module dot_column_feeder
  import dot_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic                            scan_en,

  input  logic                            feed_valid,
  input  logic [1:0]                      feed_column_block,
  input  logic [2*IN_BITS-1:0]            block_data,

  output logic [COLUMNS*OPERAND_BITS-1:0] col_data,
  output logic [COLUMNS-1:0]              col_valid
);

  localparam int VECTORS = 2 * IN_BITS / OPERAND_BITS;
  localparam int COLUMN_BLOCKS_MAX = (MAX_VECTORS - 1 + COLUMNS - 1) / COLUMNS;
  localparam int PAIRS = (COLUMNS + 1) / 2;

  // valid line
  logic [COLUMNS-1:0] valid_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[COLUMNS-2:0], feed_valid};
    end
  end

  assign col_valid = valid_q;

  // valid entering each stage
  logic [COLUMNS-1:0] stage_load;

  assign stage_load = {valid_q[COLUMNS-2:0], feed_valid};

  // AND-OR select of vector COLUMNS x Cb + c. Vectors past 31 are never
  // used, so they have no leg and read as zero.
  logic [OPERAND_BITS-1:0] column_word [COLUMNS];

  for (genvar c = 0; c < COLUMNS; c++) begin : g_select
    logic [OPERAND_BITS-1:0] partial [COLUMN_BLOCKS_MAX+1];

    assign partial[0] = '0;

    for (genvar cb = 0; cb < COLUMN_BLOCKS_MAX; cb++) begin : g_block
      if (COLUMNS * cb + c < VECTORS) begin : g_leg
        assign partial[cb+1] = partial[cb]
                             | ({OPERAND_BITS{feed_column_block == 2'(cb)}} & block_data[(COLUMNS*cb+c)*OPERAND_BITS +: OPERAND_BITS]);
      end else begin : g_none
        assign partial[cb+1] = partial[cb];
      end
    end

    assign column_word[c] = partial[COLUMN_BLOCKS_MAX];
  end

  // skew registers, stage j of column c at [c][j]
  wire [OPERAND_BITS-1:0] skew [COLUMNS][COLUMNS];

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    localparam int LAST_COLUMN = (2 * p + 1 < COLUMNS) ? 2 * p + 1 : 2 * p;

    for (genvar j = 0; j <= LAST_COLUMN; j++) begin : g_stage
      logic gated_clk;

      dot_clock_gate u_gate (
        .clk(clk),
        .enable(stage_load[j]),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      for (genvar c = 2 * p; c <= LAST_COLUMN; c++) begin : g_column
        if (j <= c) begin : g_reg
          logic [OPERAND_BITS-1:0] data_q;

          if (j == 0) begin : g_load
            always_ff @(posedge gated_clk) begin
              data_q <= column_word[c];
            end
          end else begin : g_shift
            always_ff @(posedge gated_clk) begin
              data_q <= skew[c][j-1];
            end
          end

          assign skew[c][j] = data_q;
        end
      end
    end
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_out
    assign col_data[c*OPERAND_BITS +: OPERAND_BITS] = skew[c][c];
  end

endmodule
