// Stand-in for the scaling lane in the output side bench
module dot_scale_lane
  import dot_pkg::*;
  import dot_back_model::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [SUM_BITS-1:0] in_sum,
  input  logic [15:0]         in_scale_row,
  input  logic [15:0]         in_scale_column,
  output logic                out_valid,
  output logic [15:0]         out_result
);

  logic        valid_line  [LANE_LATENCY];
  logic [15:0] result_line [LANE_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < LANE_LATENCY; stage++) begin
        valid_line[stage] <= 1'b0;
      end
    end else begin
      valid_line[0] <= in_valid;
      for (int stage = 1; stage < LANE_LATENCY; stage++) begin
        valid_line[stage] <= valid_line[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    result_line[0] <= scaled_result(in_sum, in_scale_row, in_scale_column);
    for (int stage = 1; stage < LANE_LATENCY; stage++) begin
      result_line[stage] <= result_line[stage-1];
    end
  end

  assign out_valid = valid_line[LANE_LATENCY-1];
  assign out_result = result_line[LANE_LATENCY-1];

endmodule
