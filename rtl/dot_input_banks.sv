// Input banks A and B, each a group-0 and a group-1 SRAM, with their access muxes
module dot_input_banks
  import dot_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,

  input  logic                 write_enable,
  input  logic                 write_bank,
  input  logic                 write_group,
  input  logic [7:0]           write_address,
  input  logic [IN_BITS-1:0]   write_data,

  input  logic                 block_read,
  input  logic                 block_bank,
  input  logic [6:0]           block_address,
  input  logic [1:0]           copy_read,
  input  logic                 copy_bank,
  input  logic [3:0]           copy_index,

  output logic [2*IN_BITS-1:0] block_data,
  output logic [2*IN_BITS-1:0] copy_data
);

  logic [IN_BITS-1:0] read_data [2][2];

  // The writer, the block reads and the copy reads never meet on one bank,
  // so each macro takes its inputs through a plain AND-OR select.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar group = 0; group < 2; group++) begin : g_group
      logic       write_here;
      logic       block_here;
      logic       copy_here;
      logic [7:0] address;

      assign write_here = write_enable & (write_bank == bank[0]) & (write_group == group[0]);
      assign block_here = block_read & (block_bank == bank[0]);
      assign copy_here = copy_read[group] & (copy_bank == bank[0]);

      assign address = ({8{write_here}} & write_address)
                     | ({8{block_here}} & {1'b0, block_address})
                     | ({8{copy_here}} & {4'b1000, copy_index});

      dot_sram_256x128 u_sram (
        .clk(clk),
        .chip_enable(write_here | block_here | copy_here),
        .write_enable(write_here),
        .address(address),
        .write_data(write_data),
        .read_data(read_data[bank][group])
      );
    end
  end

  // bank of the data now on the macro outputs
  logic block_read_q;
  logic block_bank_q;
  logic copy_bank_q;

  always_ff @(posedge clk) begin
    block_read_q <= block_read;
    block_bank_q <= block_bank;
    copy_bank_q <= copy_bank;
  end

  assign copy_data = {read_data[copy_bank_q][1], read_data[copy_bank_q][0]};

  // block read register, loaded only on the cycle after a block read
  logic block_clk;

  dot_clock_gate u_block_gate (
    .clk(clk),
    .enable(block_read_q),
    .test_enable(scan_en),
    .gated_clk(block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_data <= {read_data[block_bank_q][1], read_data[block_bank_q][0]};
  end

endmodule
