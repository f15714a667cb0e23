// We skew the band's 16 row operands for the tiles' west pins. Row r passes
// through r + 1 registers, so element k of row r reaches its tile r cycles
// after row 0. The tags move down one shared line whose stage r is row r's
// output, and the data registers are clock gated per tile and stage by the
// valid moving into that stage.
module dot_row_feeder
  import dot_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,

  input  logic                         feed_valid,
  input  logic                         feed_first,
  input  logic                         feed_last,
  input  logic                         feed_band,
  input  logic [2*IN_BITS-1:0]         block_data,

  output logic [ROWS*OPERAND_BITS-1:0] row_data,
  output logic [ROWS-1:0]              row_valid,
  output logic [ROWS-1:0]              row_first,
  output logic [ROWS-1:0]              row_last
);

  // tag line
  logic [ROWS-1:0] valid_q;
  logic [ROWS-1:0] first_q;
  logic [ROWS-1:0] last_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= '0;
      first_q <= '0;
      last_q <= '0;
    end else begin
      valid_q <= {valid_q[ROWS-2:0], feed_valid};
      first_q <= {first_q[ROWS-2:0], feed_first};
      last_q <= {last_q[ROWS-2:0], feed_last};
    end
  end

  assign row_valid = valid_q;
  assign row_first = first_q;
  assign row_last = last_q;

  // valid entering each stage
  logic [ROWS-1:0] stage_load;

  assign stage_load = {valid_q[ROWS-2:0], feed_valid};

  // band word
  logic [IN_BITS-1:0] band_word;

  assign band_word = feed_band ? block_data[2*IN_BITS-1:IN_BITS] : block_data[IN_BITS-1:0];

  // skew registers, rows 2t and 2t+1 beside tile t, stage j of row r at [r][j]
  wire [OPERAND_BITS-1:0] skew [ROWS][ROWS];

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    for (genvar j = 0; j < TILE_ROWS * (t + 1); j++) begin : g_stage
      logic gated_clk;

      dot_clock_gate u_gate (
        .clk(clk),
        .enable(stage_load[j]),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      for (genvar r = TILE_ROWS * t; r < TILE_ROWS * (t + 1); r++) begin : g_row
        if (j <= r) begin : g_reg
          logic [OPERAND_BITS-1:0] data_q;

          if (j == 0) begin : g_load
            always_ff @(posedge gated_clk) begin
              data_q <= band_word[r*OPERAND_BITS +: OPERAND_BITS];
            end
          end else begin : g_shift
            always_ff @(posedge gated_clk) begin
              data_q <= skew[r][j-1];
            end
          end

          assign skew[r][j] = data_q;
        end
      end
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_out
    assign row_data[r*OPERAND_BITS +: OPERAND_BITS] = skew[r][r];
  end

endmodule
