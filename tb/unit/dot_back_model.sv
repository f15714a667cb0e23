// Reference arithmetic for the output side benches
package dot_back_model;

  // G x s_i x s_j rounded once to BF16, nearest even
  function automatic logic [15:0] scaled_result(logic signed [31:0] gram, logic [15:0] scale_row, logic [15:0] scale_column);
    logic        sign;
    logic        row_nan;
    logic        column_nan;
    logic        row_infinite;
    logic        column_infinite;
    logic        row_zero;
    logic        column_zero;
    longint      magnitude;
    int          exponent;
    int          top;
    int          drop;
    longint      kept;
    longint      rest;
    longint      half;
    int          biased;

    row_nan = scale_row[14:7] == 8'hff && scale_row[6:0] != 0;
    column_nan = scale_column[14:7] == 8'hff && scale_column[6:0] != 0;
    row_infinite = scale_row[14:0] == 15'h7f80;
    column_infinite = scale_column[14:0] == 15'h7f80;
    row_zero = scale_row[14:0] == 0;
    column_zero = scale_column[14:0] == 0;
    sign = (gram < 0) ^ scale_row[15] ^ scale_column[15];

    if (row_nan || column_nan) begin
      return 16'h7fc0;
    end
    if (row_infinite || column_infinite) begin
      if (gram == 0 || row_zero || column_zero) begin
        return 16'h7fc0;
      end
      return {sign, 15'h7f80};
    end
    if (gram == 0 || row_zero || column_zero) begin
      return {sign, 15'h0};
    end

    // exact product |G| x M_i x M_j x 2^exponent
    magnitude = gram < 0 ? -longint'(gram) : longint'(gram);
    magnitude = magnitude * longint'({scale_row[14:7] != 0, scale_row[6:0]});
    magnitude = magnitude * longint'({scale_column[14:7] != 0, scale_column[6:0]});
    exponent = (scale_row[14:7] == 0 ? 1 : int'(scale_row[14:7])) + (scale_column[14:7] == 0 ? 1 : int'(scale_column[14:7])) - 268;

    top = 0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (magnitude[bit_index]) begin
        top = bit_index;
      end
    end

    // keep 8 significant bits, or stop at the subnormal step 2^-133
    drop = top - 7;
    if (drop < -133 - exponent) begin
      drop = -133 - exponent;
    end

    if (drop <= 0) begin
      kept = magnitude << -drop;
    end else if (drop > 62) begin
      kept = 0;
    end else begin
      kept = magnitude >> drop;
      rest = magnitude - (kept << drop);
      half = longint'(1) << (drop - 1);
      if (rest > half || (rest == half && kept[0])) begin
        kept = kept + 1;
      end
    end

    if (kept == 256) begin
      kept = 128;
      drop = drop + 1;
    end

    if (kept < 128) begin
      return {sign, 8'h00, kept[6:0]};
    end
    biased = exponent + drop + 7 + 127;
    if (biased >= 255) begin
      return {sign, 15'h7f80};
    end
    return {sign, biased[7:0], kept[6:0]};
  endfunction

endpackage
