// Scales one Gram entry by the BF16 scales of its row and column vector and
// rounds the exact result once to BF16, nearest even. We form the integer
// product |G| x M_i x M_j over two stages, find its leading one, shift it to
// the result precision with guard and sticky bits, and round. NaN, infinity
// and zero are decided at the input and carried alongside the datapath.
module dot_scale_lane
  import dot_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [SUM_BITS-1:0] in_sum,
  input  logic [15:0]         in_scale_row,
  input  logic [15:0]         in_scale_column,
  output logic                out_valid,
  output logic [15:0]         out_result
);

  localparam int MAGNITUDE_BITS = 22;
  localparam int SIGNIFICAND_BITS = 8;
  localparam int EXPONENT_BITS = 9;
  localparam int FULL_BITS = MAGNITUDE_BITS + 2 * SIGNIFICAND_BITS;
  localparam int SHIFT_BITS = 6;
  localparam int BASE_BITS = 9;

  // A result is normal when the leading one position plus the exponent sum
  // reaches 142. A subnormal result is shifted right by 135 less the
  // exponent sum, which puts it on the 2^-133 grid.
  localparam int NORMAL_TOTAL = 142;
  localparam int SUBNORMAL_SHIFT = 135;

  // Longer shifts are clamped to 39, which leaves only sticky bits.
  localparam int FLUSH_SHIFT = FULL_BITS + 1;

  localparam logic [14:0] INFINITY = 15'h7F80;
  localparam logic [15:0] QUIET_NAN = 16'h7FC0;

  typedef enum logic [1:0] {
    SPECIAL_NONE,
    SPECIAL_ZERO,
    SPECIAL_INFINITY,
    SPECIAL_NAN
  } special_t;

  // decode
  logic [7:0] row_exponent;
  logic [7:0] column_exponent;
  logic       row_zero;
  logic       column_zero;
  logic       row_infinity;
  logic       column_infinity;
  logic       row_nan;
  logic       column_nan;
  logic       sum_zero;
  logic       sum_negative;
  special_t   special;

  logic [SIGNIFICAND_BITS-1:0] row_significand;
  logic [SIGNIFICAND_BITS-1:0] column_significand;
  logic [MAGNITUDE_BITS-1:0]   sum_magnitude;
  logic [MAGNITUDE_BITS-1:0]   sum_negated;

  assign row_exponent = in_scale_row[14:7];
  assign column_exponent = in_scale_column[14:7];
  assign row_zero = in_scale_row[14:0] == '0;
  assign column_zero = in_scale_column[14:0] == '0;
  assign row_infinity = in_scale_row[14:0] == INFINITY;
  assign column_infinity = in_scale_column[14:0] == INFINITY;
  assign row_nan = row_exponent == 8'hFF && in_scale_row[6:0] != '0;
  assign column_nan = column_exponent == 8'hFF && in_scale_column[6:0] != '0;
  assign sum_zero = in_sum == '0;
  assign sum_negative = in_sum[SUM_BITS-1];

  always_comb begin
    if (row_nan || column_nan) begin
      special = SPECIAL_NAN;
    end else if (row_infinity || column_infinity) begin
      if (sum_zero || row_zero || column_zero) begin
        special = SPECIAL_NAN;
      end else begin
        special = SPECIAL_INFINITY;
      end
    end else if (sum_zero || row_zero || column_zero) begin
      special = SPECIAL_ZERO;
    end else begin
      special = SPECIAL_NONE;
    end
  end

  assign row_significand = {row_exponent != '0, in_scale_row[6:0]};
  assign column_significand = {column_exponent != '0, in_scale_column[6:0]};
  assign sum_negated = -in_sum[MAGNITUDE_BITS-1:0];
  assign sum_magnitude = sum_negative ? sum_negated : in_sum[MAGNITUDE_BITS-1:0];

  logic                          decode_valid;
  logic [MAGNITUDE_BITS-1:0]     decode_magnitude;
  logic [2*SIGNIFICAND_BITS-1:0] decode_significand;
  logic [EXPONENT_BITS-1:0]      decode_exponent;
  logic                          decode_sign;
  special_t                      decode_special;

  // Subnormal scales take exponent 1, as their hidden bit is zero.
  always_ff @(posedge clk) begin
    decode_magnitude <= sum_magnitude;
    decode_significand <= row_significand * column_significand;
    decode_exponent <= EXPONENT_BITS'(row_exponent | 8'(row_exponent == '0))
                     + EXPONENT_BITS'(column_exponent | 8'(column_exponent == '0));
    decode_sign <= sum_negative ^ in_scale_row[15] ^ in_scale_column[15];
    decode_special <= special;
  end

  // partial products
  localparam int NIBBLE_BITS = 4;
  localparam int PARTIALS = 2 * SIGNIFICAND_BITS / NIBBLE_BITS;
  localparam int PARTIAL_BITS = MAGNITUDE_BITS + NIBBLE_BITS;

  // A 22 x 8 product still missed the period at SS, so we take four 22 x 4
  // products here and add them in the next stage.
  logic                     partial_valid;
  logic [PARTIAL_BITS-1:0]  partial [PARTIALS];
  logic [EXPONENT_BITS-1:0] partial_exponent;
  logic                     partial_sign;
  special_t                 partial_special;

  always_ff @(posedge clk) begin
    for (int index = 0; index < PARTIALS; index++) begin
      partial[index] <= decode_magnitude * decode_significand[index*NIBBLE_BITS +: NIBBLE_BITS];
    end
    partial_exponent <= decode_exponent;
    partial_sign <= decode_sign;
    partial_special <= decode_special;
  end

  // full product, added as a balanced tree
  logic                     multiply_valid;
  logic [FULL_BITS-1:0]     multiply_product;
  logic [EXPONENT_BITS-1:0] multiply_exponent;
  logic                     multiply_sign;
  special_t                 multiply_special;
  logic [FULL_BITS-1:0]     low_sum;
  logic [FULL_BITS-1:0]     high_sum;

  assign low_sum = FULL_BITS'(partial[0]) + (FULL_BITS'(partial[1]) << NIBBLE_BITS);
  assign high_sum = (FULL_BITS'(partial[2]) << (2 * NIBBLE_BITS)) + (FULL_BITS'(partial[3]) << (3 * NIBBLE_BITS));

  always_ff @(posedge clk) begin
    multiply_product <= low_sum + high_sum;
    multiply_exponent <= partial_exponent;
    multiply_sign <= partial_sign;
    multiply_special <= partial_special;
  end

  // normalize
  logic [SHIFT_BITS-1:0]    leading_one;
  logic [EXPONENT_BITS:0]   total_exponent;
  logic                     normal;
  logic [SHIFT_BITS-1:0]    subnormal_shift;

  always_comb begin
    leading_one = '0;
    for (int bit_index = 0; bit_index < FULL_BITS; bit_index++) begin
      if (multiply_product[bit_index]) begin
        leading_one = SHIFT_BITS'(bit_index);
      end
    end
  end

  assign total_exponent = (EXPONENT_BITS + 1)'(leading_one) + (EXPONENT_BITS + 1)'(multiply_exponent);
  assign normal = total_exponent >= (EXPONENT_BITS + 1)'(NORMAL_TOTAL);

  // The subnormal shift is only used for exponent sums up to 135. Above that
  // the result is normal or a forced special.
  always_comb begin
    if (multiply_exponent <= EXPONENT_BITS'(SUBNORMAL_SHIFT - FLUSH_SHIFT)) begin
      subnormal_shift = SHIFT_BITS'(FLUSH_SHIFT);
    end else begin
      subnormal_shift = SHIFT_BITS'(EXPONENT_BITS'(SUBNORMAL_SHIFT) - multiply_exponent);
    end
  end

  logic                     normalize_valid;
  logic [FULL_BITS-1:0]     normalize_product;
  logic [SHIFT_BITS-1:0]    normalize_shift;
  logic [BASE_BITS-1:0]     normalize_base;
  logic                     normalize_sign;
  special_t                 normalize_special;

  always_ff @(posedge clk) begin
    normalize_product <= multiply_product;
    if (normal) begin
      normalize_shift <= leading_one - SHIFT_BITS'(SIGNIFICAND_BITS - 1);
      normalize_base <= BASE_BITS'(total_exponent - (EXPONENT_BITS + 1)'(NORMAL_TOTAL));
    end else begin
      normalize_shift <= subnormal_shift;
      normalize_base <= '0;
    end
    normalize_sign <= multiply_sign;
    normalize_special <= multiply_special;
  end

  // align
  logic [SIGNIFICAND_BITS:0] shifted;
  logic [FULL_BITS-1:0]      sticky_mask;

  assign shifted = (SIGNIFICAND_BITS + 1)'({normalize_product, 1'b0} >> normalize_shift);
  assign sticky_mask = ~({FULL_BITS{1'b1}} << normalize_shift) >> 1;

  logic                        align_valid;
  logic [SIGNIFICAND_BITS-1:0] align_significand;
  logic                        align_guard;
  logic                        align_sticky;
  logic [BASE_BITS-1:0]        align_base;
  logic                        align_sign;
  special_t                    align_special;

  always_ff @(posedge clk) begin
    align_significand <= shifted[SIGNIFICAND_BITS:1];
    align_guard <= shifted[0];
    align_sticky <= |(normalize_product & sticky_mask);
    align_base <= normalize_base;
    align_sign <= normalize_sign;
    align_special <= normalize_special;
  end

  // round and pack
  logic        round_up;
  logic [15:0] rounded;
  logic [14:0] magnitude;

  // The base field counts from one below the result exponent, so the hidden
  // bit and any rounding carry land in the exponent field by plain addition.
  assign round_up = align_guard & (align_sticky | align_significand[0]);
  assign rounded = {align_base, 7'b0} + 16'(align_significand) + 16'(round_up);
  assign magnitude = (rounded >= 16'(INFINITY)) ? INFINITY : rounded[14:0];

  always_ff @(posedge clk) begin
    case (align_special)
      SPECIAL_NAN: out_result <= QUIET_NAN;
      SPECIAL_INFINITY: out_result <= {align_sign, INFINITY};
      SPECIAL_ZERO: out_result <= {align_sign, 15'b0};
      default: out_result <= {align_sign, magnitude};
    endcase
  end

  // valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
      partial_valid <= 1'b0;
      multiply_valid <= 1'b0;
      normalize_valid <= 1'b0;
      align_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      decode_valid <= in_valid;
      partial_valid <= decode_valid;
      multiply_valid <= partial_valid;
      normalize_valid <= multiply_valid;
      align_valid <= normalize_valid;
      out_valid <= align_valid;
    end
  end

endmodule
