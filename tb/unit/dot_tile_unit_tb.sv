// Unit testbench of dot_tile, alone or stacked into the full array
module dot_tile_unit_tb;
  import dot_pkg::*;

  parameter int STACKED_TILES = 1;

  localparam int ARRAY_ROWS = STACKED_TILES * TILE_ROWS;
  localparam int BLOCKS = 24;
  localparam int RESET_BLOCK = 10;
  localparam int CYCLES = BLOCKS * 330 + 400;
  localparam int SHIFTS = 16;
  localparam int PES = ARRAY_ROWS * COLUMNS;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // stimulus, one entry a cycle
  logic                    stimulus_reset_n         [CYCLES];
  logic                    stimulus_scan_en         [CYCLES];
  logic [OPERAND_BITS-1:0] stimulus_row_data        [CYCLES][ARRAY_ROWS];
  logic                    stimulus_row_valid       [CYCLES][ARRAY_ROWS];
  logic                    stimulus_row_first       [CYCLES][ARRAY_ROWS];
  logic                    stimulus_row_last        [CYCLES][ARRAY_ROWS];
  logic [OPERAND_BITS-1:0] stimulus_column_data     [CYCLES][COLUMNS];
  logic                    stimulus_column_valid    [CYCLES][COLUMNS];
  logic                    stimulus_drain_shift     [CYCLES];
  logic [SUM_BITS-1:0]     stimulus_drain_in        [CYCLES][COLUMNS];

  // expectations
  logic                    expect_drain_check[CYCLES];
  logic [SUM_BITS-1:0]     expect_drain      [CYCLES][COLUMNS];
  logic [PES-1:0]          expect_done       [CYCLES];

  // block contents
  logic signed [OPERAND_BITS-1:0] row_vector    [BLOCKS][ARRAY_ROWS][ELEMENTS];
  logic signed [OPERAND_BITS-1:0] column_vector [BLOCKS][COLUMNS][ELEMENTS];

  // pins of the stack
  logic                              rst_n;
  logic                              scan_en;
  logic                              drain_shift;
  logic [ARRAY_ROWS*OPERAND_BITS-1:0] row_data;
  logic [ARRAY_ROWS-1:0]             row_valid;
  logic [ARRAY_ROWS-1:0]             row_first;
  logic [ARRAY_ROWS-1:0]             row_last;
  logic [COLUMNS*OPERAND_BITS-1:0]   column_in_data;
  logic [COLUMNS-1:0]                column_in_valid;
  logic [COLUMNS*SUM_BITS-1:0]       drain_in;
  logic [COLUMNS*OPERAND_BITS-1:0]   column_data   [STACKED_TILES];
  logic [COLUMNS-1:0]                column_valid  [STACKED_TILES];
  logic [COLUMNS*SUM_BITS-1:0]       drain         [STACKED_TILES];
  logic [TILE_CHAINS-1:0]            scan_out      [STACKED_TILES];

  for (genvar t = 0; t < STACKED_TILES; t++) begin : g_tile
    logic [COLUMNS*OPERAND_BITS-1:0] north_data;
    logic [COLUMNS-1:0]              north_valid;
    logic [COLUMNS*SUM_BITS-1:0]     north_drain;

    if (t == 0) begin : g_north_edge
      assign north_data = column_in_data;
      assign north_valid = column_in_valid;
      assign north_drain = drain_in;
    end else begin : g_north_tile
      assign north_data = column_data[t-1];
      assign north_valid = column_valid[t-1];
      assign north_drain = drain[t-1];
    end

    dot_tile u_tile (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .scan_in('0),
      .scan_out(scan_out[t]),
      .row_data(row_data[t*TILE_ROWS*OPERAND_BITS +: TILE_ROWS*OPERAND_BITS]),
      .row_valid(row_valid[t*TILE_ROWS +: TILE_ROWS]),
      .row_first(row_first[t*TILE_ROWS +: TILE_ROWS]),
      .row_last(row_last[t*TILE_ROWS +: TILE_ROWS]),
      .drain_shift(drain_shift),
      .col_in_data(north_data),
      .col_in_valid(north_valid),
      .drain_in(north_drain),
      .col_out_data(column_data[t]),
      .col_out_valid(column_valid[t]),
      .drain_out(drain[t])
    );
  end

  int cycle = 0;
  int errors = 0;
  int checks = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // register-level probes of every PE
  logic [PES-1:0] done_bits;
  logic [PES-1:0] valid_bits;
  logic [STACKED_TILES-1:0] shift_bits;
  int hold_errors [PES];

  for (genvar t = 0; t < STACKED_TILES; t++) begin : g_tile_probe
    assign shift_bits[t] = g_tile[t].u_tile.drain_shift_q;

    for (genvar r = 0; r < TILE_ROWS; r++) begin : g_row_probe
      for (genvar c = 0; c < COLUMNS; c++) begin : g_column_probe
        localparam int INDEX = (t * TILE_ROWS + r) * COLUMNS + c;

        assign done_bits[INDEX] = g_tile[t].u_tile.g_row[r].g_col[c].u_pe.acc_done;
        assign valid_bits[INDEX] = g_tile[t].u_tile.g_row[r].g_col[c].u_pe.a_valid
                                 | g_tile[t].u_tile.g_row[r].g_col[c].u_pe.b_valid
                                 | g_tile[t].u_tile.g_row[r].g_col[c].u_pe.p_valid
                                 | g_tile[t].u_tile.g_row[r].g_col[c].u_pe.acc_done;

        pe_hold_check u_hold_check (
          .clk(clk),
          .scan_en(scan_en),
          .west_valid(g_tile[t].u_tile.g_row[r].g_col[c].u_pe.west_valid),
          .west_data(g_tile[t].u_tile.g_row[r].g_col[c].u_pe.west_data),
          .north_valid(g_tile[t].u_tile.g_row[r].g_col[c].u_pe.north_valid),
          .north_data(g_tile[t].u_tile.g_row[r].g_col[c].u_pe.north_data),
          .a_valid(g_tile[t].u_tile.g_row[r].g_col[c].u_pe.a_valid),
          .p_valid(g_tile[t].u_tile.g_row[r].g_col[c].u_pe.p_valid),
          .drain_enable(g_tile[t].u_tile.g_row[r].g_col[c].u_pe.drain_shift
                        | g_tile[t].u_tile.g_row[r].g_col[c].u_pe.acc_done),
          .a_data(g_tile[t].u_tile.g_row[r].g_col[c].u_pe.a_data),
          .b_data(g_tile[t].u_tile.g_row[r].g_col[c].u_pe.b_data),
          .product(g_tile[t].u_tile.g_row[r].g_col[c].u_pe.product),
          .acc(g_tile[t].u_tile.g_row[r].g_col[c].u_pe.acc),
          .drain(g_tile[t].u_tile.g_row[r].g_col[c].u_pe.drain),
          .errors(hold_errors[INDEX])
        );
      end
    end
  end

  // schedule
  task automatic build_schedule();
    int t = 20;
    int last_shift_end = 0;

    for (int n = 0; n < CYCLES; n++) begin
      stimulus_reset_n[n] = n >= 10;
      stimulus_scan_en[n] = 1'b0;
      stimulus_drain_shift[n] = 1'b0;
      expect_drain_check[n] = 1'b0;
      expect_done[n] = '0;
      for (int r = 0; r < ARRAY_ROWS; r++) begin
        stimulus_row_data[n][r] = OPERAND_BITS'($urandom);
        stimulus_row_valid[n][r] = 1'b0;
        stimulus_row_first[n][r] = 1'($urandom);
        stimulus_row_last[n][r] = 1'($urandom);
      end
      for (int c = 0; c < COLUMNS; c++) begin
        stimulus_column_data[n][c] = OPERAND_BITS'($urandom);
        stimulus_column_valid[n][c] = 1'b0;
        stimulus_drain_in[n][c] = $urandom;
      end
    end

    for (int b = 0; b < BLOCKS; b++) begin
      int t0;
      int gap;
      int next_t0;
      int drain_start;
      int reset_start;

      for (int k = 0; k < ELEMENTS; k++) begin
        for (int r = 0; r < ARRAY_ROWS; r++) begin
          row_vector[b][r][k] = OPERAND_BITS'($urandom);
        end
        for (int c = 0; c < COLUMNS; c++) begin
          column_vector[b][c][k] = OPERAND_BITS'($urandom);
        end
      end

      // extreme operands in one block
      if (b == 1) begin
        for (int k = 0; k < ELEMENTS; k++) begin
          for (int r = 0; r < ARRAY_ROWS; r++) begin
            row_vector[b][r][k] = (r % 2 == 0) ? -8'sd128 : 8'sd127;
          end
          for (int c = 0; c < COLUMNS; c++) begin
            column_vector[b][c][k] = (c % 3 == 0) ? 8'sd127 : -8'sd128;
          end
        end
      end

      // The aborted block starts after the previous drain so that the reset
      // lands on operands only.
      t0 = t;
      if (b == RESET_BLOCK) begin
        t0 = (last_shift_end - 50 > t) ? last_shift_end - 50 : t;
      end
      reset_start = t0 + 60;

      for (int k = 0; k < ELEMENTS; k++) begin
        for (int r = 0; r < ARRAY_ROWS; r++) begin
          int n = t0 + k + r;
          if (b != RESET_BLOCK || n < reset_start + 10) begin
            stimulus_row_data[n][r] = row_vector[b][r][k];
            stimulus_row_valid[n][r] = 1'b1;
            stimulus_row_first[n][r] = k == 0;
            stimulus_row_last[n][r] = k == ELEMENTS - 1;
          end
        end
        for (int c = 0; c < COLUMNS; c++) begin
          int n = t0 + k + c;
          if (b != RESET_BLOCK || n < reset_start + 10) begin
            stimulus_column_data[n][c] = column_vector[b][c][k];
            stimulus_column_valid[n][c] = 1'b1;
          end
        end
      end

      if (b == RESET_BLOCK) begin
        for (int n = reset_start; n < reset_start + 10; n++) begin
          stimulus_reset_n[n] = 1'b0;
        end
        t = reset_start + 10 + 3;
        continue;
      end

      // back to back, short or long starved gap
      case ($urandom_range(2))
        0: gap = 0;
        1: gap = $urandom_range(8);
        default: gap = $urandom_range(60);
      endcase
      next_t0 = t0 + ELEMENTS + gap;

      // Shifting must end before the next block captures at the end of next_t0 + 130.
      drain_start = $urandom_range(t0 + COLUMNS + 145, next_t0 + 130 - SHIFTS);
      if (b % 4 == 0) begin
        drain_start = t0 + COLUMNS + 145;
      end

      for (int n = drain_start - 1; n < drain_start - 1 + SHIFTS; n++) begin
        stimulus_drain_shift[n] = 1'b1;
      end

      for (int r = 0; r < ARRAY_ROWS; r++) begin
        for (int c = 0; c < COLUMNS; c++) begin
          expect_done[t0 + r + c + 130][r * COLUMNS + c] = 1'b1;
        end
      end

      for (int m = 0; m < SHIFTS; m++) begin
        int n = drain_start + m;
        expect_drain_check[n] = 1'b1;
        for (int c = 0; c < COLUMNS; c++) begin
          if (m < ARRAY_ROWS) begin
            int sum = 0;
            for (int k = 0; k < ELEMENTS; k++) begin
              sum += int'(row_vector[b][ARRAY_ROWS - 1 - m][k]) * int'(column_vector[b][c][k]);
            end
            expect_drain[n][c] = sum;
          end else begin
            expect_drain[n][c] = stimulus_drain_in[n - ARRAY_ROWS][c];
          end
        end
      end

      last_shift_end = drain_start + SHIFTS;
      t = next_t0;
    end

    // scan shift opens every gate
    for (int n = t + 300; n < t + 340; n++) begin
      stimulus_scan_en[n] = 1'b1;
    end
  endtask

  // drive and check between rising edges
  task automatic drive(int n);
    rst_n = stimulus_reset_n[n];
    scan_en = stimulus_scan_en[n];
    drain_shift = stimulus_drain_shift[n];
    for (int r = 0; r < ARRAY_ROWS; r++) begin
      row_data[r*OPERAND_BITS +: OPERAND_BITS] = stimulus_row_data[n][r];
      row_valid[r] = stimulus_row_valid[n][r];
      row_first[r] = stimulus_row_first[n][r];
      row_last[r] = stimulus_row_last[n][r];
    end
    for (int c = 0; c < COLUMNS; c++) begin
      column_in_data[c*OPERAND_BITS +: OPERAND_BITS] = stimulus_column_data[n][c];
      column_in_valid[c] = stimulus_column_valid[n][c];
      drain_in[c*SUM_BITS +: SUM_BITS] = stimulus_drain_in[n][c];
    end
  endtask

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic check(int n);
    // captured sums and passed-through drain words
    if (expect_drain_check[n]) begin
      for (int c = 0; c < COLUMNS; c++) begin
        checks++;
        if (drain[STACKED_TILES-1][c*SUM_BITS +: SUM_BITS] !== expect_drain[n][c]) begin
          fail($sformatf("drain_out column %0d is %0d, expected %0d", c,
                         $signed(drain[STACKED_TILES-1][c*SUM_BITS +: SUM_BITS]),
                         $signed(expect_drain[n][c])));
        end
      end
    end

    // capture timing of every PE
    if (n >= 2) begin
      checks++;
      if (done_bits !== expect_done[n]) begin
        fail($sformatf("acc_done is %h, expected %h", done_bits, expect_done[n]));
      end
    end

    // columns leave the south edge ARRAY_ROWS cycles after entering
    if (n >= ARRAY_ROWS + 12) begin
      logic reset_seen = 1'b0;
      for (int m = n - ARRAY_ROWS - 2; m <= n; m++) begin
        reset_seen |= !stimulus_reset_n[m];
      end
      for (int c = 0; c < COLUMNS && !reset_seen; c++) begin
        checks++;
        if (column_valid[STACKED_TILES-1][c] !== stimulus_column_valid[n - ARRAY_ROWS][c]) begin
          fail($sformatf("col_out_valid[%0d] is %b", c, column_valid[STACKED_TILES-1][c]));
        end else if (column_valid[STACKED_TILES-1][c]
                     && column_data[STACKED_TILES-1][c*OPERAND_BITS +: OPERAND_BITS]
                        !== stimulus_column_data[n - ARRAY_ROWS][c]) begin
          fail($sformatf("col_out_data[%0d] is %h", c,
                         column_data[STACKED_TILES-1][c*OPERAND_BITS +: OPERAND_BITS]));
        end
      end
    end

    // two edges after rst_n is sampled low every valid bit is clear
    if (n >= 12 && !stimulus_reset_n[n - 2]) begin
      checks++;
      if (valid_bits !== '0 || shift_bits !== '0 || column_valid[STACKED_TILES-1] !== '0) begin
        fail("valid bits not cleared by reset");
      end
    end

    for (int t = 0; t < STACKED_TILES; t++) begin
      if (scan_out[t] !== '0) begin
        fail("scan_out not tied low");
      end
    end
  endtask

  initial begin
    int seed;
    int hold_total;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    build_schedule();

    drive(0);
    for (int n = 1; n < CYCLES; n++) begin
      @(negedge clk);
      if (cycle != n) begin
        fail("cycle count out of step");
      end
      drive(n);
      check(n);
    end

    hold_total = 0;
    for (int p = 0; p < PES; p++) begin
      hold_total += hold_errors[p];
    end
    if (hold_total != 0) begin
      fail($sformatf("%0d gated register updates out of turn", hold_total));
    end

    $display("dot_tile_unit_tb: %0d tiles, %0d blocks, seed %0d", STACKED_TILES, BLOCKS, seed);
    if (errors == 0) begin
      $display("dot_tile_unit_tb: %0d passed, 0 failed", checks);
      $finish;
    end else begin
      $display("dot_tile_unit_tb: %0d passed, %0d failed", checks - errors, errors);
      $fatal(1, "dot_tile_unit_tb failed");
    end
  end

endmodule

// Every gated register loads exactly when its enable or scan_en was set
// in the previous cycle, and holds otherwise.
module pe_hold_check
  import dot_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    west_valid,
  input  logic [OPERAND_BITS-1:0] west_data,
  input  logic                    north_valid,
  input  logic [OPERAND_BITS-1:0] north_data,
  input  logic                    a_valid,
  input  logic                    p_valid,
  input  logic                    drain_enable,
  input  logic [OPERAND_BITS-1:0] a_data,
  input  logic [OPERAND_BITS-1:0] b_data,
  input  logic [PRODUCT_BITS-1:0] product,
  input  logic [SUM_BITS-1:0]     acc,
  input  logic [SUM_BITS-1:0]     drain,
  output int                      errors
);

  logic                    seen = 1'b0;
  logic                    a_enable_q;
  logic                    b_enable_q;
  logic                    product_enable_q;
  logic                    acc_enable_q;
  logic                    drain_enable_q;
  logic [OPERAND_BITS-1:0] west_data_q;
  logic [OPERAND_BITS-1:0] north_data_q;
  logic [OPERAND_BITS-1:0] a_data_q;
  logic [OPERAND_BITS-1:0] b_data_q;
  logic [PRODUCT_BITS-1:0] product_q;
  logic [SUM_BITS-1:0]     acc_q;
  logic [SUM_BITS-1:0]     drain_q;

  initial errors = 0;

  always @(negedge clk) begin
    if (seen) begin
      if (a_enable_q ? a_data !== west_data_q : a_data !== a_data_q) errors++;
      if (b_enable_q ? b_data !== north_data_q : b_data !== b_data_q) errors++;
      if (!product_enable_q && product !== product_q) errors++;
      if (!acc_enable_q && acc !== acc_q) errors++;
      if (!drain_enable_q && drain !== drain_q) errors++;
    end

    seen <= 1'b1;
    a_enable_q <= west_valid | scan_en;
    b_enable_q <= north_valid | scan_en;
    product_enable_q <= a_valid | scan_en;
    acc_enable_q <= p_valid | scan_en;
    drain_enable_q <= drain_enable | scan_en;
    west_data_q <= west_data;
    north_data_q <= north_data;
    a_data_q <= a_data;
    b_data_q <= b_data;
    product_q <= product;
    acc_q <= acc;
    drain_q <= drain;
  end

endmodule
