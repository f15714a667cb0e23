// Random packets into the input interface and banks, checking bank contents, commits and in_error
module dot_front_tb;
  import dot_pkg::*;

  parameter int PACKETS = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // reset pipeline as in the top
  logic reset_pin_q;
  logic reset_input_q;

  always_ff @(posedge clk) begin
    reset_pin_q <= rst_n;
    reset_input_q <= reset_pin_q;
  end

  // device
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
  logic                  bank_release = 1'b0;
  logic                  release_bank = 1'b0;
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
    .block_read(1'b0),
    .block_bank(1'b0),
    .block_address(7'd0),
    .copy_read(2'b00),
    .copy_bank(1'b0),
    .copy_index(4'd0),
    .block_data(block_data),
    .copy_data(copy_data)
  );

  function automatic logic [IN_BITS-1:0] macro_word(input int bank, input int group, input int address);
    case ({bank[0], group[0]})
      2'b00: return u_banks.g_bank[0].g_group[0].u_sram.u_macro.mem[address];
      2'b01: return u_banks.g_bank[0].g_group[1].u_sram.u_macro.mem[address];
      2'b10: return u_banks.g_bank[1].g_group[0].u_sram.u_macro.mem[address];
      default: return u_banks.g_bank[1].g_group[1].u_sram.u_macro.mem[address];
    endcase
  endfunction

  // packets
  typedef enum int {
    GOOD_CONFIG,
    BAD_COUNT,
    LONG_CONFIG,
    GOOD_SAMPLE,
    SHORT_SAMPLE,
    LONG_SAMPLE,
    BAD_KIND
  } packet_kind_t;

  typedef struct {
    packet_kind_t       kind;
    int                 beats;
    logic [IN_BITS-1:0] data [$];
  } packet_t;

  typedef enum int {
    EXPECT_COMMIT,
    EXPECT_ERROR
  } outcome_t;

  typedef struct {
    outcome_t              outcome;
    int                    serial;
    logic [COUNT_BITS-1:0] count;
    logic [TAG_BITS-1:0]   tag;
    logic [IN_BITS-1:0]    data [$];
  } expect_t;

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // stream model: configuration in stream order
  logic [COUNT_BITS-1:0] model_count;
  logic [TAG_BITS-1:0]   model_tag;
  expect_t               expected [$];
  int                    serial = 0;

  function automatic int sample_beats(input int count);
    return 21 + 128 * ((count + 15) / 16);
  endfunction

  function automatic logic [IN_BITS-1:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic packet_t make_packet();
    packet_t packet;
    expect_t outcome;
    int choice;
    int count;
    logic [IN_BITS-1:0] header;

    choice = $urandom_range(0, 99);
    packet.kind = choice < 15 ? GOOD_CONFIG
                : choice < 19 ? BAD_COUNT
                : choice < 22 ? LONG_CONFIG
                : choice < 80 ? GOOD_SAMPLE
                : choice < 90 ? SHORT_SAMPLE
                : choice < 95 ? LONG_SAMPLE
                : BAD_KIND;

    header = random_word();
    outcome.outcome = EXPECT_ERROR;
    outcome.serial = serial;

    case (packet.kind)
      GOOD_CONFIG, BAD_COUNT, LONG_CONFIG: begin
        header[127:124] = KIND_CONFIG;
        count = $urandom_range(MIN_VECTORS, MAX_VECTORS);

        if (packet.kind == BAD_COUNT) begin
          count = $urandom_range(0, 1) != 0 ? $urandom_range(0, 1) : $urandom_range(33, 63);
        end

        header[5:0] = 6'(count);
        packet.beats = packet.kind == LONG_CONFIG ? $urandom_range(2, 4) : 1;

        if (packet.kind == GOOD_CONFIG) begin
          model_count = 6'(count);
          model_tag = header[31:16];
        end
      end
      BAD_KIND: begin
        do begin
          header[127:124] = 4'($urandom);
        end while (header[127:124] == KIND_CONFIG || header[127:124] == KIND_SAMPLE);
        packet.beats = $urandom_range(1, 5);
      end
      default: begin
        header[127:124] = KIND_SAMPLE;
        packet.beats = sample_beats(int'(model_count));

        if (packet.kind == SHORT_SAMPLE) begin
          packet.beats = $urandom_range(0, 1) != 0 ? $urandom_range(1, 4) : $urandom_range(1, packet.beats - 1);
        end else if (packet.kind == LONG_SAMPLE) begin
          packet.beats = packet.beats + $urandom_range(1, 5);
        end
      end
    endcase

    packet.data.push_back(header);

    for (int beat = 1; beat < packet.beats; beat++) begin
      packet.data.push_back(random_word());
    end

    if (packet.kind == GOOD_SAMPLE) begin
      outcome.outcome = EXPECT_COMMIT;
      outcome.count = model_count;
      outcome.tag = model_tag;
      outcome.data = packet.data;
    end

    if (packet.kind != GOOD_CONFIG) begin
      expected.push_back(outcome);
    end

    serial++;
    return packet;
  endfunction

  // banks held by the array, released in order after a random time
  int  held_bank [$];
  int  held_until [$];
  bit  bank_held [2];
  int  next_bank;
  int  hold_long = 0;

  // reset control
  bit  in_reset = 1'b1;
  int  reset_edge_high = 0;
  int  last_handshake_edge [$];
  int  max_error_delay = 0;
  int  commits = 0;
  int  dropped = 0;
  int  configs_seen = 0;

  // pending outcome checks
  int          check_at = -1;
  expect_t     check_entry;
  int          check_bank;

  task automatic check_bank_contents(input expect_t entry, input int bank);
    for (int word = 0; word < 4; word++) begin
      if (macro_word(bank, 1, 128 + word) !== entry.data[1 + word]) begin
        fail($sformatf("bank %0d scale word %0d", bank, word));
      end
    end

    for (int word = 0; word < 16; word++) begin
      if (macro_word(bank, 0, 128 + word) !== entry.data[5 + word]) begin
        fail($sformatf("bank %0d dense word %0d", bank, word));
      end
    end

    for (int group = 0; group < (int'(entry.count) + 15) / 16; group++) begin
      for (int word = 0; word < 128; word++) begin
        if (macro_word(bank, group, word) !== entry.data[21 + 128 * group + word]) begin
          fail($sformatf("bank %0d group %0d word %0d", bank, group, word));
        end
      end
    end
  endtask

  // monitors, sampled mid-cycle where every output is stable
  always @(negedge clk) begin
    if (!in_reset) begin
      if (write_enable && bank_held[write_bank]) begin
        fail($sformatf("write to bank %0d while the array holds it", write_bank));
      end

      if (commit || in_error) begin
        expect_t entry;

        if (commit && in_error) begin
          fail("commit and error in one cycle");
        end

        if (expected.size() == 0) begin
          fail("outcome with none expected");
        end else begin
          entry = expected.pop_front();

          if (commit) begin
            commits++;

            if (entry.outcome != EXPECT_COMMIT) begin
              fail($sformatf("packet %0d committed, expected an error", entry.serial));
            end else if (commit_count != entry.count || commit_tag != entry.tag) begin
              fail($sformatf("packet %0d commit count %0d tag %h, expected %0d %h",
                             entry.serial, commit_count, commit_tag, entry.count, entry.tag));
            end else if (int'(commit_bank) != next_bank) begin
              fail($sformatf("packet %0d in bank %0d, expected %0d", entry.serial, commit_bank, next_bank));
            end else begin
              check_at = cycle + 2;
              check_entry = entry;
              check_bank = int'(commit_bank);
              bank_held[commit_bank] = 1'b1;
              held_bank.push_back(int'(commit_bank));
              held_until.push_back(cycle + (hold_long > 0 ? $urandom_range(300, 900) : $urandom_range(5, 300)));
              next_bank = 1 - next_bank;
            end
          end else begin
            dropped++;

            if (entry.outcome != EXPECT_ERROR) begin
              fail($sformatf("packet %0d dropped, expected a commit", entry.serial));
            end
          end

          if (last_handshake_edge.size() == 0) begin
            fail("outcome before the last beat");
          end else begin
            int delay;
            delay = cycle - last_handshake_edge.pop_front();
            if (delay > max_error_delay && in_error) begin
              max_error_delay = delay;
            end
            if (in_error && (delay < 1 || delay > 8)) begin
              fail($sformatf("in_error %0d cycles after the last beat", delay));
            end
          end
        end
      end

      if (check_at == cycle) begin
        check_bank_contents(check_entry, check_bank);
      end
    end
  end

  // bank release, one pulse a cycle at most
  always @(negedge clk) begin
    bank_release <= 1'b0;

    if (!in_reset && held_bank.size() != 0 && held_until[0] <= cycle && check_at < cycle) begin
      bank_release <= 1'b1;
      release_bank <= 1'(held_bank[0]);
      bank_held[held_bank[0]] = 1'b0;
      void'(held_bank.pop_front());
      void'(held_until.pop_front());
    end
  end

  // reset checks: no handshake after E1 up to EH, ready two cycles after EH
  int reset_edge_low = 0;

  always @(negedge clk) begin
    if (reset_edge_low != 0 && cycle >= reset_edge_low && (reset_edge_high == 0 || cycle < reset_edge_high + 2)) begin
      if (in_ready) begin
        fail("in_ready high in reset");
      end
    end

    // only a beat consumed before E1 may still give an outcome in cycle E1
    if (reset_edge_low != 0 && cycle > reset_edge_low && (reset_edge_high == 0 || cycle <= reset_edge_high + 2)) begin
      if (in_error || commit) begin
        fail("outcome in reset");
      end
    end

    if (reset_edge_high != 0 && cycle == reset_edge_high + 2 && !in_ready) begin
      fail("in_ready low two cycles after reset");
    end
  end

  task automatic apply_reset(input int edges);
    rst_n <= 1'b0;
    in_reset = 1'b1;
    @(posedge clk);
    reset_edge_low = cycle + 1;
    reset_edge_high = 0;
    repeat (edges) @(negedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    reset_edge_high = cycle + 1;
    @(negedge clk);

    // model state after reset
    expected.delete();
    last_handshake_edge.delete();
    held_bank.delete();
    held_until.delete();
    bank_held[0] = 1'b0;
    bank_held[1] = 1'b0;
    next_bank = 0;
    check_at = -1;
    model_count = COUNT_BITS'(RESET_VECTORS);
    model_tag = '0;
  endtask

  // A stuck stream ends the run as a failure.
  int last_progress = 0;

  always @(negedge clk) begin
    if (in_valid && in_ready) begin
      last_progress = cycle;
    end

    if (cycle - last_progress > 5000) begin
      fail("no input progress for 5000 cycles");
      $display("FAIL dot_front_tb: %0d errors", errors);
      $finish;
    end
  end

  // driver
  int gap_percent = 10;

  task automatic send_packet(input packet_t packet, input int reset_beat);
    int beat = 0;

    while (beat < packet.beats) begin
      if (beat == reset_beat) begin
        return;
      end

      if ($urandom_range(0, 99) < gap_percent) begin
        in_valid <= 1'b0;
        in_data <= 'x;
        in_last <= 1'bx;
        @(negedge clk);
      end else begin
        in_valid <= 1'b1;
        in_data <= packet.data[beat];
        in_last <= beat == packet.beats - 1;
        #1;

        if (in_ready) begin
          if (beat == packet.beats - 1 && packet.kind != GOOD_CONFIG) begin
            last_handshake_edge.push_back(cycle + 1);
          end
          beat++;
        end

        @(negedge clk);
      end
    end

    in_valid <= 1'b0;
    in_data <= 'x;
    in_last <= 1'bx;
  endtask

  int seed = 1;

  initial begin
    packet_t packet;
    int reset_packet;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    reset_packet = PACKETS / 2;

    @(negedge clk);
    apply_reset(8);
    in_reset = 1'b0;

    for (int number = 0; number < PACKETS; number++) begin
      // phases: full rate, gaps, long array holds
      gap_percent = number < PACKETS / 4 ? 0 : (number < PACKETS / 2 ? 20 : 5);
      hold_long = number >= 3 * PACKETS / 4 ? 1 : 0;

      packet = make_packet();

      if (number == reset_packet) begin
        // Reset in mid-packet, with the source offering a last beat that
        // would end the packet early if the reset let it through.
        send_packet(packet, packet.beats / 2 + 1);
        in_valid <= 1'b1;
        in_data <= random_word();
        in_last <= 1'b1;
        apply_reset(8);
        in_valid <= 1'b0;
        in_reset = 1'b0;
        $display("reset in mid-packet at cycle %0d", cycle);
      end else begin
        send_packet(packet, -1);
      end
    end

    // drain the outcomes
    last_progress = cycle + 3000;
    repeat (3000) @(negedge clk);

    if (expected.size() != 0) begin
      fail($sformatf("%0d outcomes missing", expected.size()));
    end

    $display("commits %0d, dropped %0d, longest in_error delay %0d cycles", commits, dropped, max_error_delay);

    if (errors == 0) begin
      $display("PASS dot_front_tb");
    end else begin
      $display("FAIL dot_front_tb: %0d errors", errors);
    end

    $finish;
  end

endmodule
