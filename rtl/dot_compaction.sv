// Triangle compaction: walks the rows i = 1 to N-1 of each committed sample
// and hands the values j < i of every drain row that row i reads to the two
// lanes, lane 0 taking the lower j. Each drain row is read at its first pair
// and lands just as the previous one runs out, so rows follow without a gap
// unless a drain write takes the macro cycle. A row starts once the last
// block it reads is filled, and a slot is released the cycle after its last
// read is issued.
module dot_compaction
  import dot_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // committed samples
  input  logic                        sample_issue,
  input  logic [COUNT_BITS-1:0]       sample_count,
  input  logic                        sample_table,
  input  logic [5:0]                  sample_ring_base,
  input  logic [1:0]                  sample_slot,

  // drain buffer
  input  logic                        write_busy,
  input  logic [DRAIN_SLOTS-1:0]      slot_filled,
  output logic                        read_enable,
  output logic [5:0]                  read_address,
  input  logic [COLUMNS*SUM_BITS-1:0] read_data,
  output logic                        slot_release,
  output logic [1:0]                  slot_release_id,

  // scale lookup, three cycles ahead of the pair
  output logic                        lookup_table,
  output logic [4:0]                  lookup_row,
  output logic [4:0]                  lookup_column,

  // pair for the lanes
  output logic                        lane0_valid,
  output logic [SUM_BITS-1:0]         lane0_sum,
  output logic                        lane1_valid,
  output logic [SUM_BITS-1:0]         lane1_sum,
  output logic                        pair_first,
  output logic                        pair_last,
  output logic [5:0]                  pair_address,
  output logic                        pair_table
);

  localparam int VECTOR_BITS = $clog2(MAX_VECTORS);
  localparam int ROW_ADDRESS_BITS = $clog2(ROWS);
  localparam int PAIRS = (COLUMNS + 1) / 2;
  localparam int PAIR_BITS = $clog2(PAIRS);
  localparam int COLUMN_BLOCKS = (MAX_VECTORS + COLUMNS - 2) / COLUMNS;
  localparam int BLOCK_BITS = COLUMN_BLOCKS > 1 ? $clog2(COLUMN_BLOCKS) : 1;
  localparam int DENSE_WORDS = 128 * 16 / OUT_BITS;

  // Sample queue. Each entry keeps the sample's last row and the slot of
  // its first band 1 block, worked out here away from the walk.
  localparam int BAND0_LAST = ROWS - 1;

  logic [VECTOR_BITS-1:0] issue_last_row;
  logic [VECTOR_BITS-1:0] issue_band0_last;
  logic [1:0]             issue_band1_slot;

  assign issue_last_row = VECTOR_BITS'(sample_count - 1'b1);
  assign issue_band0_last = issue_last_row > VECTOR_BITS'(BAND0_LAST) ? VECTOR_BITS'(BAND0_LAST) : issue_last_row;
  assign issue_band1_slot = sample_slot + 2'((32'(issue_band0_last) + COLUMNS - 1) / COLUMNS);

  logic [VECTOR_BITS-1:0] queue_last_row   [2];
  logic                   queue_table      [2];
  logic [5:0]             queue_address    [2];
  logic [1:0]             queue_slot       [2];
  logic [1:0]             queue_band1_slot [2];
  logic                   queue_write_q;
  logic                   queue_read_q;
  logic [1:0]             queue_used_q;
  logic                   queue_pop;

  always_ff @(posedge clk) begin
    if (sample_issue) begin
      queue_last_row[queue_write_q] <= issue_last_row;
      queue_table[queue_write_q] <= sample_table;
      queue_address[queue_write_q] <= sample_ring_base + 6'(DENSE_WORDS);
      queue_slot[queue_write_q] <= sample_slot;
      queue_band1_slot[queue_write_q] <= issue_band1_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_q <= 1'b0;
      queue_read_q <= 1'b0;
      queue_used_q <= '0;
    end else begin
      if (sample_issue) begin
        queue_write_q <= ~queue_write_q;
      end
      if (queue_pop) begin
        queue_read_q <= ~queue_read_q;
      end
      queue_used_q <= queue_used_q + 2'(sample_issue) - 2'(queue_pop);
    end
  end

  logic active;

  assign active = queue_used_q != '0;

  // walk position
  logic [VECTOR_BITS-1:0] row_q;
  logic [BLOCK_BITS-1:0]  block_q;
  logic [PAIR_BITS-1:0]   pair_q;

  // drain row shape
  logic [VECTOR_BITS-1:0] column_base;
  logic [VECTOR_BITS-1:0] remaining;
  logic [VECTOR_BITS-1:0] values;
  logic [PAIR_BITS:0]     first_column;
  logic                   second_valid;
  logic                   pair_done;
  logic                   drain_row_done;
  logic                   sample_done;

  assign column_base = VECTOR_BITS'(COLUMNS * block_q);
  assign remaining = row_q - column_base;
  assign values = remaining > VECTOR_BITS'(COLUMNS) ? VECTOR_BITS'(COLUMNS) : remaining;
  assign first_column = {pair_q, 1'b0};
  assign second_valid = VECTOR_BITS'(first_column) + 1'b1 < values;
  assign pair_done = VECTOR_BITS'(first_column) + VECTOR_BITS'(2) >= values;
  assign drain_row_done = remaining <= VECTOR_BITS'(COLUMNS);
  assign sample_done = row_q == queue_last_row[queue_read_q];

  // Slots. Row i reads blocks up to (i - 1) / COLUMNS of its band, and the
  // band's blocks fill in order, so only the last one needs checking.
  logic       band;
  logic [1:0] band_slot;
  logic [1:0] slot;
  logic [1:0] last_slot;

  assign band = row_q > VECTOR_BITS'(BAND0_LAST);
  assign band_slot = band ? queue_band1_slot[queue_read_q] : queue_slot[queue_read_q];
  assign slot = band_slot + 2'(block_q);
  assign last_slot = band_slot + 2'(32'(row_q - 1'b1) / COLUMNS);

  // advance
  logic start;
  logic go;
  logic gap_q;

  // One idle cycle follows every sample, for the packer's closing write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_q <= 1'b0;
    end else begin
      gap_q <= queue_pop;
    end
  end

  assign start = pair_q == '0;
  assign go = active & ~gap_q & (~start | (slot_filled[last_slot] & ~write_busy));
  assign queue_pop = go & pair_done & drain_row_done & sample_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_q <= VECTOR_BITS'(1);
      block_q <= '0;
      pair_q <= '0;
    end else if (go) begin
      if (!pair_done) begin
        pair_q <= pair_q + 1'b1;
      end else begin
        pair_q <= '0;
        if (!drain_row_done) begin
          block_q <= block_q + 1'b1;
        end else begin
          block_q <= '0;
          row_q <= sample_done ? VECTOR_BITS'(1) : row_q + 1'b1;
        end
      end
    end
  end

  // drain reads and slot release
  assign read_enable = go & start;
  assign read_address = {slot, row_q[ROW_ADDRESS_BITS-1:0]};

  // The release leaves on a register, since the sequencer that takes it is
  // at the other end of the die. The slot then frees a cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_release <= 1'b0;
    end else begin
      slot_release <= read_enable & (row_q[ROW_ADDRESS_BITS-1:0] == '1 | sample_done);
    end
  end

  always_ff @(posedge clk) begin
    slot_release_id <= slot;
  end

  // macro access and read register stages
  logic                   stage1_valid;
  logic                   stage1_second;
  logic [PAIR_BITS-1:0]   stage1_pair;
  logic                   stage1_table;
  logic                   stage1_first;
  logic                   stage1_last;
  logic [5:0]             stage1_address;

  logic                   stage2_valid;
  logic                   stage2_second;
  logic [PAIR_BITS-1:0]   stage2_pair;
  logic                   stage2_table;
  logic                   stage2_first;
  logic                   stage2_last;
  logic [5:0]             stage2_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= go;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_second <= second_valid;
    stage1_pair <= pair_q;
    stage1_table <= queue_table[queue_read_q];
    stage1_first <= row_q == VECTOR_BITS'(1);
    stage1_last <= pair_done & drain_row_done & sample_done;
    stage1_address <= queue_address[queue_read_q];

    stage2_second <= stage1_second;
    stage2_pair <= stage1_pair;
    stage2_table <= stage1_table;
    stage2_first <= stage1_first;
    stage2_last <= stage1_last;
    stage2_address <= stage1_address;
  end

  // The scale tables register the lookup near their own muxes and take two
  // more stages to select, so it leaves straight from the walk.
  assign lookup_table = queue_table[queue_read_q];
  assign lookup_row = row_q;
  assign lookup_column = column_base + VECTOR_BITS'(first_column);

  // column pair select
  logic [SUM_BITS-1:0] lower_column [PAIRS];
  logic [SUM_BITS-1:0] upper_column [PAIRS];

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    assign lower_column[p] = read_data[2*p*SUM_BITS +: SUM_BITS];
    if (2 * p + 1 < COLUMNS) begin : g_upper
      assign upper_column[p] = read_data[(2*p+1)*SUM_BITS +: SUM_BITS];
    end else begin : g_none
      assign upper_column[p] = '0;
    end
  end

  // pair register, placed between the macros and the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane0_valid <= 1'b0;
      lane1_valid <= 1'b0;
    end else begin
      lane0_valid <= stage2_valid;
      lane1_valid <= stage2_valid & stage2_second;
    end
  end

  always_ff @(posedge clk) begin
    lane0_sum <= lower_column[stage2_pair];
    lane1_sum <= upper_column[stage2_pair];
    pair_first <= stage2_first;
    pair_last <= stage2_last;
    pair_address <= stage2_address;
    pair_table <= stage2_table;
  end

endmodule
