// Simulation model of the kit macro fakeram_256x128
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS = 128;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output logic [BITS-1:0] rd_out;
  input  logic [ADDR_WIDTH-1:0] addr_in;
  input  logic we_in;
  input  logic [BITS-1:0] wd_in;
  input  logic clk;
  input  logic ce_in;

  logic [BITS-1:0] mem [WORD_DEPTH];

  // Output is X after any cycle that is not a read, so that a stale read
  // shows up in simulation.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end

    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
