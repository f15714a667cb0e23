// One processing element of the output-stationary array. Row operands pass
// east and column operands pass south, each one register a hop, and the PE
// multiplies the pair it holds and accumulates the products of a block in
// acc. At the end of a block acc is captured into drain, and drain forms a
// shift chain down the column that the top unloads one row a cycle.
module dot_pe
  import dot_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic                    drain_shift,

  input  logic [OPERAND_BITS-1:0] west_data,
  input  logic                    west_valid,
  input  logic                    west_first,
  input  logic                    west_last,
  output logic [OPERAND_BITS-1:0] east_data,
  output logic                    east_valid,
  output logic                    east_first,
  output logic                    east_last,

  input  logic [OPERAND_BITS-1:0] north_data,
  input  logic                    north_valid,
  input  logic [SUM_BITS-1:0]     north_drain,
  output logic [OPERAND_BITS-1:0] south_data,
  output logic                    south_valid,
  output logic [SUM_BITS-1:0]     south_drain
);

  logic signed [OPERAND_BITS-1:0] a_data;
  logic                           a_valid;
  logic                           a_first;
  logic                           a_last;
  logic signed [OPERAND_BITS-1:0] b_data;
  logic                           b_valid;
  logic signed [PRODUCT_BITS-1:0] product;
  logic                           p_valid;
  logic                           p_first;
  logic                           p_last;
  logic signed [SUM_BITS-1:0]     acc;
  logic                           acc_done;
  logic [SUM_BITS-1:0]            drain;

  // clock gates
  logic a_clock;
  logic b_clock;
  logic product_clock;
  logic acc_clock;
  logic drain_clock;

  dot_clock_gate u_a_gate (
    .clk(clk),
    .enable(west_valid),
    .test_enable(scan_en),
    .gated_clk(a_clock)
  );

  dot_clock_gate u_b_gate (
    .clk(clk),
    .enable(north_valid),
    .test_enable(scan_en),
    .gated_clk(b_clock)
  );

  dot_clock_gate u_product_gate (
    .clk(clk),
    .enable(a_valid),
    .test_enable(scan_en),
    .gated_clk(product_clock)
  );

  dot_clock_gate u_acc_gate (
    .clk(clk),
    .enable(p_valid),
    .test_enable(scan_en),
    .gated_clk(acc_clock)
  );

  dot_clock_gate u_drain_gate (
    .clk(clk),
    .enable(drain_shift | acc_done),
    .test_enable(scan_en),
    .gated_clk(drain_clock)
  );

  // valid bits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      p_valid <= 1'b0;
      acc_done <= 1'b0;
    end else begin
      a_valid <= west_valid;
      b_valid <= north_valid;
      p_valid <= a_valid;
      acc_done <= p_valid & p_last;
    end
  end

  // block tags
  always_ff @(posedge clk) begin
    a_first <= west_first;
    a_last <= west_last;
    p_first <= a_first;
    p_last <= a_last;
  end

  // operands
  always_ff @(posedge a_clock) begin
    a_data <= west_data;
  end

  always_ff @(posedge b_clock) begin
    b_data <= north_data;
  end

  // multiply and accumulate
  always_ff @(posedge product_clock) begin
    product <= a_data * b_data;
  end

  logic signed [SUM_BITS-1:0] addend;

  assign addend = {{(SUM_BITS-PRODUCT_BITS){product[PRODUCT_BITS-1]}}, product};

  always_ff @(posedge acc_clock) begin
    if (p_first) begin
      acc <= addend;
    end else begin
      acc <= acc + addend;
    end
  end

  // capture and shift
  always_ff @(posedge drain_clock) begin
    if (drain_shift) begin
      drain <= north_drain;
    end else begin
      drain <= acc;
    end
  end

  assign east_data = a_data;
  assign east_valid = a_valid;
  assign east_first = a_first;
  assign east_last = a_last;
  assign south_data = b_data;
  assign south_valid = b_valid;
  assign south_drain = drain;

endmodule
