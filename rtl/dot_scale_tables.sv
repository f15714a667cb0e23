// Scale tables and the two scaling lanes. Each table holds the 32 BF16
// scales of one sample and is loaded one 8-scale beat at a time. The
// compaction looks up scale[i] and scale[j] three cycles ahead. Each table
// registers the indices, picks its scales, and the two picks are ORed, so the
// scales reach the lanes together with the pair. The pair's position tags
// ride a delay line of the lanes' latency, and a table is released when the
// lanes take the last pair of its sample.
module dot_scale_tables
  import dot_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // table loads
  input  logic                scale_write,
  input  logic                scale_table,
  input  logic [1:0]          scale_index,
  input  logic [IN_BITS-1:0]  scale_data,

  // lookup from the compaction
  input  logic                lookup_table,
  input  logic [4:0]          lookup_row,
  input  logic [4:0]          lookup_column,

  // pair from the compaction
  input  logic                lane0_valid,
  input  logic [SUM_BITS-1:0] lane0_sum,
  input  logic                lane1_valid,
  input  logic [SUM_BITS-1:0] lane1_sum,
  input  logic                pair_first,
  input  logic                pair_last,
  input  logic [5:0]          pair_address,
  input  logic                pair_table,

  output logic                table_release,
  output logic                table_release_id,

  // results for the packer
  output logic                result0_valid,
  output logic [15:0]         result0,
  output logic                result1_valid,
  output logic [15:0]         result1,
  output logic                result_first,
  output logic                result_last,
  output logic [5:0]          result_address
);

  localparam int SCALE_BITS = 16;
  localparam int SCALE_BEATS = MAX_VECTORS * SCALE_BITS / IN_BITS;
  localparam int TABLE_BITS = MAX_VECTORS * SCALE_BITS;

  // tables, one clock gate per beat
  logic [TABLE_BITS-1:0] table_data [2];

  for (genvar t = 0; t < 2; t++) begin : g_table
    for (genvar b = 0; b < SCALE_BEATS; b++) begin : g_beat
      logic               beat_clk;
      logic [IN_BITS-1:0] beat_q;

      dot_clock_gate u_gate (
        .clk(clk),
        .enable(scale_write && scale_table == 1'(t) && scale_index == 2'(b)),
        .test_enable(scan_en),
        .gated_clk(beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        beat_q <= scale_data;
      end

      assign table_data[t][b*IN_BITS +: IN_BITS] = beat_q;
    end
  end

  // Each table registers its own copy of the indices, which synthesis is
  // told to keep, so no index bit has to reach both tables' muxes. Only the
  // table that was looked up passes its scales on, and the table pick is an
  // OR, because a select from one register to all 48 muxes was too slow.
  logic [SCALE_BITS-1:0] row_pick [2];
  logic [SCALE_BITS-1:0] column_pick [2];
  logic [SCALE_BITS-1:0] next_pick [2];

  for (genvar t = 0; t < 2; t++) begin : g_select
    logic                  table_hit_q;
    logic [4:0]            row_index_q;
    logic [4:0]            column_index_q;
    logic [4:0]            next_index_q;
    logic [SCALE_BITS-1:0] row_scale_q;
    logic [SCALE_BITS-1:0] column_scale_q;
    logic [SCALE_BITS-1:0] next_scale_q;

    always_ff @(posedge clk) begin
      table_hit_q <= lookup_table == 1'(t);
      row_index_q <= lookup_row;
      column_index_q <= lookup_column;
      next_index_q <= lookup_column + 1'b1;
    end

    always_ff @(posedge clk) begin
      row_scale_q <= table_hit_q ? table_data[t][row_index_q*SCALE_BITS +: SCALE_BITS] : '0;
      column_scale_q <= table_hit_q ? table_data[t][column_index_q*SCALE_BITS +: SCALE_BITS] : '0;
      next_scale_q <= table_hit_q ? table_data[t][next_index_q*SCALE_BITS +: SCALE_BITS] : '0;
    end

    assign row_pick[t] = row_scale_q;
    assign column_pick[t] = column_scale_q;
    assign next_pick[t] = next_scale_q;
  end

  // table pick
  logic [SCALE_BITS-1:0] scale_row_q;
  logic [SCALE_BITS-1:0] scale_column0_q;
  logic [SCALE_BITS-1:0] scale_column1_q;

  always_ff @(posedge clk) begin
    scale_row_q <= row_pick[0] | row_pick[1];
    scale_column0_q <= column_pick[0] | column_pick[1];
    scale_column1_q <= next_pick[0] | next_pick[1];
  end

  // lanes
  dot_scale_lane u_lane0 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(lane0_valid),
    .in_sum(lane0_sum),
    .in_scale_row(scale_row_q),
    .in_scale_column(scale_column0_q),
    .out_valid(result0_valid),
    .out_result(result0)
  );

  dot_scale_lane u_lane1 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(lane1_valid),
    .in_sum(lane1_sum),
    .in_scale_row(scale_row_q),
    .in_scale_column(scale_column1_q),
    .out_valid(result1_valid),
    .out_result(result1)
  );

  // position tags, matched to the lane latency
  logic       first_line   [LANE_LATENCY];
  logic       last_line    [LANE_LATENCY];
  logic [5:0] address_line [LANE_LATENCY];

  always_ff @(posedge clk) begin
    first_line[0] <= pair_first;
    last_line[0] <= pair_last;
    address_line[0] <= pair_address;
    for (int stage = 1; stage < LANE_LATENCY; stage++) begin
      first_line[stage] <= first_line[stage-1];
      last_line[stage] <= last_line[stage-1];
      address_line[stage] <= address_line[stage-1];
    end
  end

  assign result_first = first_line[LANE_LATENCY-1];
  assign result_last = last_line[LANE_LATENCY-1];
  assign result_address = address_line[LANE_LATENCY-1];

  assign table_release = lane0_valid & pair_last;
  assign table_release_id = pair_table;

endmodule
