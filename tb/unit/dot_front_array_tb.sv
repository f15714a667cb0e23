// Input side, sequencer, feeders and tile stack with a model of the output
// side, checking sample descriptors, scale and dense copies and every drain row
module dot_front_array_tb;
  import dot_pkg::*;

  parameter int SAMPLES = 60;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  logic             reset_pin_q;
  logic             reset_input_q;
  logic [TILES-1:0] reset_tile_q;

  always_ff @(posedge clk) begin
    reset_pin_q <= rst_n;
    reset_input_q <= reset_pin_q;
    reset_tile_q <= {TILES{reset_pin_q}};
  end

  // input side
  logic [IN_BITS-1:0]    in_data = '0;
  logic                  in_valid = 1'b0;
  logic                  in_last = 1'b0;
  logic                  in_ready;
  logic                  in_error;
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
  logic                  block_read;
  logic                  block_bank;
  logic [6:0]            block_address;
  logic [1:0]            copy_read;
  logic                  copy_bank;
  logic [3:0]            copy_index;
  logic [2*IN_BITS-1:0]  block_data;
  logic [2*IN_BITS-1:0]  copy_data;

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

  dot_input_banks u_banks (
    .clk(clk),
    .scan_en(1'b0),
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

  // sequencer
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
  logic                  dense_ready = 1'b0;
  logic                  drain_row_valid;
  logic [5:0]            drain_row_address;
  logic                  slot_release = 1'b0;
  logic                  table_release = 1'b0;
  logic                  table_release_id = 1'b0;
  logic                  ring_release = 1'b0;

  dot_block_sequencer u_sequencer (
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

  // feeders and tiles
  logic [ROWS*OPERAND_BITS-1:0]    row_data;
  logic [ROWS-1:0]                 row_valid;
  logic [ROWS-1:0]                 row_first;
  logic [ROWS-1:0]                 row_last;
  logic [COLUMNS*OPERAND_BITS-1:0] col_link_data [TILES+1];
  logic [COLUMNS-1:0]              col_link_valid [TILES+1];
  logic [COLUMNS*SUM_BITS-1:0]     drain_link [TILES+1];

  dot_row_feeder u_row_feeder (
    .clk(clk),
    .reset_n(reset_input_q),
    .scan_en(1'b0),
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
    .scan_en(1'b0),
    .feed_valid(feed_valid),
    .feed_column_block(feed_column_block),
    .block_data(block_data),
    .col_data(col_link_data[0]),
    .col_valid(col_link_valid[0])
  );

  assign drain_link[0] = '0;

  logic [TILE_CHAINS-1:0] scan_out [TILES];

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    dot_tile u_tile (
      .clk(clk),
      .rst_n(reset_tile_q[t]),
      .scan_en(1'b0),
      .scan_in('0),
      .scan_out(scan_out[t]),
      .row_data(row_data[t*TILE_ROWS*OPERAND_BITS +: TILE_ROWS*OPERAND_BITS]),
      .row_valid(row_valid[t*TILE_ROWS +: TILE_ROWS]),
      .row_first(row_first[t*TILE_ROWS +: TILE_ROWS]),
      .row_last(row_last[t*TILE_ROWS +: TILE_ROWS]),
      .drain_shift(drain_shift),
      .col_in_data(col_link_data[t]),
      .col_in_valid(col_link_valid[t]),
      .drain_in(drain_link[t]),
      .col_out_data(col_link_data[t+1]),
      .col_out_valid(col_link_valid[t+1]),
      .drain_out(drain_link[t+1])
    );
  end

  // bookkeeping
  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  typedef struct {
    int                  count;
    logic [15:0]         tag;
    logic [IN_BITS-1:0]  data [$];
  } sample_t;

  sample_t sent [$];
  sample_t issued [$];

  function automatic int words_of(input int count);
    return 8 + (count * (count - 1) / 2 + 15) / 16;
  endfunction

  function automatic int band_blocks_of(input int count);
    return count > 16 ? (count - 1 + COLUMNS - 1) / COLUMNS : 0;
  endfunction

  function automatic int element(input sample_t sample, input int vector, input int k);
    logic [7:0] value;
    value = sample.data[21 + 128 * (vector / 16) + k][8 * (vector % 16) +: 8];
    return int'($signed(value));
  endfunction

  function automatic logic [31:0] gram(input sample_t sample, input int i, input int j);
    int sum = 0;
    for (int k = 0; k < 128; k++) begin
      sum += element(sample, i, k) * element(sample, j, k);
    end
    return 32'(sum);
  endfunction

  // output side model: issue checks, copies, slots, tables, ring
  int ring_base = 0;
  int slot_plan = 0;
  int table_next = 0;
  int ring_words_held = 0;
  int tables_held = 0;
  int scale_seen [$];
  int dense_seen [$];

  typedef struct {
    int sample;
    int band;
    int column_block;
    int slot;
  } block_t;

  block_t blocks [$];
  int     issued_count = 0;
  int     drained_rows = 0;
  int     slot_release_at [$];
  int     table_release_at [$];
  int     table_release_which [$];
  int     ring_release_at [$];
  int     slot_delay_max = 40;
  int     first_block_cycle [$];

  int dense_ready_percent = 70;
  bit ready_next;

  always @(negedge clk) begin
    if (reset_input_q) begin
      if (sample_issue) begin
        sample_t sample;

        if (sent.size() == 0) begin
          fail("sample issued with none sent");
        end else begin
          sample = sent.pop_front();

          if (int'(sample_count) != sample.count || sample_tag != sample.tag) begin
            fail($sformatf("issue count %0d tag %h, expected %0d %h", sample_count, sample_tag, sample.count, sample.tag));
          end

          if (int'(sample_table) != table_next || int'(sample_ring_base) != ring_base || int'(sample_slot) != slot_plan) begin
            fail($sformatf("issue table %0d base %0d slot %0d, expected %0d %0d %0d",
                           sample_table, sample_ring_base, sample_slot, table_next, ring_base, slot_plan));
          end

          if (ring_words_held + words_of(sample.count) > RING_WORDS) begin
            fail("ring overcommitted");
          end

          if (tables_held >= 2) begin
            fail("scale table overcommitted");
          end

          blocks.push_back('{issued_count, 0, 0, slot_plan});
          slot_plan = (slot_plan + 1) % DRAIN_SLOTS;

          for (int cb = 0; cb < band_blocks_of(sample.count); cb++) begin
            blocks.push_back('{issued_count, 1, cb, slot_plan});
            slot_plan = (slot_plan + 1) % DRAIN_SLOTS;
          end

          ring_words_held += words_of(sample.count);
          tables_held++;
          ring_base = (ring_base + words_of(sample.count)) % RING_WORDS;
          table_next = 1 - table_next;
          issued.push_back(sample);
          scale_seen.push_back(0);
          dense_seen.push_back(0);
          issued_count++;
        end
      end

      // copies belong to the newest issued sample
      if (scale_write) begin
        int index;
        index = issued.size() - 1;

        if (index < 0 || scale_seen[index] >= 4) begin
          fail("unexpected scale write");
        end else begin
          if (int'(scale_index) != scale_seen[index] || scale_data !== issued[index].data[1 + scale_seen[index]]) begin
            fail($sformatf("scale beat %0d wrong", scale_seen[index]));
          end
          if (scale_table != 1'(1 - table_next)) begin
            fail("scale write to the wrong table");
          end
          scale_seen[index]++;
        end
      end

      // dense_ready is driven here for the coming edge, so the handshake
      // is judged on the new value
      ready_next = $urandom_range(0, 99) < dense_ready_percent;
      dense_ready <= ready_next;

      if (dense_write && ready_next) begin
        int index;
        int word;
        index = issued.size() - 1;

        if (index < 0 || dense_seen[index] >= 8) begin
          fail("unexpected dense write");
        end else begin
          word = dense_seen[index];
          if (dense_data !== {issued[index].data[5 + 2 * word + 1], issued[index].data[5 + 2 * word]}) begin
            fail($sformatf("dense word %0d wrong", word));
          end
          if (int'(dense_address) != (ring_base - words_of(issued[index].count) + word + RING_WORDS) % RING_WORDS) begin
            fail($sformatf("dense word %0d at address %0d", word, dense_address));
          end
          dense_seen[index]++;
        end
      end

      // drain rows, checked against the Gram matrix of the vectors below N
      if (drain_row_valid) begin
        block_t block;
        int     row;
        int     sample_index;

        if (blocks.size() == 0) begin
          fail("drain row with no block");
        end else begin
          block = blocks[0];
          row = 15 - drained_rows;
          sample_index = block.sample - (issued_count - issued.size());

          if (int'(drain_row_address) != 16 * block.slot + row) begin
            fail($sformatf("drain row address %0d, expected %0d", drain_row_address, 16 * block.slot + row));
          end

          for (int c = 0; c < COLUMNS; c++) begin
            int i;
            int j;
            i = 16 * block.band + row;
            j = COLUMNS * block.column_block + c;

            if (i < issued[sample_index].count && j < issued[sample_index].count) begin
              if (drain_link[TILES][32*c +: 32] !== gram(issued[sample_index], i, j)) begin
                fail($sformatf("sample %0d G(%0d,%0d) = %h, expected %h", block.sample, i, j,
                               drain_link[TILES][32*c +: 32], gram(issued[sample_index], i, j)));
              end
            end
          end

          drained_rows++;

          if (drained_rows == 16) begin
            drained_rows = 0;
            void'(blocks.pop_front());
            slot_release_at.push_back(cycle + $urandom_range(1, slot_delay_max));

            // last block of its sample: free its table and ring words later
            if (blocks.size() == 0 || blocks[0].sample != block.sample) begin
              table_release_at.push_back(cycle + $urandom_range(20, 200));
              table_release_which.push_back(block.sample % 2);

              for (int word = 0; word < words_of(issued[sample_index].count); word++) begin
                ring_release_at.push_back(cycle + $urandom_range(30, 80) + 2 * word);
              end

              if (scale_seen[sample_index] != 4 || dense_seen[sample_index] != 8) begin
                fail($sformatf("sample %0d copied %0d scale and %0d dense words", block.sample,
                               scale_seen[sample_index], dense_seen[sample_index]));
              end
            end
          end
        end
      end

      if (feed_valid && feed_first && !feed_band && feed_column_block == 2'd0) begin
        first_block_cycle.push_back(cycle);
      end
    end
  end

  // release pulses

  always @(negedge clk) begin
    slot_release <= 1'b0;
    table_release <= 1'b0;
    ring_release <= 1'b0;

    if (slot_release_at.size() != 0 && slot_release_at[0] <= cycle) begin
      slot_release <= 1'b1;
      void'(slot_release_at.pop_front());
    end

    if (table_release_at.size() != 0 && table_release_at[0] <= cycle) begin
      table_release <= 1'b1;
      table_release_id <= 1'(table_release_which[0]);
      tables_held--;
      void'(table_release_at.pop_front());
      void'(table_release_which.pop_front());
    end

    if (ring_release_at.size() != 0 && ring_release_at[0] <= cycle) begin
      ring_release <= 1'b1;
      ring_words_held--;
      void'(ring_release_at.pop_front());
    end
  end

  // source
  int gap_percent = 0;
  int last_progress = 0;

  always @(negedge clk) begin
    if (in_valid && in_ready) begin
      last_progress = cycle;
    end

    if (cycle - last_progress > 5000) begin
      fail("no progress for 5000 cycles");
      $display("FAIL dot_front_array_tb: %0d errors", errors);
      $finish;
    end

    if (in_error) begin
      fail("in_error on a well-formed stream");
    end
  end

  task automatic send_beat(input logic [IN_BITS-1:0] data, input logic last);
    while ($urandom_range(0, 99) < gap_percent) begin
      in_valid <= 1'b0;
      @(negedge clk);
    end

    in_valid <= 1'b1;
    in_data <= data;
    in_last <= last;
    #1;

    while (!in_ready) begin
      @(negedge clk);
      #1;
    end

    @(negedge clk);
    in_valid <= 1'b0;
  endtask

  logic [TAG_BITS-1:0] current_tag = '0;
  int                  current_count = RESET_VECTORS;

  task automatic send_config(input int count, input logic [TAG_BITS-1:0] tag);
    logic [IN_BITS-1:0] header;
    header = {$urandom, $urandom, $urandom, $urandom};
    header[127:124] = KIND_CONFIG;
    header[5:0] = 6'(count);
    header[31:16] = tag;
    send_beat(header, 1'b1);
    current_count = count;
    current_tag = tag;
  endtask

  task automatic send_sample();
    sample_t sample;
    int beats;
    logic [IN_BITS-1:0] word;

    beats = 21 + 128 * ((current_count + 15) / 16);
    sample.count = current_count;
    sample.tag = current_tag;

    for (int beat = 0; beat < beats; beat++) begin
      word = {$urandom, $urandom, $urandom, $urandom};
      if (beat == 0) begin
        word[127:124] = KIND_SAMPLE;
      end
      sample.data.push_back(word);
    end

    sent.push_back(sample);

    for (int beat = 0; beat < beats; beat++) begin
      send_beat(sample.data[beat], beat == beats - 1);
    end
  endtask

  // Planted faults (+fault=NAME), each named after the invariant that must
  // catch it. The checker stops the run at the first one that fires.
  string fault = "";

  initial begin
    void'($value$plusargs("fault=%s", fault));
    @(posedge rst_n);

    case (fault)
      "": ;

      // copy reads sent to the bank that a block is reading
      "copy_block_bank": begin
        do @(negedge clk); while (!(u_sequencer.copy_read != 2'b00 && u_sequencer.block_read));
        force u_sequencer.copy_bank = u_sequencer.block_bank;
      end

      // bank ownership ignored once the array holds both banks
      "input_bank_busy": begin
        do @(negedge clk); while (u_input_if.bank_busy != 2'b11);
        force u_input_if.bank_free = 1'b1;
      end

      // in_ready stuck high while the parser waits for a bank
      "skid_overflow": begin
        do @(negedge clk); while (!u_input_if.header_wait);
        force u_input_if.ready_q = 1'b1;
      end

      // output side releases a slot and a ring word that were never taken
      "drain_slots_range": begin
        repeat (20) @(negedge clk);
        slot_release_at.push_front(cycle);
      end

      "ring_words_range": begin
        repeat (20) @(negedge clk);
        ring_release_at.push_front(cycle);
      end

      default: begin
        fail($sformatf("unknown fault %s", fault));
        $finish;
      end
    endcase
  end

  int seed = 1;

  initial begin
    automatic int counts [] = '{27, 2, 16, 17, 32, 2, 2, 31, 18, 3};

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (10) @(negedge clk);
    rst_n <= 1'b1;

    // steady N = 27 at full rate for the interval
    repeat (8) send_sample();

    repeat (2000) @(negedge clk);

    // mixed counts with gaps and slow slot releases
    gap_percent = 10;
    slot_delay_max = 300;
    dense_ready_percent = 30;

    foreach (counts[index]) begin
      send_config(counts[index], 16'(16'h1000 + index));
      send_sample();
      send_sample();
    end

    gap_percent = 0;
    slot_delay_max = 40;

    for (int number = 0; number < SAMPLES - 28; number++) begin
      if ($urandom_range(0, 3) == 0) begin
        send_config($urandom_range(MIN_VECTORS, MAX_VECTORS), 16'($urandom));
      end
      send_sample();
    end

    repeat (4000) @(negedge clk);

    if (sent.size() != 0 || blocks.size() != 0) begin
      fail($sformatf("%0d samples not issued, %0d blocks not drained", sent.size(), blocks.size()));
    end

    if (first_block_cycle.size() >= 8) begin
      $display("N = 27 first-block interval: %0d %0d %0d cycles", first_block_cycle[5] - first_block_cycle[4],
               first_block_cycle[6] - first_block_cycle[5], first_block_cycle[7] - first_block_cycle[6]);
      if (first_block_cycle[7] - first_block_cycle[6] != 3 * ELEMENTS) begin
        fail("N = 27 interval is not three blocks");
      end
    end

    $display("samples issued %0d", issued_count);

    if (errors == 0) begin
      $display("PASS dot_front_array_tb");
    end else begin
      $display("FAIL dot_front_array_tb: %0d errors", errors);
    end

    $finish;
  end

endmodule
