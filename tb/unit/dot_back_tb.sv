// Output side bench: drain buffer to output pins, driven as the sequencer would
module dot_back_tb;
  import dot_pkg::*;
  import dot_back_model::*;

  localparam int ROW_BITS = COLUMNS * SUM_BITS;
  localparam int MAX_SAMPLES = 64;
  localparam int MAX_WORDS = 39;
  localparam int MAX_BLOCKS = MAX_SAMPLES * 5;
  localparam int DRAIN_DELAY = COLUMNS + 145;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // sequencer side
  logic                  sample_issue = 1'b0;
  logic [COUNT_BITS-1:0] sample_count;
  logic [TAG_BITS-1:0]   sample_tag;
  logic                  sample_table;
  logic [5:0]            sample_ring_base;
  logic [1:0]            sample_slot;
  logic                  scale_write = 1'b0;
  logic                  scale_table;
  logic [1:0]            scale_index;
  logic [IN_BITS-1:0]    scale_data;
  logic                  dense_write = 1'b0;
  logic [5:0]            dense_address;
  logic [OUT_BITS-1:0]   dense_data;
  logic                  dense_ready;
  logic [ROW_BITS-1:0]   drain_data;
  logic                  drain_row_valid = 1'b0;
  logic [5:0]            drain_row_address;
  logic                  slot_release;
  logic                  table_release;
  logic                  table_release_id;
  logic                  ring_release;

  // pins
  logic                  out_ready = 1'b0;
  logic                  out_valid;
  logic [OUT_BITS-1:0]   out_data;
  logic                  out_last;
  logic [TAG_BITS-1:0]   out_tag;

  // internal links
  logic                  write_busy;
  logic [ROW_BITS-1:0]   read_data;
  logic [DRAIN_SLOTS-1:0] slot_filled;
  logic                  read_enable;
  logic [5:0]            read_address;
  logic [1:0]            slot_release_id;
  logic                  lookup_table;
  logic [4:0]            lookup_row;
  logic [4:0]            lookup_column;
  logic                  lane0_valid;
  logic [SUM_BITS-1:0]   lane0_sum;
  logic                  lane1_valid;
  logic [SUM_BITS-1:0]   lane1_sum;
  logic                  pair_first;
  logic                  pair_last;
  logic [5:0]            pair_address;
  logic                  pair_table;
  logic                  result0_valid;
  logic [15:0]           result0;
  logic                  result1_valid;
  logic [15:0]           result1;
  logic                  result_first;
  logic                  result_last;
  logic [5:0]            result_address;
  logic                  packer_write;
  logic [5:0]            packer_address;
  logic [OUT_BITS-1:0]   packer_data;
  logic                  read_request;
  logic                  word_valid;
  logic [OUT_BITS-1:0]   word_data;
  logic [TAG_BITS-1:0]   word_tag;
  logic                  word_last;

  dot_drain_buffer u_drain_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .drain_data(drain_data),
    .drain_row_valid(drain_row_valid),
    .drain_row_address(drain_row_address),
    .read_enable(read_enable),
    .read_address(read_address),
    .write_busy(write_busy),
    .read_data(read_data),
    .slot_filled(slot_filled),
    .slot_release(slot_release),
    .slot_release_id(slot_release_id)
  );

  dot_compaction u_compaction (
    .clk(clk),
    .rst_n(rst_n),
    .sample_issue(sample_issue),
    .sample_count(sample_count),
    .sample_table(sample_table),
    .sample_ring_base(sample_ring_base),
    .sample_slot(sample_slot),
    .write_busy(write_busy),
    .slot_filled(slot_filled),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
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

  dot_scale_tables u_scale_tables (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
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

  dot_output_packer u_packer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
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

  dot_output_ring u_ring (
    .clk(clk),
    .rst_n(rst_n),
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

  dot_output_if u_output_if (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_tag(word_tag),
    .word_last(word_last),
    .read_request(read_request),
    .out_ready(out_ready),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_last(out_last),
    .out_tag(out_tag)
  );

  // samples
  int                  total_samples;
  int                  sample_vectors [MAX_SAMPLES];
  logic [TAG_BITS-1:0] sample_tags    [MAX_SAMPLES];
  logic [15:0]         sample_scales  [MAX_SAMPLES][32];
  logic [SUM_BITS-1:0] sample_grams   [MAX_SAMPLES][32][32];
  logic [OUT_BITS-1:0] sample_dense   [MAX_SAMPLES][8];
  logic [OUT_BITS-1:0] expected_words [MAX_SAMPLES][MAX_WORDS];
  int                  expected_length [MAX_SAMPLES];

  function automatic int packet_words(int vectors);
    return 8 + (vectors * (vectors - 1) + 31) / 32;
  endfunction

  function automatic logic [15:0] random_scale();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 2) return 16'h0000;
    if (pick < 3) return 16'h8000;
    if (pick < 4) return 16'h7f80;
    if (pick < 5) return 16'h7fc1;
    if (pick < 7) return {1'($urandom), 8'h00, 7'($urandom)};
    if (pick < 9) return {1'($urandom), 8'(240 + $urandom_range(0, 14)), 7'($urandom)};
    if (pick < 11) return {1'($urandom), 8'($urandom_range(1, 12)), 7'($urandom)};
    return {1'($urandom), 8'($urandom_range(110, 140)), 7'($urandom)};
  endfunction

  task automatic make_sample(int index, int vectors);
    logic [15:0] values [MAX_WORDS*16];
    int value_index;

    sample_vectors[index] = vectors;
    sample_tags[index] = 16'($urandom);
    for (int v = 0; v < 32; v++) begin
      sample_scales[index][v] = random_scale();
    end
    for (int i = 0; i < 32; i++) begin
      for (int j = 0; j < 32; j++) begin
        if ($urandom_range(0, 19) == 0) begin
          sample_grams[index][i][j] = 32'($signed($urandom_range(0, 4)) - 2);
        end else begin
          sample_grams[index][i][j] = 32'($signed($urandom_range(0, 1 << 22)) - (1 << 21));
        end
      end
    end
    for (int w = 0; w < 8; w++) begin
      for (int part = 0; part < 8; part++) begin
        sample_dense[index][w][32*part +: 32] = $urandom;
      end
    end

    expected_length[index] = packet_words(vectors);
    for (int v = 0; v < MAX_WORDS * 16; v++) begin
      values[v] = 16'h0000;
    end
    for (int w = 0; w < 8; w++) begin
      for (int lane = 0; lane < 16; lane++) begin
        values[16*w + lane] = sample_dense[index][w][16*lane +: 16];
      end
    end
    value_index = 128;
    for (int i = 1; i < vectors; i++) begin
      for (int j = 0; j < i; j++) begin
        values[value_index] = scaled_result(sample_grams[index][i][j], sample_scales[index][i], sample_scales[index][j]);
        value_index++;
      end
    end
    for (int w = 0; w < MAX_WORDS; w++) begin
      for (int lane = 0; lane < 16; lane++) begin
        expected_words[index][w][16*lane +: 16] = values[16*w + lane];
      end
    end
  endtask

  // blocks of a sample, band-major
  function automatic int band_blocks(int vectors, int band);
    int last_row;
    last_row = 16 * band + 15;
    if (last_row > vectors - 1) last_row = vectors - 1;
    if (last_row < 16 * band) return 0;
    return (last_row + COLUMNS - 1) / COLUMNS;
  endfunction

  // planted fault, +fault=NAME after the invariant that must catch it
  string fault = "";

  // sequencer model
  int cycle;
  int next_sample;
  int issuing;
  int blocks_left;
  int block_band;
  int block_column;
  int array_free;
  int slots_free;
  int slot_next;
  int ring_free;
  int ring_base;
  int table_next;
  bit table_busy [2];
  int dense_left;
  int dense_sample;
  int dense_base;
  int scale_left;
  int scale_sample;
  int scale_table_id;
  int slot_wait_cycles;
  int slot_free_cycle [DRAIN_SLOTS];
  int slot_margin;
  int ring_lowest;

  int block_total;
  int block_start  [MAX_BLOCKS];
  int block_slot   [MAX_BLOCKS];
  int block_sample [MAX_BLOCKS];
  int block_band_of [MAX_BLOCKS];
  int block_column_of [MAX_BLOCKS];
  int drain_next;
  int drain_offset;
  int drain_row;
  int drain_sample;

  int last_drain_cycle [MAX_SAMPLES];
  int compaction_start [MAX_SAMPLES];
  int compaction_end   [MAX_SAMPLES];
  int compaction_sample;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      sample_issue <= 1'b0;
      scale_write <= 1'b0;
      dense_write <= 1'b0;
      drain_row_valid <= 1'b0;
    end else begin
      // releases seen at this edge
      if (slot_release) begin
        slots_free++;
        slot_free_cycle[slot_release_id] = cycle;
      end
      if (table_release) table_busy[table_release_id] = 1'b0;
      if (ring_release) ring_free++;

      // dense copy, one word per handshake
      if (dense_write && dense_ready) begin
        dense_left--;
      end
      if (dense_left > 0 && scale_left == 0) begin
        dense_write <= 1'b1;
        dense_address <= 6'(dense_base + 8 - dense_left);
        dense_data <= sample_dense[dense_sample][8 - dense_left];
      end else begin
        dense_write <= 1'b0;
      end

      // scale copy
      scale_write <= 1'b0;
      if (scale_left > 0) begin
        scale_write <= 1'b1;
        scale_table <= 1'(scale_table_id);
        scale_index <= 2'(4 - scale_left);
        for (int m = 0; m < 8; m++) begin
          scale_data[16*m +: 16] <= sample_scales[scale_sample][8*(4 - scale_left) + m];
        end
        scale_left--;
      end

      // sample issue with its first block, later blocks back to back
      sample_issue <= 1'b0;
      if (blocks_left == 0 && next_sample < total_samples && dense_left == 0 && scale_left == 0
          && !table_busy[table_next] && (ring_free >= packet_words(sample_vectors[next_sample]) || fault == "packet_queue_full")
          && slots_free > 0 && cycle >= array_free) begin
        sample_issue <= 1'b1;
        sample_count <= COUNT_BITS'(sample_vectors[next_sample]);
        sample_tag <= sample_tags[next_sample];
        sample_table <= 1'(table_next);
        sample_ring_base <= 6'(ring_base);
        sample_slot <= 2'(slot_next);
        table_busy[table_next] = 1'b1;
        scale_left = 4;
        scale_sample = next_sample;
        scale_table_id = table_next;
        dense_left = 8;
        dense_sample = next_sample;
        dense_base = ring_base;
        ring_free -= packet_words(sample_vectors[next_sample]);
        if (ring_free < ring_lowest) ring_lowest = ring_free;
        ring_base = (ring_base + packet_words(sample_vectors[next_sample])) % RING_WORDS;
        table_next ^= 1;
        issuing = next_sample;
        blocks_left = band_blocks(sample_vectors[next_sample], 0) + band_blocks(sample_vectors[next_sample], 1);
        block_band = 0;
        block_column = 0;
        next_sample++;
      end
      if (blocks_left > 0 && cycle >= array_free) begin
        if (slots_free == 0) begin
          slot_wait_cycles++;
        end else begin
          if (block_total >= DRAIN_SLOTS && cycle - slot_free_cycle[slot_next] < slot_margin) begin
            slot_margin = cycle - slot_free_cycle[slot_next];
          end
          block_start[block_total] = cycle;
          block_slot[block_total] = slot_next;
          block_sample[block_total] = issuing;
          block_band_of[block_total] = block_band;
          block_column_of[block_total] = block_column;
          block_total++;
          slots_free--;
          slot_next = (slot_next + 1) % DRAIN_SLOTS;
          array_free = cycle + ELEMENTS;
          blocks_left--;
          block_column++;
          if (block_column == band_blocks(sample_vectors[issuing], block_band)) begin
            block_band++;
            block_column = 0;
          end
        end
      end

      // drain rows, row 15 first
      drain_row_valid <= 1'b0;
      if (drain_next < block_total) begin
        drain_offset = cycle - block_start[drain_next] - DRAIN_DELAY;
        if (drain_offset >= 0 && drain_offset < ROWS) begin
          drain_row = ROWS - 1 - drain_offset;
          drain_sample = block_sample[drain_next];
          drain_row_valid <= 1'b1;
          drain_row_address <= 6'(16 * block_slot[drain_next] + drain_row);
          for (int c = 0; c < COLUMNS; c++) begin
            drain_data[SUM_BITS*c +: SUM_BITS] <= sample_grams[drain_sample][16*block_band_of[drain_next] + drain_row][COLUMNS*block_column_of[drain_next] + c];
          end
          if (drain_offset == ROWS - 1) begin
            last_drain_cycle[drain_sample] = cycle + 1;
            drain_next++;
          end
        end
      end
    end
  end

  // compaction timing, from the walk's own view
  always @(posedge clk) begin
    if (rst_n && u_compaction.go) begin
      if (u_compaction.row_q == 1 && u_compaction.pair_q == 0) begin
        compaction_start[compaction_sample] = cycle;
      end
      if (u_compaction.queue_pop) begin
        compaction_end[compaction_sample] = cycle;
        compaction_sample++;
      end
    end
  end

  // sink
  int ready_mode;
  int stall_from;
  int stall_length;

  always @(posedge clk) begin
    case (ready_mode)
      0: out_ready <= 1'b1;
      1: out_ready <= $urandom_range(0, 99) < 60;
      default: out_ready <= !(cycle >= stall_from && cycle < stall_from + stall_length);
    endcase
  end

  // checker
  int packet_index;
  int word_index;
  int errors;
  int beats;
  int first_beat_cycle [MAX_SAMPLES];
  logic                held_valid;
  logic [OUT_BITS-1:0] held_data;
  logic                held_last;
  logic [TAG_BITS-1:0] held_tag;

  always @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      if (held_valid && (!out_valid || out_data != held_data || out_last != held_last || out_tag != held_tag)) begin
        if (errors < 10) $display("ERROR cycle %0d: output changed under backpressure", cycle);
        errors++;
      end
      held_valid <= out_valid && !out_ready;
      held_data <= out_data;
      held_last <= out_last;
      held_tag <= out_tag;

      if (out_valid && out_ready) begin
        beats++;
        if (packet_index >= total_samples) begin
          if (errors < 10) $display("ERROR cycle %0d: beat after the last packet", cycle);
          errors++;
        end else begin
          if (word_index == 0) begin
            first_beat_cycle[packet_index] = cycle;
          end
          if (out_data !== expected_words[packet_index][word_index]) begin
            if (errors < 10) begin
              $display("ERROR cycle %0d: packet %0d (N %0d) word %0d", cycle, packet_index, sample_vectors[packet_index], word_index);
              for (int lane = 0; lane < 16; lane++) begin
                if (out_data[16*lane +: 16] !== expected_words[packet_index][word_index][16*lane +: 16]) begin
                  $display("  lane %0d: got %h expected %h", lane, out_data[16*lane +: 16], expected_words[packet_index][word_index][16*lane +: 16]);
                end
              end
            end
            errors++;
          end
          if (out_tag !== sample_tags[packet_index]) begin
            if (errors < 10) $display("ERROR cycle %0d: packet %0d tag %h expected %h", cycle, packet_index, out_tag, sample_tags[packet_index]);
            errors++;
          end
          if (out_last !== (word_index == expected_length[packet_index] - 1)) begin
            if (errors < 10) $display("ERROR cycle %0d: packet %0d word %0d last %b", cycle, packet_index, word_index, out_last);
            errors++;
          end
          if (out_last) begin
            packet_index++;
            word_index = 0;
          end else begin
            word_index++;
          end
        end
      end
    end
  end

  // model check against the lane cases
  task automatic check_model(string path);
    int file;
    int status;
    int cases;
    bit done;
    string line;
    logic [79:0] line_value;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      errors++;
      return;
    end

    cases = 0;
    done = 0;
    while (!done && !$feof(file)) begin
      status = $fgets(line, file);
      if (status != 0 && line.len() >= 20 && line.substr(0, 1) != "//") begin
        status = $sscanf(line, "%h", line_value);
        if (line_value == '1) begin
          done = 1;
        end else begin
          if (scaled_result(line_value[79:48], line_value[47:32], line_value[31:16]) !== line_value[15:0]) begin
            if (errors < 10) $display("ERROR model case %h gives %h", line_value, scaled_result(line_value[79:48], line_value[47:32], line_value[31:16]));
            errors++;
          end
          cases++;
        end
      end
    end
    $fclose(file);

    if (!done || cases == 0) begin
      $display("ERROR %s has no cases or no terminator", path);
      errors++;
    end
    $display("model: %0d lane cases checked", cases);
  endtask

  // forced faults
  initial begin
    @(posedge rst_n);

    case (fault)
      "", "packet_queue_full": ;

      // compaction reads without looking at the drain writes
      "drain_write_read": force u_compaction.write_busy = 1'b0;

      // three samples issued back to back, one more than the scale tables hold
      "scale_queue_full": begin
        repeat (20) @(posedge clk);
        force sample_issue = 1'b1;
        repeat (3) @(posedge clk);
        release sample_issue;
      end

      default: begin
        $display("ERROR unknown fault %s", fault);
        $display("FAIL");
        $finish;
      end
    endcase
  end

  // scenarios
  initial begin
    string test;
    string cases_path;
    int seed;
    int limit;
    int counts [$];

    if (!$value$plusargs("test=%s", test)) test = "mixed";
    void'($value$plusargs("fault=%s", fault));
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("test %s seed %0d", test, seed);
    if ($value$plusargs("cases=%s", cases_path)) check_model(cases_path);

    ready_mode = 1;
    if (test == "mixed") begin
      counts = '{2, 3, 16, 17, 27, 32, 31, 5, 27, 27, 32, 2, 2, 32, 2, 2, 18, 24, 9, 30, 27, 2};
    end else if (test == "small") begin
      counts = '{2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 3, 3, 4, 2, 2, 2};
      ready_mode = 2;
      stall_from = 300;
      stall_length = 1500;
    end else if (test == "n27") begin
      counts = '{27, 27, 27, 27, 27, 27, 27, 27};
      ready_mode = 0;
    end else if (test == "n32") begin
      counts = '{32, 32, 32, 32, 32, 32, 32, 32};
      ready_mode = 0;
    end else if (test == "stall") begin
      counts = '{27, 27, 27, 32, 2, 2, 27, 27, 27, 27, 3, 32, 27};
      ready_mode = 2;
      stall_from = 800;
      stall_length = 2000;
    end else begin
      $display("ERROR unknown test %s", test);
      $display("FAIL");
      $finish;
    end

    // The sink holds every packet while the sequencer ignores the ring space.
    if (fault == "packet_queue_full") begin
      ready_mode = 2;
      stall_from = 0;
      stall_length = 1 << 30;
    end

    total_samples = counts.size();
    for (int index = 0; index < total_samples; index++) begin
      make_sample(index, counts[index]);
    end

    slots_free = DRAIN_SLOTS;
    slot_margin = 1 << 30;
    ring_lowest = RING_WORDS;
    ring_free = RING_WORDS;
    array_free = 0;

    repeat (10) @(posedge clk);
    rst_n <= 1'b1;

    limit = 400 * total_samples + 4000;
    while (packet_index < total_samples && cycle < limit) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);

    if (packet_index < total_samples) begin
      $display("ERROR timeout: %0d of %0d packets", packet_index, total_samples);
      errors++;
    end

    for (int index = 0; index < compaction_sample; index++) begin
      $display("sample %0d N %0d: walk %0d cycles, %0d cycles after its last drain row",
               index, sample_vectors[index], compaction_end[index] - compaction_start[index] + 1,
               compaction_end[index] - last_drain_cycle[index] + 1);
    end
    if (ready_mode == 0) begin
      $display("sample interval %0d cycles", (first_beat_cycle[total_samples - 1] - first_beat_cycle[1]) / (total_samples - 2));
    end
    $display("blocks waiting for a slot: %0d cycles, smallest margin %0d cycles", slot_wait_cycles, slot_margin);
    $display("fewest free ring words after an issue: %0d", ring_lowest);
    if (ready_mode == 0 && slot_wait_cycles > 0) begin
      $display("ERROR blocks waited for a drain slot with the sink ready");
      errors++;
    end
    $display("%s: %0d packets, %0d beats, %0d errors", test, packet_index, beats, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
