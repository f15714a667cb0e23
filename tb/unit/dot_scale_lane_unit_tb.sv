// Unit testbench of dot_scale_lane against an exact reference
module dot_scale_lane_unit_tb;
  import dot_pkg::*;

  localparam int RANDOM_CASES = 200000;
  localparam int RING = 16;
  localparam int RESET_START = 5000;
  localparam int RESET_CYCLES = 4;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic                rst_n;
  logic                in_valid;
  logic [SUM_BITS-1:0] in_sum;
  logic [15:0]         in_scale_row;
  logic [15:0]         in_scale_column;
  logic                out_valid;
  logic [15:0]         out_result;

  dot_scale_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_sum(in_sum),
    .in_scale_row(in_scale_row),
    .in_scale_column(in_scale_column),
    .out_valid(out_valid),
    .out_result(out_result)
  );

  // reference
  function automatic real power_of_two(int exponent);
    return $bitstoreal({1'b0, 11'(exponent + 1023), 52'b0});
  endfunction

  // Magnitude of a BF16 code, with 0x7F80 standing for 2^128.
  function automatic real code_value(int code);
    int exponent_field = code >> 7;
    int fraction = code & 127;
    if (code >= 'h7F80) begin
      return power_of_two(128);
    end
    if (exponent_field == 0) begin
      return real'(fraction) * power_of_two(-133);
    end
    return real'(128 + fraction) * power_of_two(exponent_field - 134);
  endfunction

  typedef enum int {
    KIND_NAN,
    KIND_INFINITY,
    KIND_ZERO,
    KIND_OVERFLOW,
    KIND_UNDERFLOW,
    KIND_SUBNORMAL,
    KIND_NORMAL,
    KIND_COUNT
  } kind_t;

  // The exact product has at most 38 significant bits and an exponent well
  // inside the double range, so it is held exactly in a real. Rounding then
  // searches the ordered BF16 codes and compares against the exact midpoint.
  function automatic logic [15:0] reference_result(logic [31:0] sum, logic [15:0] row,
                                                   logic [15:0] column, output kind_t kind,
                                                   output logic tie);
    logic row_nan = row[14:7] == 8'hFF && row[6:0] != 0;
    logic column_nan = column[14:7] == 8'hFF && column[6:0] != 0;
    logic row_infinity = row[14:0] == 15'h7F80;
    logic column_infinity = column[14:0] == 15'h7F80;
    logic row_zero = row[14:0] == 0;
    logic column_zero = column[14:0] == 0;
    logic sum_zero = sum == 0;
    logic sign = sum[31] ^ row[15] ^ column[15];
    int magnitude = sum[31] ? -int'(sum) : int'(sum);
    int row_significand = (row[14:7] != 0 ? 128 : 0) + int'(row[6:0]);
    int column_significand = (column[14:7] != 0 ? 128 : 0) + int'(column[6:0]);
    int row_exponent = row[14:7] != 0 ? int'(row[14:7]) : 1;
    int column_exponent = column[14:7] != 0 ? int'(column[14:7]) : 1;
    real exact;
    real midpoint;
    int low;
    int high;

    tie = 1'b0;
    if (row_nan || column_nan) begin
      kind = KIND_NAN;
      return 16'h7FC0;
    end
    if (row_infinity || column_infinity) begin
      if (sum_zero || row_zero || column_zero) begin
        kind = KIND_NAN;
        return 16'h7FC0;
      end
      kind = KIND_INFINITY;
      return {sign, 15'h7F80};
    end
    if (sum_zero || row_zero || column_zero) begin
      kind = KIND_ZERO;
      return {sign, 15'h0000};
    end

    exact = real'(magnitude) * real'(row_significand) * real'(column_significand)
          * power_of_two(row_exponent + column_exponent - 268);

    // largest code not above the exact value
    low = 0;
    high = 'h7F80;
    while (low < high) begin
      int middle = (low + high + 1) / 2;
      if (code_value(middle) <= exact) begin
        low = middle;
      end else begin
        high = middle - 1;
      end
    end

    if (low < 'h7F80) begin
      midpoint = (code_value(low) + code_value(low + 1)) / 2.0;
      tie = exact == midpoint;
      if (exact > midpoint || (tie && low % 2 == 1)) begin
        low++;
      end
    end

    if (low >= 'h7F80) begin
      kind = KIND_OVERFLOW;
    end else if (low == 0) begin
      kind = KIND_UNDERFLOW;
    end else if (low < 'h80) begin
      kind = KIND_SUBNORMAL;
    end else begin
      kind = KIND_NORMAL;
    end
    return {sign, 15'(low)};
  endfunction

  // cases
  typedef struct packed {
    logic [31:0] sum;
    logic [15:0] row;
    logic [15:0] column;
    logic [15:0] expected;
  } case_t;

  case_t cases[$];
  int    directed_count;
  int    random_count;
  int    file_count;
  int    kind_count [KIND_COUNT];
  int    tie_count;
  int    errors = 0;
  int    checks = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %s", message);
    end
  endtask

  // G, s_i, s_j and the result that the rules give by hand
  task automatic add_directed(logic [31:0] sum, logic [15:0] row, logic [15:0] column,
                              logic [15:0] expected);
    kind_t kind;
    logic tie;
    logic [15:0] reference;

    reference = reference_result(sum, row, column, kind, tie);
    if (reference !== expected) begin
      fail($sformatf("reference gives %h for G %0d, %h x %h, rules give %h",
                     reference, $signed(sum), row, column, expected));
    end
    cases.push_back('{sum, row, column, expected});
    directed_count++;
  endtask

  task automatic build_directed();
    // plain values and ties in the normal range
    add_directed(1, 16'h3F80, 16'h3F80, 16'h3F80);
    add_directed(-3, 16'h3F80, 16'h3F80, 16'hC040);
    add_directed(257, 16'h3F80, 16'h3F80, 16'h4380);
    add_directed(259, 16'h3F80, 16'h3F80, 16'h4382);
    add_directed(511, 16'h3F80, 16'h3F80, 16'h4400);
    add_directed(32'h0020_0000, 16'h3F80, 16'h3F80, 16'h4A00);
    add_directed(32'hFFE0_0000, 16'h3F80, 16'h3F80, 16'hCA00);

    // zeros and their signs
    add_directed(0, 16'h3F80, 16'h3F80, 16'h0000);
    add_directed(0, 16'hBF80, 16'h3F80, 16'h8000);
    add_directed(0, 16'hBF80, 16'hBF80, 16'h0000);
    add_directed(-5, 16'h0000, 16'h3F80, 16'h8000);
    add_directed(-1, 16'h8000, 16'h3F80, 16'h0000);

    // infinities and NaN
    add_directed(1, 16'h7F80, 16'h0000, 16'h7FC0);
    add_directed(1, 16'hFF80, 16'h8000, 16'h7FC0);
    add_directed(0, 16'h7F80, 16'h3F80, 16'h7FC0);
    add_directed(2, 16'h7F80, 16'h3F80, 16'h7F80);
    add_directed(-2, 16'h7F80, 16'h3F80, 16'hFF80);
    add_directed(2, 16'hFF80, 16'hFF80, 16'h7F80);
    add_directed(-1, 16'h7F80, 16'hFF80, 16'h7F80);
    add_directed(1, 16'h7FC1, 16'h3F80, 16'h7FC0);
    add_directed(0, 16'hFFFF, 16'h0000, 16'h7FC0);
    add_directed(1, 16'h7F80, 16'h7F81, 16'h7FC0);
    add_directed(-7, 16'h3F80, 16'hFFC0, 16'h7FC0);

    // largest finite result and overflow, the midpoint rounds up to infinity
    add_directed(1, 16'h7F7F, 16'h3F80, 16'h7F7F);
    add_directed(2, 16'h7F7F, 16'h3F80, 16'h7F80);
    add_directed(-2, 16'h7F7F, 16'h3F80, 16'hFF80);
    add_directed(511, 16'h7B00, 16'h3F80, 16'h7F80);
    add_directed(1021, 16'h7A80, 16'h3F80, 16'h7F7F);
    add_directed(32'h0020_0000, 16'h7F7F, 16'h7F7F, 16'h7F80);

    // smallest subnormal and rounding to zero
    add_directed(1, 16'h0001, 16'h3F80, 16'h0001);
    add_directed(1, 16'h1E00, 16'h1E00, 16'h0000);
    add_directed(-1, 16'h1E00, 16'h1E00, 16'h8000);
    add_directed(1, 16'h1E00, 16'h1E01, 16'h0001);
    add_directed(32'h0020_0000, 16'h0001, 16'h0001, 16'h0000);

    // ties on the subnormal grid and at the normal boundary
    add_directed(3, 16'h1E00, 16'h1E00, 16'h0002);
    add_directed(5, 16'h1E00, 16'h1E00, 16'h0002);
    add_directed(7, 16'h1E00, 16'h1E00, 16'h0004);
    add_directed(253, 16'h1E00, 16'h1E00, 16'h007E);
    add_directed(255, 16'h1E00, 16'h1E00, 16'h0080);
    add_directed(257, 16'h1E00, 16'h1E00, 16'h0080);
    add_directed(259, 16'h1E00, 16'h1E00, 16'h0082);

    // subnormal scales
    add_directed(3, 16'h0001, 16'h3F00, 16'h0002);
    add_directed(1, 16'h0003, 16'h3F00, 16'h0002);
    add_directed(1, 16'h0005, 16'h3F00, 16'h0002);
    add_directed(32'h0020_0000, 16'h0040, 16'h4300, 16'h0E00);
    add_directed(32'h0020_0000, 16'h0001, 16'h3F80, 16'h0780);
  endtask

  function automatic int bit_length(int value);
    int length = 0;
    while (value > 0) begin
      length++;
      value = value >> 1;
    end
    return length;
  endfunction

  function automatic logic [31:0] random_sum();
    int magnitude;
    case ($urandom_range(5))
      0: magnitude = $urandom_range(300);
      1: magnitude = 1 << $urandom_range(21);
      2: magnitude = ($urandom_range(511) | 1) << $urandom_range(13);
      3: begin
        case ($urandom_range(3))
          0: magnitude = 0;
          1: magnitude = 1;
          2: magnitude = 1 << 21;
          default: magnitude = (1 << 21) - 1;
        endcase
      end
      default: magnitude = $urandom_range(1 << 21);
    endcase
    return $urandom_range(1) == 1 ? -magnitude : magnitude;
  endfunction

  function automatic logic [15:0] random_scale();
    logic [7:0] exponent;
    logic [6:0] fraction = 7'($urandom);
    case ($urandom_range(9))
      0: exponent = 8'h00;
      1: exponent = 8'hFF;
      2: begin
        case ($urandom_range(3))
          0: exponent = 8'd1;
          1: exponent = 8'd2;
          2: exponent = 8'd253;
          default: exponent = 8'd254;
        endcase
      end
      default: exponent = 8'($urandom_range(1, 254));
    endcase
    case ($urandom_range(7))
      0: fraction = '0;
      1: fraction = '1;
      default: ;
    endcase
    return {1'($urandom), exponent, fraction};
  endfunction

  // Half of the random cases steer the column exponent so that the result
  // lands in a chosen range: deep underflow, the subnormal range, the
  // normal boundary, anywhere normal, or around overflow.
  task automatic build_random();
    for (int index = 0; index < RANDOM_CASES; index++) begin
      logic [31:0] sum = random_sum();
      logic [15:0] row = random_scale();
      logic [15:0] column = random_scale();
      kind_t kind;
      logic tie;

      if ($urandom_range(1) == 1 && row[14:7] != 8'hFF) begin
        int magnitude = sum[31] ? -int'(sum) : int'(sum);
        int row_exponent = row[14:7] != 0 ? int'(row[14:7]) : 1;
        int target;
        int column_exponent;
        case ($urandom_range(4))
          0: target = $urandom_range(0, 30) - 170;
          1: target = $urandom_range(0, 14) - 140;
          2: target = $urandom_range(0, 4) - 128;
          3: target = $urandom_range(0, 12) + 120;
          default: target = $urandom_range(0, 253) - 126;
        endcase
        column_exponent = target + 254 - row_exponent - bit_length(magnitude) + 1;
        if (column_exponent >= 1 && column_exponent <= 254) begin
          column[14:7] = 8'(column_exponent);
        end
      end

      cases.push_back('{sum, row, column, reference_result(sum, row, column, kind, tie)});
      kind_count[kind]++;
      tie_count += int'(tie);
      random_count++;
    end
  endtask

  // Cases from the model: one line each, G s_i s_j expected, then a line of
  // all ones. Comment lines are skipped as in $readmemh. A file that is
  // named but cannot be read fails the run.
  task automatic read_case_file(string path);
    int file;
    string line;
    logic [79:0] word;
    logic terminated = 1'b0;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() < 20 || line.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(line, "%h", word) != 1) begin
        fail($sformatf("%s: cannot read line %s", path, line));
        break;
      end
      if (word == '1) begin
        terminated = 1'b1;
        break;
      end else begin
        kind_t kind;
        logic tie;
        logic [15:0] reference;

        reference = reference_result(word[79:48], word[47:32], word[31:16], kind, tie);
        if (reference !== word[15:0]) begin
          fail($sformatf("%s case %0d: file expects %h, reference gives %h", path, file_count + 1,
                         word[15:0], reference));
        end
        cases.push_back(word);
        file_count++;
      end
    end
    $fclose(file);
    if (!terminated || file_count == 0) begin
      fail($sformatf("%s has %0d cases and %s terminator", path, file_count,
                     terminated ? "a" : "no"));
    end
  endtask

  // drive and check, a new case in most cycles
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic reset_low(int n);
    return n < 5 || (n >= RESET_START && n < RESET_START + RESET_CYCLES);
  endfunction

  logic  expect_valid [RING];
  case_t expect_case [RING];

  task automatic check_outputs(int n);
    int slot = n % RING;
    if (out_valid !== expect_valid[slot]) begin
      fail($sformatf("cycle %0d: out_valid is %b", n, out_valid));
    end else if (out_valid) begin
      checks++;
      if (out_result !== expect_case[slot].expected) begin
        fail($sformatf("G %0d, %h x %h gives %h, expected %h", $signed(expect_case[slot].sum),
                       expect_case[slot].row, expect_case[slot].column, out_result,
                       expect_case[slot].expected));
      end
    end
    expect_valid[slot] = 1'b0;
  endtask

  initial begin
    int seed;
    string path;
    int next_case;
    int n;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    build_directed();
    build_random();
    if ($value$plusargs("cases=%s", path)) begin
      read_case_file(path);
    end

    for (int slot = 0; slot < RING; slot++) begin
      expect_valid[slot] = 1'b0;
    end
    next_case = 0;
    n = 0;

    rst_n = 1'b0;
    in_valid = 1'b0;
    in_sum = '0;
    in_scale_row = '0;
    in_scale_column = '0;

    while (next_case < cases.size() || n < RESET_START + 20) begin
      logic killed;
      int slot;

      @(negedge clk);
      n++;
      if (cycle != n) begin
        fail("cycle count out of step");
      end

      check_outputs(n);

      // A reset in any of the next LANE_LATENCY cycles drops this input.
      rst_n = !reset_low(n);
      killed = 1'b0;
      for (int m = n; m < n + LANE_LATENCY; m++) begin
        killed |= reset_low(m);
      end

      in_valid = $urandom_range(9) != 0;
      in_sum = $urandom;
      in_scale_row = 16'($urandom);
      in_scale_column = 16'($urandom);
      if (in_valid && !killed && next_case < cases.size()) begin
        in_sum = cases[next_case].sum;
        in_scale_row = cases[next_case].row;
        in_scale_column = cases[next_case].column;
        slot = (n + LANE_LATENCY) % RING;
        expect_valid[slot] = 1'b1;
        expect_case[slot] = cases[next_case];
        next_case++;
      end else if (!killed) begin
        in_valid = 1'b0;
      end
    end

    // drain the pipeline
    repeat (LANE_LATENCY + 4) begin
      @(negedge clk);
      n++;
      check_outputs(n);
      in_valid = 1'b0;
    end

    if (checks != cases.size()) begin
      fail($sformatf("%0d results checked for %0d cases", checks, cases.size()));
    end

    // every result class must have been reached by the random cases
    for (int kind = 0; kind < KIND_COUNT; kind++) begin
      kind_t missing;
      missing = kind_t'(kind);
      if (kind_count[kind] == 0) begin
        fail($sformatf("no random case of %s", missing.name()));
      end
    end
    if (tie_count == 0) begin
      fail("no random tie");
    end

    $display("dot_scale_lane_unit_tb: seed %0d, latency %0d, %0d directed, %0d random, %0d from file",
             seed, LANE_LATENCY, directed_count, random_count, file_count);
    $display("dot_scale_lane_unit_tb: random results: %0d NaN, %0d infinity, %0d zero, %0d overflow, %0d underflow, %0d subnormal, %0d normal, %0d ties",
             kind_count[KIND_NAN], kind_count[KIND_INFINITY], kind_count[KIND_ZERO],
             kind_count[KIND_OVERFLOW], kind_count[KIND_UNDERFLOW], kind_count[KIND_SUBNORMAL],
             kind_count[KIND_NORMAL], tie_count);
    if (errors == 0) begin
      $display("dot_scale_lane_unit_tb: %0d passed, 0 failed", checks);
      $finish;
    end else begin
      $display("dot_scale_lane_unit_tb: %0d passed, %0d failed", checks > errors ? checks - errors : 0, errors);
      $fatal(1, "dot_scale_lane_unit_tb failed");
    end
  end

endmodule
