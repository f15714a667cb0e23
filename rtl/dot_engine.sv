// Top of the engine. We register the reset pin and hand a registered copy
// to each part, and hold the input side (interface, banks, sequencer,
// feeders), the tile stack from u_tile_0 (north) to u_tile_7 (south) and
// the output side from the drain buffer to the output pins.
module dot_engine
  import dot_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic [IN_BITS-1:0]     in_data,
  input  logic                   in_valid,
  input  logic                   in_last,
  output logic                   in_ready,
  output logic                   in_error,

  output logic [OUT_BITS-1:0]    out_data,
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic                   out_last,
  output logic [TAG_BITS-1:0]    out_tag
);

  // reset pipeline
  logic             reset_pin_q;
  logic             reset_input_q;
  logic             reset_output_q;
  logic [TILES-1:0] reset_tile_q;

  always_ff @(posedge clk) begin
    reset_pin_q <= rst_n;
    reset_input_q <= reset_pin_q;
    reset_output_q <= reset_pin_q;
    reset_tile_q <= {TILES{reset_pin_q}};
  end

  // input interface
  logic                  write_enable;
  logic                  write_bank;
  logic                  write_group;
  logic [7:0]            write_address;
  logic [IN_BITS-1:0]    write_data;
  logic                  commit;
  logic                  commit_bank;
  logic [COUNT_BITS-1:0] commit_count;
  logic [TAG_BITS-1:0]   commit_tag;
  logic                  bank_release;
  logic                  release_bank;

  dot_input_if u_input_if (
    .clk(clk),
    .reset_n(reset_input_q),
    .reset_pin(reset_pin_q),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_last(in_last),
    .in_ready(in_ready),
    .in_error(in_error),
    .write_enable(write_enable),
    .write_bank(write_bank),
    .write_group(write_group),
    .write_address(write_address),
    .write_data(write_data),
    .commit(commit),
    .commit_bank(commit_bank),
    .commit_count(commit_count),
    .commit_tag(commit_tag),
    .bank_release(bank_release),
    .release_bank(release_bank)
  );

  // input banks
  logic                 block_read;
  logic                 block_bank;
  logic [6:0]           block_address;
  logic [1:0]           copy_read;
  logic                 copy_bank;
  logic [3:0]           copy_index;
  logic [2*IN_BITS-1:0] block_data;
  logic [2*IN_BITS-1:0] copy_data;

  dot_input_banks u_input_banks (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(write_enable),
    .write_bank(write_bank),
    .write_group(write_group),
    .write_address(write_address),
    .write_data(write_data),
    .block_read(block_read),
    .block_bank(block_bank),
    .block_address(block_address),
    .copy_read(copy_read),
    .copy_bank(copy_bank),
    .copy_index(copy_index),
    .block_data(block_data),
    .copy_data(copy_data)
  );

  // block sequencer
  logic                  feed_valid;
  logic                  feed_first;
  logic                  feed_last;
  logic                  feed_band;
  logic [1:0]            feed_column_block;
  logic                  drain_shift;
  logic                  sample_issue;
  logic [COUNT_BITS-1:0] sample_count;
  logic [TAG_BITS-1:0]   sample_tag;
  logic                  sample_table;
  logic [5:0]            sample_ring_base;
  logic [1:0]            sample_slot;
  logic                  scale_write;
  logic                  scale_table;
  logic [1:0]            scale_index;
  logic [IN_BITS-1:0]    scale_data;
  logic                  dense_write;
  logic [5:0]            dense_address;
  logic [OUT_BITS-1:0]   dense_data;
  logic                  dense_ready;
  logic                  drain_row_valid;
  logic [5:0]            drain_row_address;
  logic                  slot_release;
  logic [1:0]            slot_release_id;
  logic                  table_release;
  logic                  table_release_id;
  logic                  ring_release;

  dot_block_sequencer u_block_sequencer (
    .clk(clk),
    .reset_n(reset_input_q),
    .commit(commit),
    .commit_bank(commit_bank),
    .commit_count(commit_count),
    .commit_tag(commit_tag),
    .bank_release(bank_release),
    .release_bank(release_bank),
    .block_read(block_read),
    .block_bank(block_bank),
    .block_address(block_address),
    .copy_read(copy_read),
    .copy_bank(copy_bank),
    .copy_index(copy_index),
    .copy_data(copy_data),
    .feed_valid(feed_valid),
    .feed_first(feed_first),
    .feed_last(feed_last),
    .feed_band(feed_band),
    .feed_column_block(feed_column_block),
    .drain_shift(drain_shift),
    .sample_issue(sample_issue),
    .sample_count(sample_count),
    .sample_tag(sample_tag),
    .sample_table(sample_table),
    .sample_ring_base(sample_ring_base),
    .sample_slot(sample_slot),
    .scale_write(scale_write),
    .scale_table(scale_table),
    .scale_index(scale_index),
    .scale_data(scale_data),
    .dense_write(dense_write),
    .dense_address(dense_address),
    .dense_data(dense_data),
    .dense_ready(dense_ready),
    .drain_row_valid(drain_row_valid),
    .drain_row_address(drain_row_address),
    .slot_release(slot_release),
    .table_release(table_release),
    .table_release_id(table_release_id),
    .ring_release(ring_release)
  );

  // feeders
  logic [ROWS*OPERAND_BITS-1:0]    row_data;
  logic [ROWS-1:0]                 row_valid;
  logic [ROWS-1:0]                 row_first;
  logic [ROWS-1:0]                 row_last;
  logic [COLUMNS*OPERAND_BITS-1:0] feeder_col_data;
  logic [COLUMNS-1:0]              feeder_col_valid;

  dot_row_feeder u_row_feeder (
    .clk(clk),
    .reset_n(reset_input_q),
    .scan_en(scan_en),
    .feed_valid(feed_valid),
    .feed_first(feed_first),
    .feed_last(feed_last),
    .feed_band(feed_band),
    .block_data(block_data),
    .row_data(row_data),
    .row_valid(row_valid),
    .row_first(row_first),
    .row_last(row_last)
  );

  dot_column_feeder u_column_feeder (
    .clk(clk),
    .reset_n(reset_input_q),
    .scan_en(scan_en),
    .feed_valid(feed_valid),
    .feed_column_block(feed_column_block),
    .block_data(block_data),
    .col_data(feeder_col_data),
    .col_valid(feeder_col_valid)
  );

  // tile stack, links indexed by the tile below
  logic [COLUMNS*OPERAND_BITS-1:0] col_link_data [TILES+1];
  logic [COLUMNS-1:0]              col_link_valid [TILES+1];
  logic [COLUMNS*SUM_BITS-1:0]     drain_link [TILES+1];

  assign col_link_data[0] = feeder_col_data;
  assign col_link_valid[0] = feeder_col_valid;
  assign drain_link[0] = '0;

  dot_tile u_tile_0 (
    .clk(clk),
    .rst_n(reset_tile_q[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[0*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[0*TILE_CHAINS +: TILE_CHAINS]),
    .row_data(row_data[0*TILE_ROWS*OPERAND_BITS +: TILE_ROWS*OPERAND_BITS]),
    .row_valid(row_valid[0*TILE_ROWS +: TILE_ROWS]),
    .row_first(row_first[0*TILE_ROWS +: TILE_ROWS]),
    .row_last(row_last[0*TILE_ROWS +: TILE_ROWS]),
    .drain_shift(drain_shift),
    .col_in_data(col_link_data[0]),
    .col_in_valid(col_link_valid[0]),
    .drain_in(drain_link[0]),
    .col_out_data(col_link_data[1]),
    .col_out_valid(col_link_valid[1]),
    .drain_out(drain_link[1])
  );

  dot_tile u_tile_1 (
    .clk(clk),
    .rst_n(reset_tile_q[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[1*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[1*TILE_CHAINS +: TILE_CHAINS]),
    .row_data(row_data[1*TILE_ROWS*OPERAND_BITS +: TILE_ROWS*OPERAND_BITS]),
    .row_valid(row_valid[1*TILE_ROWS +: TILE_ROWS]),
    .row_first(row_first[1*TILE_ROWS +: TILE_ROWS]),
    .row_last(row_last[1*TILE_ROWS +: TILE_ROWS]),
    .drain_shift(drain_shift),
    .col_in_data(col_link_data[1]),
    .col_in_valid(col_link_valid[1]),
    .drain_in(drain_link[1]),
    .col_out_data(col_link_data[2]),
    .col_out_valid(col_link_valid[2]),
    .drain_out(drain_link[2])
  );

  dot_tile u_tile_2 (
    .clk(clk),
    .rst_n(reset_tile_q[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[2*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[2*TILE_CHAINS +: TILE_CHAINS]),
    .row_data(row_data[2*TILE_ROWS*OPERAND_BITS +: TILE_ROWS*OPERAND_BITS]),
    .row_valid(row_valid[2*TILE_ROWS +: TILE_ROWS]),
    .row_first(row_first[2*TILE_ROWS +: TILE_ROWS]),
    .row_last(row_last[2*TILE_ROWS +: TILE_ROWS]),
    .drain_shift(drain_shift),
    .col_in_data(col_link_data[2]),
    .col_in_valid(col_link_valid[2]),
    .drain_in(drain_link[2]),
    .col_out_data(col_link_data[3]),
    .col_out_valid(col_link_valid[3]),
    .drain_out(drain_link[3])
  );

  dot_tile u_tile_3 (
    .clk(clk),
    .rst_n(reset_tile_q[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[3*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[3*TILE_CHAINS +: TILE_CHAINS]),
    .row_data(row_data[3*TILE_ROWS*OPERAND_BITS +: TILE_ROWS*OPERAND_BITS]),
    .row_valid(row_valid[3*TILE_ROWS +: TILE_ROWS]),
    .row_first(row_first[3*TILE_ROWS +: TILE_ROWS]),
    .row_last(row_last[3*TILE_ROWS +: TILE_ROWS]),
    .drain_shift(drain_shift),
    .col_in_data(col_link_data[3]),
    .col_in_valid(col_link_valid[3]),
    .drain_in(drain_link[3]),
    .col_out_data(col_link_data[4]),
    .col_out_valid(col_link_valid[4]),
    .drain_out(drain_link[4])
  );

  dot_tile u_tile_4 (
    .clk(clk),
    .rst_n(reset_tile_q[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[4*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[4*TILE_CHAINS +: TILE_CHAINS]),
    .row_data(row_data[4*TILE_ROWS*OPERAND_BITS +: TILE_ROWS*OPERAND_BITS]),
    .row_valid(row_valid[4*TILE_ROWS +: TILE_ROWS]),
    .row_first(row_first[4*TILE_ROWS +: TILE_ROWS]),
    .row_last(row_last[4*TILE_ROWS +: TILE_ROWS]),
    .drain_shift(drain_shift),
    .col_in_data(col_link_data[4]),
    .col_in_valid(col_link_valid[4]),
    .drain_in(drain_link[4]),
    .col_out_data(col_link_data[5]),
    .col_out_valid(col_link_valid[5]),
    .drain_out(drain_link[5])
  );

  dot_tile u_tile_5 (
    .clk(clk),
    .rst_n(reset_tile_q[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[5*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[5*TILE_CHAINS +: TILE_CHAINS]),
    .row_data(row_data[5*TILE_ROWS*OPERAND_BITS +: TILE_ROWS*OPERAND_BITS]),
    .row_valid(row_valid[5*TILE_ROWS +: TILE_ROWS]),
    .row_first(row_first[5*TILE_ROWS +: TILE_ROWS]),
    .row_last(row_last[5*TILE_ROWS +: TILE_ROWS]),
    .drain_shift(drain_shift),
    .col_in_data(col_link_data[5]),
    .col_in_valid(col_link_valid[5]),
    .drain_in(drain_link[5]),
    .col_out_data(col_link_data[6]),
    .col_out_valid(col_link_valid[6]),
    .drain_out(drain_link[6])
  );

  dot_tile u_tile_6 (
    .clk(clk),
    .rst_n(reset_tile_q[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[6*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[6*TILE_CHAINS +: TILE_CHAINS]),
    .row_data(row_data[6*TILE_ROWS*OPERAND_BITS +: TILE_ROWS*OPERAND_BITS]),
    .row_valid(row_valid[6*TILE_ROWS +: TILE_ROWS]),
    .row_first(row_first[6*TILE_ROWS +: TILE_ROWS]),
    .row_last(row_last[6*TILE_ROWS +: TILE_ROWS]),
    .drain_shift(drain_shift),
    .col_in_data(col_link_data[6]),
    .col_in_valid(col_link_valid[6]),
    .drain_in(drain_link[6]),
    .col_out_data(col_link_data[7]),
    .col_out_valid(col_link_valid[7]),
    .drain_out(drain_link[7])
  );

  dot_tile u_tile_7 (
    .clk(clk),
    .rst_n(reset_tile_q[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[7*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[7*TILE_CHAINS +: TILE_CHAINS]),
    .row_data(row_data[7*TILE_ROWS*OPERAND_BITS +: TILE_ROWS*OPERAND_BITS]),
    .row_valid(row_valid[7*TILE_ROWS +: TILE_ROWS]),
    .row_first(row_first[7*TILE_ROWS +: TILE_ROWS]),
    .row_last(row_last[7*TILE_ROWS +: TILE_ROWS]),
    .drain_shift(drain_shift),
    .col_in_data(col_link_data[7]),
    .col_in_valid(col_link_valid[7]),
    .drain_in(drain_link[7]),
    .col_out_data(col_link_data[8]),
    .col_out_valid(col_link_valid[8]),
    .drain_out(drain_link[8])
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[SCAN_CHAINS-1:TILES*TILE_CHAINS] = '0;

  // drain buffer
  logic                        drain_write_busy;
  logic [DRAIN_SLOTS-1:0]      slot_filled;
  logic                        drain_read_enable;
  logic [5:0]                  drain_read_address;
  logic [COLUMNS*SUM_BITS-1:0] drain_read_data;

  dot_drain_buffer u_drain_buffer (
    .clk(clk),
    .rst_n(reset_output_q),
    .scan_en(scan_en),
    .drain_data(drain_link[TILES]),
    .drain_row_valid(drain_row_valid),
    .drain_row_address(drain_row_address),
    .read_enable(drain_read_enable),
    .read_address(drain_read_address),
    .write_busy(drain_write_busy),
    .read_data(drain_read_data),
    .slot_filled(slot_filled),
    .slot_release(slot_release),
    .slot_release_id(slot_release_id)
  );

  // triangle compaction
  logic                lookup_table;
  logic [4:0]          lookup_row;
  logic [4:0]          lookup_column;
  logic                lane0_valid;
  logic [SUM_BITS-1:0] lane0_sum;
  logic                lane1_valid;
  logic [SUM_BITS-1:0] lane1_sum;
  logic                pair_first;
  logic                pair_last;
  logic [5:0]          pair_address;
  logic                pair_table;

  dot_compaction u_compaction (
    .clk(clk),
    .rst_n(reset_output_q),
    .sample_issue(sample_issue),
    .sample_count(sample_count),
    .sample_table(sample_table),
    .sample_ring_base(sample_ring_base),
    .sample_slot(sample_slot),
    .write_busy(drain_write_busy),
    .slot_filled(slot_filled),
    .read_enable(drain_read_enable),
    .read_address(drain_read_address),
    .read_data(drain_read_data),
    .slot_release(slot_release),
    .slot_release_id(slot_release_id),
    .lookup_table(lookup_table),
    .lookup_row(lookup_row),
    .lookup_column(lookup_column),
    .lane0_valid(lane0_valid),
    .lane0_sum(lane0_sum),
    .lane1_valid(lane1_valid),
    .lane1_sum(lane1_sum),
    .pair_first(pair_first),
    .pair_last(pair_last),
    .pair_address(pair_address),
    .pair_table(pair_table)
  );

  // scale tables and lanes
  logic        result0_valid;
  logic [15:0] result0;
  logic        result1_valid;
  logic [15:0] result1;
  logic        result_first;
  logic        result_last;
  logic [5:0]  result_address;

  dot_scale_tables u_scale_tables (
    .clk(clk),
    .rst_n(reset_output_q),
    .scan_en(scan_en),
    .scale_write(scale_write),
    .scale_table(scale_table),
    .scale_index(scale_index),
    .scale_data(scale_data),
    .lookup_table(lookup_table),
    .lookup_row(lookup_row),
    .lookup_column(lookup_column),
    .lane0_valid(lane0_valid),
    .lane0_sum(lane0_sum),
    .lane1_valid(lane1_valid),
    .lane1_sum(lane1_sum),
    .pair_first(pair_first),
    .pair_last(pair_last),
    .pair_address(pair_address),
    .pair_table(pair_table),
    .table_release(table_release),
    .table_release_id(table_release_id),
    .result0_valid(result0_valid),
    .result0(result0),
    .result1_valid(result1_valid),
    .result1(result1),
    .result_first(result_first),
    .result_last(result_last),
    .result_address(result_address)
  );

  // output packer
  logic                packer_write;
  logic [5:0]          packer_address;
  logic [OUT_BITS-1:0] packer_data;

  dot_output_packer u_output_packer (
    .clk(clk),
    .rst_n(reset_output_q),
    .scan_en(scan_en),
    .result0_valid(result0_valid),
    .result0(result0),
    .result1_valid(result1_valid),
    .result1(result1),
    .result_first(result_first),
    .result_last(result_last),
    .result_address(result_address),
    .packer_write(packer_write),
    .packer_address(packer_address),
    .packer_data(packer_data)
  );

  // output ring
  logic                read_request;
  logic                word_valid;
  logic [OUT_BITS-1:0] word_data;
  logic [TAG_BITS-1:0] word_tag;
  logic                word_last;

  dot_output_ring u_output_ring (
    .clk(clk),
    .rst_n(reset_output_q),
    .sample_issue(sample_issue),
    .sample_count(sample_count),
    .sample_tag(sample_tag),
    .sample_ring_base(sample_ring_base),
    .packer_write(packer_write),
    .packer_address(packer_address),
    .packer_data(packer_data),
    .dense_write(dense_write),
    .dense_address(dense_address),
    .dense_data(dense_data),
    .dense_ready(dense_ready),
    .read_request(read_request),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_tag(word_tag),
    .word_last(word_last),
    .ring_release(ring_release)
  );

  // output interface
  logic out_valid_q;

  dot_output_if u_output_if (
    .clk(clk),
    .rst_n(reset_output_q),
    .scan_en(scan_en),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_tag(word_tag),
    .word_last(word_last),
    .read_request(read_request),
    .out_ready(out_ready),
    .out_valid(out_valid_q),
    .out_data(out_data),
    .out_last(out_last),
    .out_tag(out_tag)
  );

  // The pin register clears only two edges after reset_pin_q falls, so
  // reset_pin_q itself blocks the handshake on the edges in between.
  assign out_valid = out_valid_q & reset_pin_q;

  // no handshake completes while the pin reset register is low
  input_idle_in_reset: assert property (@(posedge clk) reset_pin_q || !(in_valid && in_ready));
  output_idle_in_reset: assert property (@(posedge clk) reset_pin_q || !(out_valid && out_ready));

endmodule
