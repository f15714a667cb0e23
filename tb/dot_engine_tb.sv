// Top-level testbench of dot_engine against its own reference of the specification
module dot_engine_tb;

  import dot_pkg::*;
  import dot_engine_tb_pkg::*;

  localparam int ERROR_WINDOW = 8;
  localparam int FAILURE_LIMIT = 10;
  localparam int INPUT_STALL_LIMIT = 8000;

  // clock

  logic clk = 1'b0;
  int cycle = 0;

  initial begin
    real period_ns;
    int period_ps;
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    forever begin
      #((period_ps - period_ps / 2) * 1ps);
      clk = 1'b1;
      #((period_ps / 2) * 1ps);
      clk = 1'b0;
    end
  end

  // engine

  logic rst_n = 1'b0;
  logic [IN_BITS-1:0] in_data = '0;
  logic in_valid = 1'b0;
  logic in_last = 1'b0;
  logic in_ready;
  logic in_error;
  logic [OUT_BITS-1:0] out_data;
  logic out_valid;
  logic out_ready = 1'b0;
  logic out_last;
  logic [TAG_BITS-1:0] out_tag;
  logic [SCAN_CHAINS-1:0] scan_out;

  dot_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in({SCAN_CHAINS{1'b0}}),
    .scan_out(scan_out),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_last(in_last),
    .in_ready(in_ready),
    .in_error(in_error),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_last(out_last),
    .out_tag(out_tag)
  );

  // failures

  int failures = 0;
  bit completed = 1'b0;

  function automatic void fail(string message);
    failures++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (failures == FAILURE_LIMIT) begin
      $display("stopping after %0d errors", failures);
      $finish;
    end
  endfunction

  function automatic void abort(string message);
    failures++;
    $display("ERROR cycle %0d: %s", cycle, message);
    $finish;
  endfunction

  // The verdict is printed last, whichever way the run ends.
  final begin
    if (failures > 0 || !completed)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
  end

  // reference state

  typedef struct {
    output_beat_t beat;
    int packet;
    int index;
    int count;
  } expected_beat_t;

  typedef struct {
    int handshake;
    int packet;
    bit optional;
  } expected_error_t;

  bit armed = 1'b0;
  bit reset_held = 1'b0;
  bit fault_known = 1'b0;
  bit fault_signalled = 1'b0;
  int config_count = RESET_VECTORS;
  logic [TAG_BITS-1:0] config_tag = '0;
  logic [127:0] packet_beats[$];
  expected_beat_t expected[$];
  expected_error_t errors[$];
  int input_packets = 0;
  int committed = 0;
  int dropped = 0;
  int checked_beats = 0;
  int error_latency = 0;
  int reset_edges = 0;
  int output_packets = 0;
  int output_beat = 0;
  int first_beat_cycles[$];

  // replay of tests/cases
  bit replay = 1'b0;
  output_beat_t replay_beats[$];
  logic [131:0] stream_in[65536];
  logic [275:0] stream_out[16384];
  logic [79:0] scale_cases[65536];

  function automatic bit packet_good();
    logic [3:0] kind = packet_beats[0][127:124];
    int count = int'(packet_beats[0][5:0]);
    if (kind == KIND_CONFIG)
      return packet_beats.size() == 1 && count >= MIN_VECTORS && count <= MAX_VECTORS;
    if (kind == KIND_SAMPLE)
      return packet_beats.size() == sample_length(config_count);
    return 1'b0;
  endfunction

  function automatic void finish_packet();
    output_beat_t beats[$];
    if (!packet_good()) begin
      if (!fault_signalled)
        errors.push_back('{cycle, input_packets, 1'b0});
      dropped++;
    end else if (packet_beats[0][127:124] == KIND_CONFIG) begin
      config_count = int'(packet_beats[0][5:0]);
      config_tag = packet_beats[0][31:16];
    end else begin
      reference::add_expected_packet(packet_beats, config_count, config_tag, beats);
      foreach (beats[index])
        expected.push_back('{beats[index], committed, index, config_count});
      committed++;
    end
    input_packets++;
    packet_beats.delete();
    fault_known = 1'b0;
    fault_signalled = 1'b0;
  endfunction

  // The engine may flag a packet before its in_last once the fault shows:
  // a bad kind, a configuration that goes on, or a sample past its length.
  function automatic void take_input_beat();
    logic [3:0] kind;
    packet_beats.push_back(in_data);
    kind = packet_beats[0][127:124];
    if (in_last)
      finish_packet();
    else if (kind != KIND_SAMPLE || packet_beats.size() >= sample_length(config_count))
      fault_known = 1'b1;
  endfunction

  // An error for a malformed packet whose in_last is taken at E1, or one
  // still pending at E1, may be shown or lost, since reset clears the pulse.
  function automatic void clear_reference(bit beat_taken);
    if (beat_taken) begin
      packet_beats.push_back(in_data);
      if (in_last && !packet_good())
        errors.push_back('{cycle, input_packets, 1'b1});
    end
    foreach (errors[index])
      errors[index].optional = 1'b1;
    packet_beats.delete();
    fault_known = 1'b0;
    fault_signalled = 1'b0;
    expected.delete();
    config_count = RESET_VECTORS;
    config_tag = '0;
    output_beat = 0;
  endfunction

  function automatic string value_name(int value, int count);
    int result = value - 128;
    if (value < 128)
      return $sformatf("dense %0d", value);
    for (int row = 1; row < count; row++)
      if (result < row)
        return $sformatf("G(%0d,%0d)", row, result);
      else
        result -= row;
    return "padding";
  endfunction

  function automatic void report_mismatch(string what, expected_beat_t item, output_beat_t got);
    logic [OUT_BITS-1:0] expected_data = item.beat[OUT_BITS-1:0];
    logic [OUT_BITS-1:0] got_data = got[OUT_BITS-1:0];
    int shown = 0;
    fail($sformatf("%s at output packet %0d beat %0d: last %0b/%0b tag %h/%h (expected/got)", what, item.packet,
                   item.index, item.beat[OUT_BITS+TAG_BITS], got[OUT_BITS+TAG_BITS],
                   item.beat[OUT_BITS+TAG_BITS-1:OUT_BITS], got[OUT_BITS+TAG_BITS-1:OUT_BITS]));
    for (int lane = 0; lane < VALUES_PER_WORD; lane++)
      if (expected_data[16 * lane +: 16] !== got_data[16 * lane +: 16] && shown < 6) begin
        int value = VALUES_PER_WORD * item.index + lane;
        $display("    value %0d (%s): expected %h got %h", value, value_name(value, item.count),
                 expected_data[16 * lane +: 16], got_data[16 * lane +: 16]);
        shown++;
      end
  endfunction

  function automatic void check_output_beat();
    output_beat_t got = {out_last, out_tag, out_data};
    expected_beat_t item;
    if (output_beat == 0)
      first_beat_cycles.push_back(cycle);
    if (expected.size() == 0) begin
      fail($sformatf("output beat %0d (last %0b tag %h) with no packet expected", output_beat, out_last, out_tag));
    end else if (replay) begin
      item = expected.pop_front();
      if (replay_beats.size() == 0) begin
        fail("output beat beyond the end of stream_out.hex");
      end else begin
        expected_beat_t from_file = '{replay_beats.pop_front(), item.packet, item.index, item.count};
        if (got !== from_file.beat)
          report_mismatch("engine output differs from stream_out.hex", from_file, got);
        if (item.beat !== from_file.beat)
          report_mismatch("bench reference differs from stream_out.hex", from_file, item.beat);
      end
    end else begin
      item = expected.pop_front();
      if (got !== item.beat)
        report_mismatch("engine output differs from the reference", item, got);
    end
    checked_beats++;
    output_beat = out_last ? 0 : output_beat + 1;
    if (out_last)
      output_packets++;
  endfunction

  function automatic void check_error_pulse();
    while (errors.size() > 0 && cycle > errors[0].handshake + ERROR_WINDOW) begin
      if (!errors[0].optional)
        fail($sformatf("no in_error for dropped input packet %0d, whose in_last was taken at cycle %0d",
                       errors[0].packet, errors[0].handshake));
      void'(errors.pop_front());
    end
    if (in_error) begin
      if (errors.size() == 0 && fault_known && !fault_signalled) begin
        fault_signalled = 1'b1;
      end else if (errors.size() == 0) begin
        fail("in_error with no dropped packet");
      end else begin
        if (cycle - errors[0].handshake > error_latency)
          error_latency = cycle - errors[0].handshake;
        void'(errors.pop_front());
      end
    end
  endfunction

  // stimulus state

  input_beat_t input_queue[$];
  int input_position = 0;
  int input_wait = 0;
  int longest_input_wait = 0;
  int gap_percent = 0;
  int withdraw_percent = 0;
  bit junk_input = 1'b0;
  bit junk_in_reset = 1'b0;
  int stall_percent = 0;
  int stall_burst = 0;
  int stall_left = 0;
  bit sink_hold = 1'b0;
  int cycle_limit = 100000;

  // edges

  always @(posedge clk) begin
    bit in_taken;
    bit out_taken;
    bit restart;
    in_taken = in_valid && in_ready;
    out_taken = out_valid && out_ready;
    restart = rst_n && reset_held;
    cycle++;

    if (!rst_n && !reset_held && armed)
      $display("reset from cycle %0d: input %s, output %s", cycle,
               in_taken ? $sformatf("beat %0d of packet %0d taken", input_position, input_packets) : "no transfer",
               out_taken ? $sformatf("beat %0d taken", output_beat) : "no transfer");
    if (restart && armed)
      $display("reset released at cycle %0d after %0d edges low", cycle, reset_edges);
    reset_edges = rst_n ? 0 : reset_edges + 1;

    if (armed)
      check_error_pulse();
    if (out_taken && armed)
      check_output_beat();
    if (!rst_n) begin
      clear_reference(in_taken && armed);
    end else if (in_taken && armed) begin
      take_input_beat();
    end
    if (restart) begin
      armed = 1'b1;
      errors.delete();
    end
    reset_held = !rst_n;

    // driver
    if (!rst_n) begin
      input_queue.delete();
      input_position = 0;
      in_valid <= junk_in_reset;
      in_last <= random_source::chance(20);
      in_data <= random_source::wide();
    end else if (junk_input) begin
      in_valid <= random_source::chance(50);
      in_last <= random_source::chance(20);
      in_data <= random_source::wide();
    end else begin
      if (in_taken)
        input_position = in_last ? 0 : input_position + 1;
      // the source may lower in_valid before a handshake and offer the beat again later
      if (in_valid && !in_taken && !restart && random_source::chance(withdraw_percent)) begin
        input_queue.push_front({in_last, in_data});
        in_valid <= 1'b0;
        in_last <= random_source::chance(20);
        in_data <= random_source::wide();
      end else if (in_taken || !in_valid || restart) begin
        if (input_queue.size() > 0 && !random_source::chance(gap_percent)) begin
          {in_last, in_data} <= input_queue.pop_front();
          in_valid <= 1'b1;
        end else begin
          in_valid <= 1'b0;
          in_last <= random_source::chance(20);
          in_data <= random_source::wide();
        end
      end
    end

    // sink
    if (sink_hold) begin
      out_ready <= 1'b0;
    end else if (stall_left > 0) begin
      stall_left--;
      out_ready <= 1'b0;
    end else if (random_source::chance(stall_percent)) begin
      stall_left = random_source::range(0, stall_burst);
      out_ready <= 1'b0;
    end else begin
      out_ready <= 1'b1;
    end

    // watchdog
    input_wait = (in_valid && !in_taken && rst_n && !junk_input) ? input_wait + 1 : 0;
    if (input_wait > longest_input_wait)
      longest_input_wait = input_wait;
    if (input_wait > INPUT_STALL_LIMIT)
      abort($sformatf("in_ready low for %0d cycles with a beat offered", input_wait));
    if (cycle > cycle_limit)
      abort($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
  end

  // protocol

  assert property (@(posedge clk) reset_held |-> !(in_valid && in_ready))
    else fail("input handshake completed while reset was held");

  assert property (@(posedge clk) reset_held |-> !(out_valid && out_ready))
    else fail("output handshake completed while reset was held");

  assert property (@(posedge clk) armed && rst_n && out_valid && !out_ready |=> out_valid)
    else fail("out_valid fell without a handshake");

  assert property (@(posedge clk) armed && rst_n && out_valid && !out_ready
                   |=> $stable({out_last, out_tag, out_data}))
    else fail("out_data, out_last or out_tag changed while out_valid was high and out_ready low");

  assert property (@(posedge clk) armed |-> !$isunknown({in_ready, in_error, out_valid}))
    else fail("in_ready, in_error or out_valid unknown after reset");

  assert property (@(posedge clk) armed && out_valid |-> !$isunknown({out_last, out_tag}))
    else fail("out_last or out_tag unknown while out_valid is high");

  // run helpers

  task automatic reset_engine(int edges);
    rst_n = 1'b0;
    repeat (edges)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      @(negedge clk);
  endtask

  task automatic wait_input_sent();
    while (input_queue.size() > 0 || in_valid)
      @(negedge clk);
  endtask

  task automatic drain(int timeout);
    int limit = cycle + timeout;
    while ((input_queue.size() > 0 || in_valid || expected.size() > 0 || errors.size() > 0 || packet_beats.size() > 0)
           && cycle < limit)
      @(negedge clk);
    if (input_queue.size() > 0 || in_valid)
      fail($sformatf("input not taken: %0d beats left", input_queue.size() + in_valid));
    if (packet_beats.size() > 0)
      fail($sformatf("input packet left open with %0d beats", packet_beats.size()));
    if (expected.size() > 0)
      fail($sformatf("%0d output beats missing after %0d cycles, first is packet %0d beat %0d", expected.size(),
                     timeout, expected[0].packet, expected[0].index));
    if (errors.size() > 0 && !errors[0].optional)
      fail($sformatf("in_error missing for input packet %0d", errors[0].packet));
  endtask

  // runs

  task automatic run_interval(int count);
    int expected_interval = 128 * blocks_per_sample(count);
    string figure = (count == RESET_VECTORS) ? "sample_interval_cycles"
                                             : $sformatf("sample_interval_n%0d_cycles", count);
    int shortest;
    int longest;
    reset_engine(10);
    stall_percent = 0;
    stimulus::add_config(input_queue, 6'(count), 16'h5a17);
    repeat (20)
      stimulus::add_sample(input_queue, count, 2);
    drain(20 * expected_interval + 4000);
    if (first_beat_cycles.size() != 20) begin
      fail($sformatf("%0d packets seen, 20 expected", first_beat_cycles.size()));
      return;
    end

    // steady state from the fourth packet on
    shortest = first_beat_cycles[3] - first_beat_cycles[2];
    longest = shortest;
    for (int packet = 4; packet < 20; packet++) begin
      int interval = first_beat_cycles[packet] - first_beat_cycles[packet - 1];
      if (interval < shortest)
        shortest = interval;
      if (interval > longest)
        longest = interval;
    end
    $display("steady sample interval %0d to %0d cycles at N = %0d, %0d expected (%0d blocks of 128)", shortest,
             longest, count, expected_interval, blocks_per_sample(count));
    $display("FIGURE %s %0d", figure, longest);
    if (shortest != expected_interval || longest != expected_interval) begin
      string intervals = "";
      for (int packet = 1; packet < 20; packet++)
        intervals = {intervals, $sformatf(" %0d", first_beat_cycles[packet] - first_beat_cycles[packet - 1])};
      fail($sformatf("sample interval is not %0d cycles:%s", expected_interval, intervals));
    end
  endtask

  task automatic run_counts();
    int counts[5] = '{2, 16, 17, 27, 32};
    reset_engine(10);
    stimulus::add_sample(input_queue, RESET_VECTORS);
    foreach (counts[index]) begin
      stimulus::add_config(input_queue, 6'(counts[index]), stimulus::tag());
      repeat (2)
        stimulus::add_sample(input_queue, counts[index]);
    end
    stimulus::add_config(input_queue, 6'd32, 16'h0032);
    stimulus::add_sample(input_queue, 32);
    stimulus::add_config(input_queue, 6'd2, 16'h0002);
    stimulus::add_sample(input_queue, 2);
    stimulus::add_sample(input_queue, 2);
    stimulus::add_config(input_queue, 6'd32, 16'hff32);
    stimulus::add_sample(input_queue, 32);
    stimulus::add_config(input_queue, 6'd2, 16'hff02);
    stimulus::add_sample(input_queue, 2);
    stimulus::add_config(input_queue, 6'd5, 16'h0505);
    stimulus::add_config(input_queue, 6'd9, 16'h0909);
    stimulus::add_sample(input_queue, 9);

    // every count once, for the block boundaries at any COLUMNS
    for (int count = MIN_VECTORS; count <= MAX_VECTORS; count++) begin
      stimulus::add_config(input_queue, 6'(count), 16'(count));
      stimulus::add_sample(input_queue, count);
    end
    drain(20000);
  endtask

  task automatic run_malformed();
    int kinds[4] = '{0, 3, 7, 15};
    int counts[4] = '{0, 1, 33, 63};
    reset_engine(10);
    stimulus::add_config(input_queue, 6'd5, 16'h0005);
    stimulus::add_sample(input_queue, 5);

    foreach (kinds[index])
      stimulus::add_unknown(input_queue, 4'(kinds[index]));
    stimulus::add_unknown(input_queue, 4'd9, 12);
    stimulus::add_sample(input_queue, 5);

    foreach (counts[index])
      stimulus::add_config(input_queue, 6'(counts[index]), 16'hdead);
    stimulus::add_sample(input_queue, 5);

    stimulus::add_config(input_queue, 6'd20, 16'hbeef, 1'b0);
    stimulus::add_unknown(input_queue, KIND_CONFIG, 3);
    stimulus::add_config(input_queue, 6'd12, 16'hbad0, 1'b0);
    stimulus::add_sample(input_queue, 5);
    stimulus::add_sample(input_queue, 5);

    stimulus::add_config(input_queue, 6'd27, 16'h0027);
    stimulus::add_sample(input_queue, 27, 5, 1);
    stimulus::add_sample(input_queue, 27, 5, 5);
    stimulus::add_sample(input_queue, 27, 5, 21);
    stimulus::add_sample(input_queue, 27, 5, sample_length(16));
    stimulus::add_sample(input_queue, 27, 5, sample_length(27) - 1);
    stimulus::add_sample(input_queue, 27);
    stimulus::add_sample(input_queue, 27, 5, sample_length(27) + 1);
    stimulus::add_sample(input_queue, 27, 5, sample_length(27) + 50);
    stimulus::add_sample(input_queue, 27);

    // short samples while both banks are taken
    repeat (2)
      stimulus::add_sample(input_queue, 27);
    stimulus::add_sample(input_queue, 27, 5, 2);
    stimulus::add_sample(input_queue, 27);
    stimulus::add_sample(input_queue, 27, 5, 2);
    stimulus::add_sample(input_queue, 27, 5, 1);
    stimulus::add_sample(input_queue, 27, 5, 3);
    stimulus::add_sample(input_queue, 27);

    stimulus::add_config(input_queue, 6'd16, 16'h0016);
    stimulus::add_sample(input_queue, 16, 5, sample_length(17));
    stimulus::add_sample(input_queue, 16);
    repeat (6)
      stimulus::add_malformed(input_queue, 16);
    stimulus::add_sample(input_queue, 16);
    drain(8000);

    gap_percent = 30;
    withdraw_percent = 10;
    stall_percent = 20;
    stall_burst = 20;
    void'(stimulus::add_traffic(input_queue, 6, 16, 60, 10));
    drain(12000);
  endtask

  task automatic run_stalls();
    int count = RESET_VECTORS;
    reset_engine(10);
    gap_percent = 25;
    withdraw_percent = 10;
    stall_percent = 15;
    stall_burst = 30;
    for (int phase = 0; phase < 6; phase++) begin
      count = stimulus::add_traffic(input_queue, 4, count, 8, 15);
      idle(random_source::range(300, 1500));
      sink_hold = 1'b1;
      idle(random_source::range(50, 900));
      sink_hold = 1'b0;
    end
    drain(12000);
  endtask

  task automatic run_backpressure();
    int limit;
    reset_engine(10);
    stimulus::add_config(input_queue, 6'd27, 16'h2700);
    repeat (4)
      stimulus::add_sample(input_queue, 27);
    stimulus::add_config(input_queue, 6'd32, 16'h3200);
    stimulus::add_sample(input_queue, 32);
    stimulus::add_config(input_queue, 6'd2, 16'h0200);
    repeat (2)
      stimulus::add_sample(input_queue, 2);
    stimulus::add_config(input_queue, 6'd27, 16'h2701);
    repeat (3)
      stimulus::add_sample(input_queue, 27);

    limit = cycle + 4000;
    while (!(output_packets == 1 && output_beat == 12) && cycle < limit)
      @(negedge clk);
    if (cycle >= limit)
      fail("second output packet never reached beat 12");
    sink_hold = 1'b1;
    idle(2000);
    sink_hold = 1'b0;
    drain(10000);
    $display("input held off for up to %0d cycles", longest_input_wait);
    if (longest_input_wait < 1000)
      fail("the output hold never held off the input");
  endtask

  task automatic run_starve();
    int count = RESET_VECTORS;
    int points[6];
    reset_engine(10);
    stall_percent = 10;
    stall_burst = 10;
    for (int sample = 0; sample < 8; sample++) begin
      input_beat_t beats[$];
      int length;
      if (sample % 2 == 1) begin
        count = stimulus::count();
        stimulus::add_config(input_queue, 6'(count), stimulus::tag());
      end
      length = sample_length(count);
      stimulus::add_sample(beats, count);
      points = '{1, 5, 21, random_source::range(22, length - 2), FIRST_GROUP_BEAT + ELEMENTS, length - 1};
      for (int beat = 0; beat < length; beat++) begin
        foreach (points[index])
          if (beat == points[index] && random_source::chance(60)) begin
            wait_input_sent();
            idle(random_source::range(20, 400));
          end
        input_queue.push_back(beats[beat]);
      end
      wait_input_sent();
      idle(random_source::range(100, 900));
    end
    drain(8000);
  endtask

  // Seven packets fill the ring behind a held sink. The sink then takes all
  // but four beats of the first packet, so that with the output interface
  // full its last word is the only one left in the ring. That frees room for
  // an eighth packet while the first is still queued for its tag and last word.
  task automatic run_ring_stall(int first_count);
    int taken = packet_words(first_count) - 4;
    int first_packet = output_packets;
    int first_committed = committed;
    int beats_left;
    int beats_held;
    int limit;
    reset_engine(10);
    sink_hold = 1'b1;
    stimulus::add_config(input_queue, 6'd2, 16'h0500);
    for (int pair = 0; pair < 10; pair++) begin
      int count = (pair == 0) ? first_count : 2;
      stimulus::add_config(input_queue, 6'(count), 16'h0500 + 16'(pair));
      stimulus::add_sample(input_queue, count);
    end

    // nine samples taken, input held off
    limit = cycle + 8000;
    while (!(committed - first_committed == 9 && input_wait > 1000 && out_valid) && cycle < limit)
      @(negedge clk);
    if (cycle >= limit) begin
      fail($sformatf("engine never filled: %0d samples taken, in_ready low for %0d cycles",
                     committed - first_committed, input_wait));
      sink_hold = 1'b0;
      drain(8000);
      return;
    end
    $display("N = %0d: nine samples held at cycle %0d, taking %0d beats of the first packet", first_count, cycle,
             taken);

    // A beat is taken at every edge while out_valid stays high, so the sink
    // is held again one edge before the last wanted beat.
    beats_left = input_queue.size() + in_valid;
    sink_hold = 1'b0;
    limit = cycle + 100;
    while (!(output_beat == taken - 1 && out_valid) && cycle < limit)
      @(negedge clk);
    sink_hold = 1'b1;
    idle(4);
    beats_held = checked_beats;
    if (output_packets != first_packet || output_beat != taken)
      fail($sformatf("sink took %0d packets and %0d beats, %0d beats of the first packet intended",
                     output_packets - first_packet, output_beat, taken));
    if (input_queue.size() + in_valid != beats_left)
      fail("in_ready rose while the sink took the first packet's beats");

    // The eighth issue frees a bank, which lets the input go on.
    limit = cycle + 2000;
    while (input_queue.size() + in_valid == beats_left && cycle < limit)
      @(negedge clk);
    if (cycle >= limit)
      fail("no input beat taken after the pause, so the eighth sample never issued");
    else
      $display("input resumed at cycle %0d with %0d beats of the first packet left", cycle,
               packet_words(first_count) - output_beat);
    if (checked_beats != beats_held)
      fail("output beats taken while the sink was held");
    sink_hold = 1'b0;
    drain(8000);
    if (output_packets - first_packet != 10)
      fail($sformatf("%0d output packets, 10 expected", output_packets - first_packet));
  endtask

  task automatic wait_input_beat(int packet, int position);
    int limit = cycle + 6000;
    while (!(in_valid && in_ready && input_packets == packet && input_position == position) && cycle < limit)
      @(negedge clk);
    if (cycle >= limit)
      fail($sformatf("input packet %0d beat %0d was never offered to a ready engine", packet, position));
  endtask

  task automatic run_reset();
    int counts[4] = '{27, 17, 2, 32};
    int limit;
    reset_engine(10);

    // both streams busy
    junk_in_reset = 1'b1;
    stimulus::add_config(input_queue, 6'd27, 16'h1111);
    repeat (4)
      stimulus::add_sample(input_queue, 27);
    limit = cycle + 6000;
    while (!(in_valid && in_ready && input_position > 0 && out_valid && out_ready && output_beat > 0)
           && cycle < limit)
      @(negedge clk);
    if (cycle >= limit)
      fail("no cycle with both streams transferring mid-packet");
    reset_engine(8);
    stimulus::add_sample(input_queue, RESET_VECTORS);
    drain(4000);

    // chosen input beats
    foreach (counts[index]) begin
      int length = sample_length(counts[index]);
      int positions[4] = '{0, length / 2, length - 2, length - 1};
      foreach (positions[position]) begin
        stimulus::add_config(input_queue, 6'(counts[index]), stimulus::tag());
        stimulus::add_sample(input_queue, counts[index]);
        stimulus::add_sample(input_queue, counts[index]);
        wait_input_beat(input_packets + 2, positions[position]);
        junk_in_reset = random_source::chance(50);
        stall_percent = position * 10;
        reset_engine(8);
        stimulus::add_sample(input_queue, RESET_VECTORS);
        if (index % 2 == 1)
          stimulus::add_config(input_queue, 6'(counts[index]), stimulus::tag());
        stimulus::add_sample(input_queue, (index % 2 == 1) ? counts[index] : RESET_VECTORS);
        drain(4000);
      end
    end

    // middle of an output packet, input idle
    stall_percent = 0;
    stimulus::add_config(input_queue, 6'd32, 16'h3232);
    stimulus::add_sample(input_queue, 32);
    limit = cycle + 4000;
    while (!(out_valid && out_ready && output_beat == 20) && cycle < limit)
      @(negedge clk);
    if (cycle >= limit)
      fail("output packet never reached beat 20");
    reset_engine(8);
    stimulus::add_sample(input_queue, RESET_VECTORS);
    drain(4000);

    // input held off by full banks
    stimulus::add_config(input_queue, 6'd32, 16'h0b0b);
    repeat (4)
      stimulus::add_sample(input_queue, 32);
    limit = cycle + 4000;
    while (!(in_valid && !in_ready && input_packets > 1) && cycle < limit)
      @(negedge clk);
    if (cycle >= limit)
      fail("in_ready never fell with samples waiting");
    reset_engine(8);

    // two resets one edge apart
    @(negedge clk);
    reset_engine(8);
    stimulus::add_sample(input_queue, RESET_VECTORS);
    drain(4000);
  endtask

  task automatic run_reset_random();
    int count = RESET_VECTORS;
    rst_n = 1'b1;
    junk_input = 1'b1;
    stall_percent = 50;
    stall_burst = 3;
    idle(random_source::range(20, 300));
    junk_input = 1'b0;
    for (int round = 0; round < 7; round++) begin
      junk_in_reset = random_source::chance(50);
      reset_engine(random_source::range(8, 40));
      count = RESET_VECTORS;
      gap_percent = random_source::range(0, 40);
      withdraw_percent = random_source::range(0, 20);
      stall_percent = random_source::range(0, 30);
      stall_burst = random_source::range(0, 60);
      count = stimulus::add_traffic(input_queue, 5, count, 5, 15);
      if (round < 6)
        idle(random_source::range(200, 3000));
    end
    drain(12000);
  endtask

  task automatic run_cases();
    string folder = "tests/cases";
    int lines = 0;
    void'($value$plusargs("cases=%s", folder));
    foreach (scale_cases[index])
      scale_cases[index] = '0;
    foreach (stream_in[index])
      stream_in[index] = '0;
    foreach (stream_out[index])
      stream_out[index] = '0;

    // scaling function
    $readmemh({folder, "/scale_cases.hex"}, scale_cases);
    while (lines < $size(scale_cases) && scale_cases[lines] !== '1) begin
      logic [15:0] result = reference::scale_result(scale_cases[lines][79:48], scale_cases[lines][47:32],
                                         scale_cases[lines][31:16]);
      if (result !== scale_cases[lines][15:0])
        fail($sformatf("scale case %0d: G %h s_i %h s_j %h gives %h, file expects %h", lines,
                       scale_cases[lines][79:48], scale_cases[lines][47:32], scale_cases[lines][31:16], result,
                       scale_cases[lines][15:0]));
      lines++;
    end
    if (lines == 0 || lines == $size(scale_cases)) begin
      fail({folder, "/scale_cases.hex is missing, empty or has no terminator"});
      return;
    end
    $display("%0d scale cases checked", lines);

    // stream replay
    $readmemh({folder, "/stream_in.hex"}, stream_in);
    $readmemh({folder, "/stream_out.hex"}, stream_out);
    lines = 0;
    while (lines < $size(stream_out) && stream_out[lines] !== '1) begin
      replay_beats.push_back(stream_out[lines][OUT_BITS+TAG_BITS:0]);
      lines++;
    end
    if (lines == 0 || lines == $size(stream_out)) begin
      fail({folder, "/stream_out.hex is missing, empty or has no terminator"});
      return;
    end
    lines = 0;
    reset_engine(10);
    while (lines < $size(stream_in) && stream_in[lines] !== '1) begin
      input_queue.push_back(stream_in[lines][IN_BITS:0]);
      lines++;
    end
    if (lines == 0 || lines == $size(stream_in)) begin
      fail({folder, "/stream_in.hex is missing, empty or has no terminator"});
      input_queue.delete();
      return;
    end
    $display("replaying %0d input beats against %0d output beats", lines, replay_beats.size());
    replay = 1'b1;
    cycle_limit = cycle + 20 * lines + 20000;
    drain(10 * lines + 8000);
    if (replay_beats.size() > 0)
      fail($sformatf("%0d beats of stream_out.hex never arrived", replay_beats.size()));
  endtask

  // test selection

  initial begin
    string test;
    int unsigned seed;
    test = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    random_source::seed(seed);
    $display("test %s seed %0d", test, seed);

    case (test)
      "workload": run_interval(RESET_VECTORS);
      "n32": run_interval(MAX_VECTORS);
      "counts": run_counts();
      "malformed": run_malformed();
      "stalls": run_stalls();
      "backpressure": run_backpressure();
      "starve": run_starve();
      "reset": run_reset();
      "reset_random": run_reset_random();
      "ring_stall": begin
        run_ring_stall(2);
        run_ring_stall(8);
      end
      "cases": run_cases();
      default: fail({"unknown test ", test});
    endcase

    $display("%0d input packets, %0d committed, %0d dropped, %0d output packets, %0d beats checked", input_packets,
             committed, dropped, output_packets, checked_beats);
    if (dropped > 0)
      $display("in_error at most %0d cycles after the in_last handshake", error_latency);
    if (output_packets == 0)
      fail("no output packet was checked");
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE output_packets %0d", output_packets);
    completed = 1'b1;
    $finish;
  end

endmodule
