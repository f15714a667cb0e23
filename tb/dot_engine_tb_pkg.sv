// Reference arithmetic, packet builders and random source of the top-level testbench
package dot_engine_tb_pkg;

  import dot_pkg::*;

  typedef logic [IN_BITS:0] input_beat_t;
  typedef logic [OUT_BITS+TAG_BITS:0] output_beat_t;

  localparam int HEADER_BEATS = 1;
  localparam int SCALE_BEATS = 4;
  localparam int DENSE_BEATS = 16;
  localparam int FIRST_GROUP_BEAT = HEADER_BEATS + SCALE_BEATS + DENSE_BEATS;
  localparam int DENSE_VALUES = 128;
  localparam int VALUES_PER_WORD = OUT_BITS / 16;

  // sizes

  function automatic int group_count(int count);
    return (count + 15) / 16;
  endfunction

  function automatic int sample_length(int count);
    return FIRST_GROUP_BEAT + ELEMENTS * group_count(count);
  endfunction

  function automatic int packet_words(int count);
    return (DENSE_VALUES + count * (count - 1) / 2 + VALUES_PER_WORD - 1) / VALUES_PER_WORD;
  endfunction

  function automatic int blocks_per_sample(int count);
    int blocks = 0;
    for (int band = 0; band < MAX_VECTORS / ROWS; band++) begin
      int row_max = (ROWS * band + ROWS - 1 < count - 1) ? ROWS * band + ROWS - 1 : count - 1;
      if (row_max >= ROWS * band)
        blocks += (row_max + COLUMNS - 1) / COLUMNS;
    end
    return blocks;
  endfunction

  // random source

  // xorshift64* keeps every run reproducible from its seed alone, whatever
  // the simulator does to $urandom.
  class random_source;

    static logic [63:0] state = 64'h9e37_79b9_7f4a_7c15;

    static function logic [63:0] word();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    static function void seed(int unsigned value);
      state = {32'h9e37_79b9, value} ^ 64'hd1b5_4a32_d192_ed03;
      repeat (8)
        void'(word());
    endfunction

    static function int range(int low, int high);
      logic [63:0] bits = word();
      return low + int'(bits[63:32] % 32'(high - low + 1));
    endfunction

    static function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    static function logic [127:0] wide();
      return {word(), word()};
    endfunction

  endclass

  // reference arithmetic

  class reference;

    static function logic [15:0] scale_result(logic signed [31:0] gram, logic [15:0] scale_i, logic [15:0] scale_j);
      logic [7:0] exponent_i = scale_i[14:7];
      logic [7:0] exponent_j = scale_j[14:7];
      logic [6:0] fraction_i = scale_i[6:0];
      logic [6:0] fraction_j = scale_j[6:0];
      bit nan_i = (exponent_i == 8'hff) && (fraction_i != 0);
      bit nan_j = (exponent_j == 8'hff) && (fraction_j != 0);
      bit infinite_i = (exponent_i == 8'hff) && (fraction_i == 0);
      bit infinite_j = (exponent_j == 8'hff) && (fraction_j == 0);
      bit zero_i = (scale_i[14:0] == 0);
      bit zero_j = (scale_j[14:0] == 0);
      logic sign = gram[31] ^ scale_i[15] ^ scale_j[15];
      logic [63:0] magnitude;
      logic [63:0] rounded;
      logic [63:0] remainder;
      logic [63:0] half;
      int shift;
      int top;
      int quantum;
      int exponent;

      if (nan_i || nan_j)
        return 16'h7fc0;
      if (infinite_i || infinite_j) begin
        if (gram == 0 || (infinite_i && zero_j) || (infinite_j && zero_i))
          return 16'h7fc0;
        return {sign, 15'h7f80};
      end
      if (gram == 0 || zero_i || zero_j)
        return {sign, 15'h0000};

      // exact product |G| x M_i x M_j x 2^shift, below 2^38
      magnitude = gram[31] ? 64'(-64'(gram)) : 64'(gram);
      magnitude = magnitude * {exponent_i != 0, fraction_i} * {exponent_j != 0, fraction_j};
      shift = ((exponent_i == 0) ? 1 : int'(exponent_i)) + ((exponent_j == 0) ? 1 : int'(exponent_j)) - 268;
      top = 0;
      for (int bit_index = 0; bit_index < 64; bit_index++)
        if (magnitude[bit_index])
          top = bit_index;

      // eight significant bits, or steps of 2^-133 below the normal range
      quantum = top + shift - 7;
      if (quantum < -133)
        quantum = -133;
      if (shift >= quantum) begin
        rounded = magnitude << (shift - quantum);
      end else if (quantum - shift > 40) begin
        rounded = 0;
      end else begin
        rounded = magnitude >> (quantum - shift);
        remainder = magnitude & ((64'd1 << (quantum - shift)) - 1);
        half = 64'd1 << (quantum - shift - 1);
        if (remainder > half || (remainder == half && rounded[0]))
          rounded = rounded + 1;
      end
      if (rounded >= 256) begin
        rounded = rounded >> 1;
        quantum = quantum + 1;
      end

      if (rounded < 128)
        return {sign, 8'h00, rounded[6:0]};
      exponent = quantum + 134;
      if (exponent >= 255)
        return {sign, 15'h7f80};
      return {sign, exponent[7:0], rounded[6:0]};
    endfunction

    // expected output packet of a committed sample

    static function void add_expected_packet(ref logic [127:0] beats[$], input int count,
                                             input logic [TAG_BITS-1:0] tag, ref output_beat_t expected[$]);
      int words = packet_words(count);
      logic [15:0] values[];
      logic signed [7:0] elements[32][ELEMENTS];
      logic [15:0] scales[32];

      values = new[words * VALUES_PER_WORD];
      foreach (values[index])
        values[index] = 16'h0000;
      for (int index = 0; index < DENSE_VALUES; index++)
        values[index] = beats[HEADER_BEATS + SCALE_BEATS + index / 8][16 * (index % 8) +: 16];
      for (int vector = 0; vector < count; vector++) begin
        scales[vector] = beats[HEADER_BEATS + vector / 8][16 * (vector % 8) +: 16];
        for (int element = 0; element < ELEMENTS; element++) begin
          int beat = FIRST_GROUP_BEAT + ELEMENTS * (vector / 16) + element;
          elements[vector][element] = beats[beat][8 * (vector % 16) +: 8];
        end
      end

      for (int row = 1; row < count; row++)
        for (int column = 0; column < row; column++) begin
          logic signed [31:0] gram = 0;
          for (int element = 0; element < ELEMENTS; element++)
            gram += 32'(elements[row][element]) * 32'(elements[column][element]);
          values[DENSE_VALUES + row * (row - 1) / 2 + column] = scale_result(gram, scales[row], scales[column]);
        end

      for (int word = 0; word < words; word++) begin
        logic [OUT_BITS-1:0] data;
        for (int lane = 0; lane < VALUES_PER_WORD; lane++)
          data[16 * lane +: 16] = values[VALUES_PER_WORD * word + lane];
        expected.push_back({word == words - 1, tag, data});
      end
    endfunction

  endclass

  // stimulus

  class stimulus;

    static function logic [15:0] scale(int special_percent);
      logic [15:0] bits = 16'(random_source::word());
      if (!random_source::chance(special_percent))
        return {bits[15], 8'(random_source::range(112, 140)), bits[6:0]};
      case (random_source::range(0, 9))
        0: return {bits[15], 15'h0000};
        1: return {bits[15], 8'h00, 7'(random_source::range(1, 127))};
        2: return {bits[15], 8'(random_source::range(240, 254)), bits[6:0]};
        3: return {bits[15], 15'h7f80};
        4: return {bits[15], 8'hff, 7'(random_source::range(1, 127))};
        5: return {bits[15], 8'(random_source::range(1, 12)), bits[6:0]};
        6: return {bits[15], 8'(random_source::range(20, 60)), bits[6:0]};
        7: return {bits[15], 8'(random_source::range(190, 230)), bits[6:0]};
        default: return {bits[15], 8'(random_source::range(100, 150)), bits[1:0], 5'h00};
      endcase
    endfunction

    static function logic [7:0] element(int profile);
      case (profile)
        0: return 8'(random_source::word());
        1: return 8'(random_source::range(-7, 7));
        2: return 8'h00;
        3: return 8'h80;
        4: return 8'h7f;
        default: return random_source::chance(50) ? 8'h80 : 8'h7f;
      endcase
    endfunction

    static function void add_config(ref input_beat_t target[$], input logic [5:0] vectors,
                                    input logic [TAG_BITS-1:0] value, input bit last = 1'b1);
      logic [127:0] header = random_source::wide();
      header[127:124] = KIND_CONFIG;
      header[31:16] = value;
      header[5:0] = vectors;
      target.push_back({last, header});
    endfunction

    // A length other than the sample's own makes a malformed sample whose
    // in_last comes early or late.
    static function void add_sample(ref input_beat_t target[$], input int vectors, input int special_percent = 5,
                                    input int length = 0);
      int beats = (length > 0) ? length : sample_length(vectors);
      int profiles[32];
      logic [127:0] data;

      // Small elements and short scale significands make many results land
      // exactly halfway between two BF16 values.
      bit ties = random_source::chance(special_percent);

      foreach (profiles[vector])
        profiles[vector] = ties ? 1 : random_source::chance(80) ? 0 : random_source::range(1, 5);

      for (int beat = 0; beat < beats; beat++) begin
        data = random_source::wide();
        if (beat == 0) begin
          data[127:124] = KIND_SAMPLE;
        end else if (beat < HEADER_BEATS + SCALE_BEATS) begin
          for (int lane = 0; lane < 8; lane++)
            if (ties)
              data[16 * lane +: 16] = {data[16 * lane + 15], 8'(random_source::range(100, 150)), data[16 * lane +: 2],
                                       5'h00};
            else
              data[16 * lane +: 16] = scale(special_percent);
        end else if (beat >= FIRST_GROUP_BEAT && beat < sample_length(vectors)) begin
          for (int lane = 0; lane < 16; lane++) begin
            int vector = 16 * ((beat - FIRST_GROUP_BEAT) / ELEMENTS) + lane;
            if (vector < vectors)
              data[8 * lane +: 8] = element(profiles[vector]);
          end
        end
        target.push_back({beat == beats - 1, data});
      end
    endfunction

    static function void add_unknown(ref input_beat_t target[$], input logic [3:0] kind, input int beats = 1);
      for (int beat = 0; beat < beats; beat++) begin
        logic [127:0] data = random_source::wide();
        if (beat == 0)
          data[127:124] = kind;
        target.push_back({beat == beats - 1, data});
      end
    endfunction

    static function logic [TAG_BITS-1:0] tag();
      return TAG_BITS'(random_source::word());
    endfunction

    static function int count();
      case (random_source::range(0, 7))
        0, 1: return 27;
        2: return 32;
        3: return 2;
        4: return random_source::chance(50) ? 16 : 17;
        default: return random_source::range(MIN_VECTORS, MAX_VECTORS);
      endcase
    endfunction

    static function void add_malformed(ref input_beat_t target[$], input int vectors);
      case (random_source::range(0, 5))
        0: add_unknown(target, random_source::chance(50) ? 4'd0 : 4'(random_source::range(3, 15)));
        1: add_unknown(target, 4'(random_source::range(3, 15)), random_source::range(2, 40));
        2: add_config(target, 6'(random_source::chance(50) ? random_source::range(0, 1)
                                                           : random_source::range(33, 63)), tag());
        3: begin
          add_config(target, 6'(count()), tag(), 1'b0);
          add_unknown(target, random_source::chance(50) ? KIND_SAMPLE : KIND_CONFIG, random_source::range(1, 4));
        end
        4: add_sample(target, vectors, 5, random_source::range(1, sample_length(vectors) - 1));
        default: add_sample(target, vectors, 5, sample_length(vectors) + random_source::range(1, 60));
      endcase
    endfunction

    // Queues random traffic and returns the vector count left in force.
    static function int add_traffic(ref input_beat_t target[$], input int samples, input int vectors,
                                    input int malformed_percent, input int special_percent);
      repeat (samples) begin
        if (random_source::chance(30)) begin
          vectors = count();
          add_config(target, 6'(vectors), tag());
        end
        if (random_source::chance(malformed_percent))
          add_malformed(target, vectors);
        add_sample(target, vectors, special_percent);
      end
      return vectors;
    endfunction

  endclass

endpackage
