// We register the input pins and queue the beats in a two-entry skid
// buffer, so in_ready can come from a register. A parser takes the head
// beat, applies configuration packets, writes sample beats into the free
// input bank and commits each complete sample to the sequencer. Malformed
// packets are consumed up to in_last and give one in_error pulse each.
module dot_input_if
  import dot_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  reset_pin,

  input  logic [IN_BITS-1:0]    in_data,
  input  logic                  in_valid,
  input  logic                  in_last,
  output logic                  in_ready,
  output logic                  in_error,

  output logic                  write_enable,
  output logic                  write_bank,
  output logic                  write_group,
  output logic [7:0]            write_address,
  output logic [IN_BITS-1:0]    write_data,

  output logic                  commit,
  output logic                  commit_bank,
  output logic [COUNT_BITS-1:0] commit_count,
  output logic [TAG_BITS-1:0]   commit_tag,

  input  logic                  bank_release,
  input  logic                  release_bank
);

  typedef enum logic [2:0] {
    PARSE_HEADER,
    PARSE_SCALE,
    PARSE_DENSE,
    PARSE_GROUP0,
    PARSE_GROUP1,
    PARSE_DROP
  } parse_state_t;

  // pin registers
  logic               in_valid_q;
  logic               in_last_q;
  logic [IN_BITS-1:0] in_data_q;
  logic               ready_q;
  logic               ready_shown_q;
  logic               error_q;

  assign in_ready = ready_q & reset_pin;
  assign in_error = error_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid_q <= 1'b0;
      ready_shown_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      ready_shown_q <= in_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= in_data;
    in_last_q <= in_last;
  end

  // beat taken at the last edge
  logic pin_valid;

  assign pin_valid = in_valid_q & ready_shown_q;

  // skid buffer, entry 0 is the older
  logic [1:0]         skid_valid;
  logic [1:0]         skid_last;
  logic [IN_BITS-1:0] skid_data [2];

  // head of the queue, straight from the pin register when the skid is empty
  logic               head_valid;
  logic               head_last;
  logic [IN_BITS-1:0] head_data;
  logic               take;

  assign head_valid = skid_valid[0] | pin_valid;
  assign head_last = skid_valid[0] ? skid_last[0] : in_last_q;
  assign head_data = skid_valid[0] ? skid_data[0] : in_data_q;

  // queue update
  logic       pop;
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;

  assign pop = head_valid & take;
  assign skid_count = {1'b0, skid_valid[0]} + {1'b0, skid_valid[1]};
  assign skid_count_next = skid_count + {1'b0, pin_valid} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_valid <= 2'b00;
    end else begin
      skid_valid[0] <= skid_count_next != 2'd0;
      skid_valid[1] <= skid_count_next == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_valid[0] && pop) begin
      skid_data[0] <= skid_valid[1] ? skid_data[1] : in_data_q;
      skid_last[0] <= skid_valid[1] ? skid_last[1] : in_last_q;
    end else if (!skid_valid[0]) begin
      skid_data[0] <= in_data_q;
      skid_last[0] <= in_last_q;
    end

    if (!skid_valid[1]) begin
      skid_data[1] <= in_data_q;
      skid_last[1] <= in_last_q;
    end
  end

  // in_valid is not looked at here, so a beat may land on this edge
  // whenever in_ready is high. Ready stays up only if the queue, with that
  // beat counted, holds at most one, which leaves room for the beat that
  // can still arrive in the cycle after ready falls.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & !in_ready);
    end
  end

  // configuration
  logic [COUNT_BITS-1:0] count_q;
  logic [TAG_BITS-1:0]   tag_q;

  // bank ownership
  logic       bank_q;
  logic [1:0] bank_busy;
  logic       bank_free;

  assign bank_free = !bank_busy[bank_q];

  // header decode
  logic [3:0]            kind;
  logic [COUNT_BITS-1:0] header_count;
  logic                  count_legal;
  logic                  config_beat;
  logic                  sample_beat;
  logic                  last_behind;

  assign kind = head_data[IN_BITS-1 -: 4];
  assign header_count = head_data[COUNT_BITS-1:0];
  assign count_legal = (header_count >= COUNT_BITS'(MIN_VECTORS)) & (header_count <= COUNT_BITS'(MAX_VECTORS));
  assign config_beat = kind == KIND_CONFIG;
  assign sample_beat = kind == KIND_SAMPLE;

  // A sample header that waits for a bank lets a short malformed sample
  // queue its last beat behind it. That packet is dropped at once without
  // a bank, because its in_error must not wait for the array.
  assign last_behind = skid_valid[0] & ((skid_valid[1] & skid_last[1]) | (pin_valid & in_last_q));

  // parser
  parse_state_t state_q;
  logic [6:0]   word_q;
  logic         in_header;
  logic         in_drop;
  logic         header_wait;
  logic         last_word;
  logic         expect_last;

  assign in_header = state_q == PARSE_HEADER;
  assign in_drop = state_q == PARSE_DROP;
  assign header_wait = in_header & sample_beat & !head_last & !bank_free & !last_behind;

  // The parser stops at the first reset edge, so a beat taken on that edge
  // writes nothing and gives no commit or in_error.
  assign take = reset_pin & !header_wait;

  assign last_word = (word_q == 7'd127)
                   | ((state_q == PARSE_SCALE) & (word_q == 7'd3))
                   | ((state_q == PARSE_DENSE) & (word_q == 7'd15));
  assign expect_last = (word_q == 7'd127)
                     & ((state_q == PARSE_GROUP1) | ((state_q == PARSE_GROUP0) & (count_q <= COUNT_BITS'(16))));

  // parser events
  logic apply_config;
  logic start_sample;
  logic data_beat;
  logic sample_done;
  logic drop_done;
  logic enter_drop;

  assign apply_config = pop & in_header & config_beat & head_last & count_legal;
  assign start_sample = pop & in_header & sample_beat & !head_last & bank_free;
  assign data_beat = pop & !in_header & !in_drop;
  assign sample_done = data_beat & head_last & expect_last;

  assign drop_done = pop & head_last
                   & ((in_header & !(config_beat & count_legal)) | in_drop | (data_beat & !expect_last));

  assign enter_drop = pop & !head_last & ((in_header & !start_sample) | (data_beat & expect_last));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q <= PARSE_HEADER;
      word_q <= '0;
    end else if (pop) begin
      if (head_last) begin
        state_q <= PARSE_HEADER;
      end else if (enter_drop) begin
        state_q <= PARSE_DROP;
      end else if (start_sample) begin
        state_q <= PARSE_SCALE;
        word_q <= '0;
      end else if (data_beat) begin
        word_q <= last_word ? '0 : word_q + 7'd1;

        if (last_word) begin
          case (state_q)
            PARSE_SCALE: state_q <= PARSE_DENSE;
            PARSE_DENSE: state_q <= PARSE_GROUP0;
            default: state_q <= PARSE_GROUP1;
          endcase
        end
      end
    end
  end

  // configuration register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_q <= COUNT_BITS'(RESET_VECTORS);
      tag_q <= '0;
    end else if (apply_config) begin
      count_q <= header_count;
      tag_q <= head_data[16 +: TAG_BITS];
    end
  end

  // bank ownership
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_q <= 1'b0;
      bank_busy <= 2'b00;
    end else begin
      if (sample_done) begin
        bank_q <= !bank_q;
      end

      for (int bank = 0; bank < 2; bank++) begin
        if (sample_done && bank_q == bank[0]) begin
          bank_busy[bank] <= 1'b1;
        end else if (bank_release && release_bank == bank[0]) begin
          bank_busy[bank] <= 1'b0;
        end
      end
    end
  end

  // SRAM write port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= data_beat;
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= bank_q;
    write_group <= (state_q == PARSE_SCALE) | (state_q == PARSE_GROUP1);
    write_address <= {(state_q == PARSE_SCALE) | (state_q == PARSE_DENSE), word_q};
    write_data <= head_data;
  end

  // sample commit and error pulse
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit <= 1'b0;
      error_q <= 1'b0;
    end else begin
      commit <= sample_done;
      error_q <= drop_done;
    end
  end

  always_ff @(posedge clk) begin
    commit_bank <= bank_q;
    commit_count <= count_q;
    commit_tag <= tag_q;
  end

endmodule
