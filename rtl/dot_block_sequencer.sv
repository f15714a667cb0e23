// We issue a committed sample once a scale table and its whole ring region
// are free, then copy its scale and dense words from the bank to the output
// side. Its blocks stream the bank through the feeders band-major and back
// to back, each holding one drain slot. A timer started at the end of each
// block drives drain_shift and the drain row strobes at the tiles' cycles.
module dot_block_sequencer
  import dot_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,

  // samples from the input interface
  input  logic                    commit,
  input  logic                    commit_bank,
  input  logic [COUNT_BITS-1:0]   commit_count,
  input  logic [TAG_BITS-1:0]     commit_tag,
  output logic                    bank_release,
  output logic                    release_bank,

  // bank reads
  output logic                    block_read,
  output logic                    block_bank,
  output logic [6:0]              block_address,
  output logic [1:0]              copy_read,
  output logic                    copy_bank,
  output logic [3:0]              copy_index,
  input  logic [2*IN_BITS-1:0]    copy_data,

  // tags aligned with the registered block data
  output logic                    feed_valid,
  output logic                    feed_first,
  output logic                    feed_last,
  output logic                    feed_band,
  output logic [1:0]              feed_column_block,

  output logic                    drain_shift,

  // output side
  output logic                    sample_issue,
  output logic [COUNT_BITS-1:0]   sample_count,
  output logic [TAG_BITS-1:0]     sample_tag,
  output logic                    sample_table,
  output logic [5:0]              sample_ring_base,
  output logic [1:0]              sample_slot,
  output logic                    scale_write,
  output logic                    scale_table,
  output logic [1:0]              scale_index,
  output logic [IN_BITS-1:0]      scale_data,
  output logic                    dense_write,
  output logic [5:0]              dense_address,
  output logic [OUT_BITS-1:0]     dense_data,
  input  logic                    dense_ready,
  output logic                    drain_row_valid,
  output logic [5:0]              drain_row_address,
  input  logic                    slot_release,
  input  logic                    table_release,
  input  logic                    table_release_id,
  input  logic                    ring_release
);

  // Drain timing, counted from the cycle after a block's last read. The
  // block data reaches the tile pins three cycles after its read (SRAM,
  // read register, feeder output), and the last PE capture is visible
  // COLUMNS + 145 cycles after the first element, so row 15 leaves tile 7
  // COLUMNS + 21 cycles after the last read.
  localparam int SHIFT_FIRST = COLUMNS + 18;
  localparam int ROW_FIRST = SHIFT_FIRST + 1;
  localparam int DRAIN_END = ROW_FIRST + ROWS - 1;

  localparam int COLUMN_BLOCKS_MAX = (MAX_VECTORS - 1 + COLUMNS - 1) / COLUMNS;

  // ring words of a packet
  function automatic logic [5:0] packet_words(input logic [COUNT_BITS-1:0] count);
    logic [10:0] pairs;
    pairs = 11'(count) * 11'(count - 1'b1);
    return 6'(11'd8 + ((pairs + 11'd31) >> 5));
  endfunction

  // column blocks of band 1
  function automatic logic [1:0] band_blocks(input logic [COUNT_BITS-1:0] count);
    logic [1:0] blocks;
    blocks = 2'd0;
    for (int cb = 0; cb < COLUMN_BLOCKS_MAX; cb++) begin
      if (count > COUNT_BITS'(16) && count > COUNT_BITS'(COLUMNS * cb + 1)) begin
        blocks = 2'(cb + 1);
      end
    end
    return blocks;
  endfunction

  // sample descriptors, one per bank
  logic [1:0]            bank_full;
  logic [1:0]            bank_ready;
  logic [COUNT_BITS-1:0] bank_count [2];
  logic [TAG_BITS-1:0]   bank_tag [2];
  logic [5:0]            bank_words [2];
  logic [1:0]            bank_blocks [2];

  always_ff @(posedge clk) begin
    if (commit) begin
      bank_count[commit_bank] <= commit_count;
      bank_tag[commit_bank] <= commit_tag;
      bank_words[commit_bank] <= packet_words(commit_count);
      bank_blocks[commit_bank] <= band_blocks(commit_count);
    end
  end

  // The releases come from the output side at the far end of the die and
  // are registered here first. A slot, table or ring word then frees a cycle
  // later, which only delays an issue or a block that waits for it.
  logic slot_release_q;
  logic table_release_q;
  logic table_release_id_q;
  logic ring_release_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_release_q <= 1'b0;
      table_release_q <= 1'b0;
      ring_release_q <= 1'b0;
    end else begin
      slot_release_q <= slot_release;
      table_release_q <= table_release;
      ring_release_q <= ring_release;
    end
  end

  always_ff @(posedge clk) begin
    table_release_id_q <= table_release_id;
  end

  // sample issue
  logic       issue_bank_q;
  logic       table_next_q;
  logic [1:0] table_busy;
  logic [6:0] ring_free_q;
  logic [5:0] ring_base_q;
  logic [1:0] slot_plan_q;
  logic       copy_active_q;
  logic       issue;

  assign issue = bank_full[issue_bank_q]
               & !table_busy[table_next_q]
               & (ring_free_q >= {1'b0, bank_words[issue_bank_q]})
               & !copy_active_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_bank_q <= 1'b0;
      table_next_q <= 1'b0;
      table_busy <= 2'b00;
      ring_free_q <= 7'(RING_WORDS);
      ring_base_q <= '0;
      slot_plan_q <= '0;
      sample_issue <= 1'b0;
    end else begin
      sample_issue <= issue;
      ring_free_q <= ring_free_q - (issue ? {1'b0, bank_words[issue_bank_q]} : 7'd0) + {6'd0, ring_release_q};

      if (issue) begin
        issue_bank_q <= !issue_bank_q;
        table_next_q <= !table_next_q;
        ring_base_q <= ring_base_q + bank_words[issue_bank_q];
        slot_plan_q <= slot_plan_q + 2'd1 + bank_blocks[issue_bank_q];
      end

      for (int table_id = 0; table_id < 2; table_id++) begin
        if (issue && table_next_q == table_id[0]) begin
          table_busy[table_id] <= 1'b1;
        end else if (table_release_q && table_release_id_q == table_id[0]) begin
          table_busy[table_id] <= 1'b0;
        end
      end
    end
  end

  // The descriptor is read only with sample_issue, so it follows its sources
  // every cycle and holds the issued sample's values while sample_issue is
  // high. It sits by the output side, and no enable has to reach it from the
  // issue logic.
  always_ff @(posedge clk) begin
    sample_count <= bank_count[issue_bank_q];
    sample_tag <= bank_tag[issue_bank_q];
    sample_table <= table_next_q;
    sample_ring_base <= ring_base_q;
    sample_slot <= slot_plan_q;
  end

  // Scale and dense copy. Dense beats are read in pairs, and scale s rides
  // along on the group-1 macro with dense beat s because both sit at word
  // 128 + s. A pair is read only after the previous ring word has been
  // taken, because the read data is not held anywhere else.
  typedef enum logic {
    COPY_READ,
    COPY_WAIT
  } copy_phase_t;

  copy_phase_t copy_phase_q;
  logic        copy_table_q;
  logic [5:0]  copy_base_q;
  logic        copy_reads_done;
  logic        dense_taken;
  logic [3:0]  copy_index_next;

  assign dense_taken = dense_write & dense_ready;
  assign copy_reads_done = copy_read[0] & (copy_index == 4'd15);
  assign copy_index_next = copy_index + 4'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      copy_active_q <= 1'b0;
      copy_read <= 2'b00;
      copy_phase_q <= COPY_READ;
      copy_index <= '0;
    end else if (issue) begin
      copy_active_q <= 1'b1;
      copy_read <= 2'b11;
      copy_phase_q <= COPY_READ;
      copy_index <= '0;
    end else if (copy_active_q) begin
      if (copy_phase_q == COPY_READ) begin
        if (copy_index[0]) begin
          copy_phase_q <= COPY_WAIT;
          copy_read <= 2'b00;
        end else begin
          copy_read <= {copy_index_next < 4'd4, 1'b1};
          copy_index <= copy_index_next;
        end
      end else if (dense_taken) begin
        if (copy_index == 4'd15) begin
          copy_active_q <= 1'b0;
        end else begin
          copy_phase_q <= COPY_READ;
          copy_read <= {copy_index_next < 4'd4, 1'b1};
          copy_index <= copy_index_next;
        end
      end
    end
  end

  // The table and ring base are first needed two cycles after the issue,
  // so they are taken from the descriptor while sample_issue is high.
  always_ff @(posedge clk) begin
    if (issue) begin
      copy_bank <= issue_bank_q;
    end
    if (sample_issue) begin
      copy_table_q <= sample_table;
      copy_base_q <= sample_ring_base;
    end
  end

  // copy data capture, one cycle after each read
  logic       capture_scale_q;
  logic       capture_dense_q;
  logic [3:0] capture_index_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capture_scale_q <= 1'b0;
      capture_dense_q <= 1'b0;
      scale_write <= 1'b0;
      dense_write <= 1'b0;
    end else begin
      capture_scale_q <= copy_read[1];
      capture_dense_q <= copy_read[0];
      scale_write <= capture_scale_q;

      if (capture_dense_q && capture_index_q[0]) begin
        dense_write <= 1'b1;
      end else if (dense_ready) begin
        dense_write <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    capture_index_q <= copy_index;

    if (capture_scale_q) begin
      scale_data <= copy_data[2*IN_BITS-1:IN_BITS];
      scale_index <= capture_index_q[1:0];
      scale_table <= copy_table_q;
    end

    if (capture_dense_q && !capture_index_q[0]) begin
      dense_data[IN_BITS-1:0] <= copy_data[IN_BITS-1:0];
    end

    if (capture_dense_q && capture_index_q[0]) begin
      dense_data[OUT_BITS-1:IN_BITS] <= copy_data[IN_BITS-1:0];
      dense_address <= copy_base_q + 6'(capture_index_q[3:1]);
    end
  end

  // blocks
  logic       block_bank_q;
  logic       more_blocks_q;
  logic       block_band_q;
  logic [1:0] block_column_q;
  logic [1:0] block_columns_q;
  logic       block_final_q;
  logic [1:0] block_slot_q;
  logic [1:0] slot_next_q;
  logic [2:0] slots_free_q;
  logic [6:0] block_count_q;
  logic       block_end;
  logic       array_free;
  logic       block_start;
  logic [1:0] next_column;
  logic       next_final;

  assign block_end = block_read & (block_count_q == 7'd127);
  assign array_free = !block_read | block_end;
  assign block_start = array_free
                     & (more_blocks_q | bank_ready[block_bank_q])
                     & (slots_free_q != 3'd0);

  // The first block of a sample is (0,0) and the later ones are (1,Cb).
  assign next_column = block_band_q ? block_column_q + 2'd1 : 2'd0;
  assign next_final = more_blocks_q
                    ? next_column + 2'd1 == block_columns_q
                    : bank_blocks[block_bank_q] == 2'd0;

  // The bank address leaves on a counter of its own, which is placed by the
  // input SRAMs, while block_count_q keeps the block timing near this logic.
  // The two count alike.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      block_address <= '0;
    end else if (block_start) begin
      block_address <= '0;
    end else if (block_read && !block_end) begin
      block_address <= block_address + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      block_read <= 1'b0;
      block_count_q <= '0;
      block_bank_q <= 1'b0;
      more_blocks_q <= 1'b0;
      slot_next_q <= '0;
      slots_free_q <= 3'(DRAIN_SLOTS);
    end else begin
      slots_free_q <= slots_free_q - {2'd0, block_start} + {2'd0, slot_release_q};

      if (block_start) begin
        block_read <= 1'b1;
        block_count_q <= '0;
        slot_next_q <= slot_next_q + 2'd1;
        more_blocks_q <= !next_final;

        if (!more_blocks_q) begin
          block_bank_q <= !block_bank_q;
        end
      end else if (block_end) begin
        block_read <= 1'b0;
      end else if (block_read) begin
        block_count_q <= block_count_q + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      block_slot_q <= slot_next_q;
      block_final_q <= next_final;

      if (more_blocks_q) begin
        block_band_q <= 1'b1;
        block_column_q <= next_column;
      end else begin
        block_bank <= block_bank_q;
        block_band_q <= 1'b0;
        block_column_q <= 2'd0;
        block_columns_q <= bank_blocks[block_bank_q];
      end
    end
  end

  // bank state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_full <= 2'b00;
      bank_ready <= 2'b00;
      bank_release <= 1'b0;
    end else begin
      bank_release <= block_end & block_final_q;

      for (int bank = 0; bank < 2; bank++) begin
        if (commit && commit_bank == bank[0]) begin
          bank_full[bank] <= 1'b1;
        end else if (issue && issue_bank_q == bank[0]) begin
          bank_full[bank] <= 1'b0;
        end

        if (copy_reads_done && copy_bank == bank[0]) begin
          bank_ready[bank] <= 1'b1;
        end else if (block_start && !more_blocks_q && block_bank_q == bank[0]) begin
          bank_ready[bank] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    release_bank <= block_bank;
  end

  // tags, two cycles behind the reads to line up with the read register
  logic       tag_valid_q;
  logic       tag_first_q;
  logic       tag_last_q;
  logic       tag_band_q;
  logic [1:0] tag_column_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_valid_q <= 1'b0;
      feed_valid <= 1'b0;
    end else begin
      tag_valid_q <= block_read;
      feed_valid <= tag_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    tag_first_q <= block_count_q == 7'd0;
    tag_last_q <= block_count_q == 7'd127;
    tag_band_q <= block_band_q;
    tag_column_q <= block_column_q;
    feed_first <= tag_first_q;
    feed_last <= tag_last_q;
    feed_band <= tag_band_q;
    feed_column_block <= tag_column_q;
  end

  // drain timer
  logic       drain_active_q;
  logic [5:0] drain_time_q;
  logic [1:0] drain_slot_q;
  logic [3:0] drain_offset;

  assign drain_offset = 4'(drain_time_q - 6'(ROW_FIRST));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_active_q <= 1'b0;
      drain_time_q <= '0;
      drain_shift <= 1'b0;
      drain_row_valid <= 1'b0;
    end else begin
      if (block_end) begin
        drain_active_q <= 1'b1;
        drain_time_q <= '0;
      end else if (drain_active_q) begin
        drain_active_q <= drain_time_q != 6'(DRAIN_END);
        drain_time_q <= drain_time_q + 6'd1;
      end

      drain_shift <= drain_active_q & (drain_time_q >= 6'(SHIFT_FIRST)) & (drain_time_q < 6'(SHIFT_FIRST + ROWS));
      drain_row_valid <= drain_active_q & (drain_time_q >= 6'(ROW_FIRST));
    end
  end

  always_ff @(posedge clk) begin
    if (block_end) begin
      drain_slot_q <= block_slot_q;
    end

    drain_row_address <= {drain_slot_q, ~drain_offset};
  end

endmodule
