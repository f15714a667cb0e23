// Drain buffer: rows of tile 7 land in two 64 x 256 macros side by side,
// columns 0 to 7 in the low macro and the rest in the high one, at address
// 16 x slot + row. A row is registered once at the top and written in the
// next cycle, and the compaction reads only in cycles without a write. Read
// data is registered at the macros and held until the next read returns.
module dot_drain_buffer
  import dot_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // tile 7
  input  logic [COLUMNS*SUM_BITS-1:0] drain_data,
  input  logic                        drain_row_valid,
  input  logic [5:0]                  drain_row_address,

  // compaction
  input  logic                        read_enable,
  input  logic [5:0]                  read_address,
  output logic                        write_busy,
  output logic [COLUMNS*SUM_BITS-1:0] read_data,
  output logic [DRAIN_SLOTS-1:0]      slot_filled,
  input  logic                        slot_release,
  input  logic [1:0]                  slot_release_id
);

  localparam int ROW_BITS = COLUMNS * SUM_BITS;
  localparam int MACRO_BITS = 256;
  localparam int HIGH_BITS = ROW_BITS - MACRO_BITS;
  localparam int ROW_ADDRESS_BITS = $clog2(ROWS);

  // drain row register
  logic                drain_clk;
  logic [ROW_BITS-1:0] drain_q;
  logic [5:0]          write_address_q;
  logic                write_q;

  dot_clock_gate u_drain_gate (
    .clk(clk),
    .enable(drain_row_valid),
    .test_enable(scan_en),
    .gated_clk(drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_q <= drain_data;
    write_address_q <= drain_row_address;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= drain_row_valid;
    end
  end

  assign write_busy = write_q;

  // macros
  logic                  chip_enable;
  logic [5:0]            address;
  logic [MACRO_BITS-1:0] low_write_data;
  logic [MACRO_BITS-1:0] high_write_data;
  logic [MACRO_BITS-1:0] low_read_data;
  logic [MACRO_BITS-1:0] high_read_data;

  assign chip_enable = write_q | read_enable;
  assign address = write_q ? write_address_q : read_address;
  assign low_write_data = drain_q[MACRO_BITS-1:0];
  assign high_write_data = MACRO_BITS'(drain_q[ROW_BITS-1:MACRO_BITS]);

  dot_sram_64x256 u_low (
    .clk(clk),
    .chip_enable(chip_enable),
    .write_enable(write_q),
    .address(address),
    .write_data(low_write_data),
    .read_data(low_read_data)
  );

  dot_sram_64x256 u_high (
    .clk(clk),
    .chip_enable(chip_enable),
    .write_enable(write_q),
    .address(address),
    .write_data(high_write_data),
    .read_data(high_read_data)
  );

  // read data register
  logic                read_pending_q;
  logic                read_clk;
  logic [ROW_BITS-1:0] read_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
    end else begin
      read_pending_q <= read_enable & ~write_q;
    end
  end

  dot_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_pending_q),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data_q <= {high_read_data[HIGH_BITS-1:0], low_read_data};
  end

  assign read_data = read_data_q;

  // Row 0 leaves the array last, so its write completes the block.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_filled <= '0;
    end else begin
      if (write_q && write_address_q[ROW_ADDRESS_BITS-1:0] == '0) begin
        slot_filled[write_address_q[5:ROW_ADDRESS_BITS]] <= 1'b1;
      end
      if (slot_release) begin
        slot_filled[slot_release_id] <= 1'b0;
      end
    end
  end

endmodule
