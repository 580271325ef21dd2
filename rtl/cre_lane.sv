// One reduction lane: operand fetch, one-cycle combine and write-back history.
module cre_lane (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         active,
  input  logic [1:0]   issue_dtype,
  input  logic [1:0]   issue_redop,
  input  logic         issue_first,
  input  logic         issue_high,
  input  logic [1:0]   issue_bank,
  input  logic [1:0]   issue_source,
  input  logic [31:0]  issue_word,
  input  logic [15:0]  issue_bf16_low,
  input  logic [15:0]  issue_bf16_high,
  input  logic [127:0] bank_word,
  output logic [31:0]  result,
  output logic [15:0]  result_bf16
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7fc0_0000;

  typedef struct packed {
    logic [8:0] a_minus_c;
    logic [7:0] c_minus_a;
    logic       equal;
    logic       one_above;
    logic       one_below;
    logic       zero;
    logic       inf;
    logic       nan;
    logic [7:0] top_less;
    logic       sticky;      // aligning this operand to the contribution shifts out a set bit
  } operand_decode_t;

  logic lane_clk;

  cre_clock_gate u_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  // ISSUE DECODE

  logic        issue_integer;
  logic [31:0] issue_identity;
  logic [31:0] issue_stored;
  logic [31:0] issue_raw;
  logic [31:0] issue_contribution;
  logic        issue_exponent_zero;
  logic        issue_exponent_ones;

  assign issue_integer = issue_dtype == 2'd1;

  always_comb begin
    case (issue_redop)
      2'd1:    issue_identity = issue_integer ? 32'h8000_0000 : 32'hff80_0000;
      2'd2:    issue_identity = issue_integer ? 32'h7fff_ffff : 32'h7f80_0000;
      default: issue_identity = issue_integer ? 32'h0000_0000 : 32'h8000_0000;
    endcase
  end

  always_comb begin
    case (issue_bank)
      2'd0:    issue_stored = bank_word[31:0];
      2'd1:    issue_stored = bank_word[63:32];
      2'd2:    issue_stored = bank_word[95:64];
      default: issue_stored = bank_word[127:96];
    endcase
  end

  always_comb begin
    if (issue_dtype == 2'd2) begin
      issue_raw = {issue_high ? issue_bf16_high : issue_bf16_low, 16'h0000};
    end else begin
      issue_raw = issue_word;
    end
  end

  assign issue_exponent_zero = issue_raw[30:23] == 8'h00;
  assign issue_exponent_ones = issue_raw[30:23] == 8'hff;

  // Subnormal contributions are flushed here so that X2 sees only zeros and normals from this side.
  always_comb begin
    if (!issue_integer && issue_exponent_zero) begin
      issue_contribution = {issue_raw[31], 31'd0};
    end else begin
      issue_contribution = issue_raw;
    end
  end

  // Lowest set fraction bit of the contribution, 23 when the fraction is zero.
  logic [4:0] issue_trailing;

  always_comb begin
    issue_trailing = 5'd23;
    for (int i = 22; i >= 0; i--) begin
      if (issue_raw[i]) begin
        issue_trailing = 5'(i);
      end
    end
  end

  // X1 REGISTERS

  logic        x1_integer;
  logic        x1_sum;
  logic        x1_max;
  logic [3:0]  x1_source;        // one-hot: stored word, result, write, previous write
  logic [31:0] x1_stored;        // bank word, or the identity on a first contribution
  logic [31:0] x1_contribution;
  logic        x1_contribution_zero;
  logic        x1_contribution_inf;
  logic        x1_contribution_nan;
  logic [7:1]  x1_exponent_next; // bit 0 would equal x1_exponent_prior[0], which serves for both
  logic [7:0]  x1_exponent_prior;
  logic [8:0]  x1_sticky_limit;  // an operand exponent above this shifts a set bit out of the contribution

  always_ff @(posedge lane_clk) begin
    x1_integer <= issue_integer;
    x1_sum <= issue_redop == 2'd0;
    x1_max <= issue_redop == 2'd1;
    x1_source[0] <= issue_first || issue_source == 2'd0;
    x1_source[1] <= !issue_first && issue_source == 2'd1;
    x1_source[2] <= !issue_first && issue_source == 2'd2;
    x1_source[3] <= !issue_first && issue_source == 2'd3;
    x1_stored <= issue_first ? issue_identity : issue_stored;
    x1_contribution <= issue_contribution;
    x1_contribution_zero <= issue_exponent_zero;
    x1_contribution_inf <= issue_exponent_ones && issue_raw[22:0] == 23'd0;
    x1_contribution_nan <= issue_exponent_ones && issue_raw[22:0] != 23'd0;
    x1_exponent_next <= 7'((issue_raw[30:23] + 8'd1) >> 1);
    x1_exponent_prior <= issue_raw[30:23] - 8'd1;
    x1_sticky_limit <= {1'b0, issue_raw[30:23]} + {4'd0, issue_trailing} + 9'd2;
  end

  // OPERAND SELECT

  // Every operand source is a register, so its exponent is decoded before the select. The decode then costs
  // no more than the operand mux on the loop.
  logic [31:0]     write_value;
  logic [31:0]     previous_value;
  logic [31:0]     operand;
  operand_decode_t decode;

  always_comb begin
    operand = ({32{x1_source[0]}} & x1_stored)
            | ({32{x1_source[1]}} & result)
            | ({32{x1_source[2]}} & write_value)
            | ({32{x1_source[3]}} & previous_value);
    decode = ({$bits(operand_decode_t){x1_source[0]}} & decode_operand(x1_stored))
           | ({$bits(operand_decode_t){x1_source[1]}} & decode_operand(result))
           | ({$bits(operand_decode_t){x1_source[2]}} & decode_operand(write_value))
           | ({$bits(operand_decode_t){x1_source[3]}} & decode_operand(previous_value));
  end

  // OPERAND CLASSES

  logic        a_sign;
  logic [7:0]  a_exponent;
  logic [23:0] a_mantissa;
  logic        a_zero;
  logic        a_inf;
  logic        a_nan;
  logic [31:0] a_flushed;
  logic        c_sign;
  logic [7:0]  c_exponent;
  logic [23:0] c_mantissa;
  logic        subtract;

  assign a_sign = operand[31];
  assign a_exponent = operand[30:23];
  assign a_mantissa = {1'b1, operand[22:0]};
  assign a_zero = decode.zero;
  assign a_inf = decode.inf;
  assign a_nan = decode.nan;
  assign a_flushed = (a_zero && !x1_integer) ? {a_sign, 31'd0} : operand;

  assign c_sign = x1_contribution[31];
  assign c_exponent = x1_contribution[30:23];
  assign c_mantissa = {1'b1, x1_contribution[22:0]};
  assign subtract = a_sign ^ c_sign;

  // EXPONENT COMPARE

  logic [8:0]  a_minus_c;
  logic [7:0]  c_minus_a;
  logic        a_larger;
  logic        exponent_equal;
  logic        a_one_above;
  logic        c_one_above;

  assign a_minus_c = decode.a_minus_c;
  assign c_minus_a = decode.c_minus_a;
  assign a_larger = !a_minus_c[8];
  assign exponent_equal = decode.equal;
  assign a_one_above = decode.one_above;
  assign c_one_above = decode.one_below;

  // FAR PATH ALIGN

  // Both operands are aligned in parallel and the larger is picked afterwards, to keep the swap off the shift path.
  logic [25:0] a_aligned;
  logic [25:0] c_aligned;
  logic        a_sticky;
  logic        c_sticky;
  logic        big_sign;
  logic [7:0]  big_exponent;
  logic [23:0] big_mantissa;
  logic [25:0] aligned;
  logic        sticky;

  assign c_aligned = (a_minus_c[7:5] != 3'd0) ? 26'd0 : {c_mantissa, 2'b00} >> a_minus_c[4:0];
  assign a_aligned = (c_minus_a[7:5] != 3'd0) ? 26'd0 : {a_mantissa, 2'b00} >> c_minus_a[4:0];
  assign c_sticky = {1'b0, a_exponent} > x1_sticky_limit;
  assign a_sticky = decode.sticky;

  assign big_sign = a_larger ? a_sign : c_sign;
  assign big_exponent = a_larger ? a_exponent : c_exponent;
  assign big_mantissa = a_larger ? a_mantissa : c_mantissa;
  assign aligned = a_larger ? c_aligned : a_aligned;
  assign sticky = a_larger ? c_sticky : a_sticky;

  // FAR PATH ADD AND ROUND

  // The sum is formed three times with half a unit injected at the round bit of each normalization (one bit
  // left, none, one bit right), so rounding needs no carry chain after the add. A subtraction with sticky set
  // takes one unit less and keeps the sticky bit, which rounds exactly as the full difference would.
  logic [27:0] far_left;
  logic [27:0] far_right;
  logic        carry_in;
  logic [2:0]  far_low_bits;
  logic [27:0] sum_low;
  logic [27:0] sum_middle;
  logic [27:0] sum_carry;
  logic        tie_low;
  logic        tie_middle;
  logic        tie_carry;
  logic [22:0] fraction_low;
  logic [22:0] fraction_middle;
  logic [22:0] fraction_carry;

  assign far_left = {2'b00, big_mantissa, 2'b00};
  assign far_right = {2'b00, aligned} ^ {28{subtract}};
  assign carry_in = subtract && !sticky;
  assign far_low_bits = far_left[2:0] + far_right[2:0] + {2'b00, carry_in};

  assign sum_low = injected_sum(far_left, far_right, carry_in, 0);
  assign sum_middle = injected_sum(far_left, far_right, carry_in, 1);
  assign sum_carry = injected_sum(far_left, far_right, carry_in, 2);

  assign tie_low = far_low_bits[0] && !sticky;
  assign tie_middle = far_low_bits[1:0] == 2'b10 && !sticky;
  assign tie_carry = far_low_bits[2:0] == 3'b100 && !sticky;

  assign fraction_low = {sum_low[23:2], sum_low[1] && !tie_low};
  assign fraction_middle = {sum_middle[24:3], sum_middle[2] && !tie_middle};
  assign fraction_carry = {sum_carry[25:4], sum_carry[3] && !tie_carry};

  // FAR PATH NORMALIZE

  // The normalization is taken from the sum rounded one bit finer, which also catches a rounding that carries
  // into the next binade.
  logic [7:0]  big_exponent_prior;
  logic [7:0]  big_exponent_next;
  logic [7:0]  big_exponent_after;
  logic        pick_low;
  logic        pick_middle;
  logic        pick_carry;
  logic        middle_overflow;
  logic        carry_overflow;
  logic [31:0] word_low;
  logic [31:0] word_middle;
  logic [31:0] word_carry;
  logic [31:0] far_result;

  assign big_exponent_prior = big_exponent - 8'd1;
  assign big_exponent_next = big_exponent + 8'd1;
  assign big_exponent_after = big_exponent + 8'd2;

  assign pick_low = subtract && !sum_low[25];
  assign pick_middle = subtract ? sum_low[25] : !sum_middle[26];
  assign pick_carry = !subtract && sum_middle[26];

  assign middle_overflow = big_exponent == 8'd254 && sum_middle[26];
  assign carry_overflow = big_exponent == 8'd254 || (big_exponent == 8'd253 && sum_carry[27]);

  assign word_low = {big_sign, big_exponent_prior, fraction_low};
  assign word_middle = middle_overflow ? {big_sign, 8'hff, 23'd0}
                     : {big_sign, sum_middle[26] ? big_exponent_next : big_exponent, fraction_middle};
  assign word_carry = carry_overflow ? {big_sign, 8'hff, 23'd0}
                    : {big_sign, sum_carry[27] ? big_exponent_after : big_exponent_next, fraction_carry};

  assign far_result = ({32{pick_low}} & word_low)
                    | ({32{pick_middle}} & word_middle)
                    | ({32{pick_carry}} & word_carry);

  // CLOSE PATH

  // Differences on this path are exact, so a result below 2^-126 is flushed without rounding. Each exponent
  // case and both orders of the equal case are normalized in parallel, and the case is picked at the end.
  logic [24:0] equal_a_minus_c;
  logic [24:0] equal_c_minus_a;
  logic [24:0] a_above_difference;
  logic [24:0] c_above_difference;
  logic [7:0]  a_top_less;
  logic        pick_equal_a;
  logic        pick_equal_c;
  logic        pick_a_above;
  logic        pick_c_above;
  logic        close_wanted;
  logic [31:0] close_result;

  assign equal_a_minus_c = {1'b0, a_mantissa} - {1'b0, c_mantissa};
  assign equal_c_minus_a = {1'b0, c_mantissa} - {1'b0, a_mantissa};
  assign a_above_difference = {a_mantissa, 1'b0} - {1'b0, c_mantissa};
  assign c_above_difference = {c_mantissa, 1'b0} - {1'b0, a_mantissa};
  assign a_top_less = decode.top_less;

  assign pick_equal_a = subtract && exponent_equal && !equal_a_minus_c[24];
  assign pick_equal_c = subtract && exponent_equal && equal_a_minus_c[24];
  assign pick_a_above = subtract && a_one_above && !a_above_difference[24];
  assign pick_c_above = subtract && c_one_above && !c_above_difference[24];
  assign close_wanted = pick_equal_a || pick_equal_c || pick_a_above || pick_c_above;

  assign close_result = ({32{pick_equal_a}} & close_word(a_sign, a_top_less, {equal_a_minus_c[22:0], 1'b0}))
                      | ({32{pick_equal_c}} & close_word(c_sign, a_top_less, {equal_c_minus_a[22:0], 1'b0}))
                      | ({32{pick_a_above}} & close_word(a_sign, a_top_less, a_above_difference[23:0]))
                      | ({32{pick_c_above}} & close_word(c_sign, x1_exponent_prior, c_above_difference[23:0]));

  // Difference bits no path reads
  logic unused_sum;
  assign unused_sum = ^{sum_low[27:26], sum_low[24], sum_low[0], sum_middle[27], sum_middle[25], sum_middle[1:0],
                        sum_carry[26], sum_carry[2:0], equal_a_minus_c[23], equal_c_minus_a[24:23]};

  // FLOATING SUM

  // Special operands
  logic        c_zero;
  logic        sum_nan;
  logic        sum_special;
  logic [31:0] special_sum;

  assign c_zero = x1_contribution_zero;
  assign sum_nan = a_nan || x1_contribution_nan || (a_inf && x1_contribution_inf && subtract);
  assign sum_special = sum_nan || a_inf || x1_contribution_inf || a_zero || c_zero;

  always_comb begin
    if (sum_nan) begin
      special_sum = CANONICAL_NAN;
    end else if (a_inf) begin
      special_sum = operand;
    end else if (x1_contribution_inf) begin
      special_sum = x1_contribution;
    end else if (a_zero && c_zero) begin
      special_sum = {a_sign && c_sign, 31'd0};
    end else if (a_zero) begin
      special_sum = x1_contribution;
    end else begin
      special_sum = operand;
    end
  end

  // INTEGER SUM AND ORDER

  logic [31:0] integer_sum;
  logic [31:0] a_key;
  logic [31:0] c_key;
  logic        a_above;
  logic [31:0] larger;
  logic [31:0] smaller;
  logic [31:0] chosen;

  assign integer_sum = operand + x1_contribution;
  assign a_key = a_flushed ^ {1'b1, {31{!x1_integer && a_sign}}};
  assign c_key = x1_contribution ^ {1'b1, {31{!x1_integer && c_sign}}};
  assign a_above = a_key > c_key;
  assign larger = a_above ? a_flushed : x1_contribution;
  assign smaller = a_above ? x1_contribution : a_flushed;
  assign chosen = x1_max ? larger : smaller;

  // X2 RESULT AND HISTORY

  logic        pick_float_sum;
  logic        pick_special;
  logic        pick_close;
  logic        pick_far;
  logic        pick_integer_sum;
  logic        pick_nan;
  logic        pick_chosen;
  logic [31:0] combined;

  // The float sum cases join the other results in one flat select, with the late adder words entering last.
  assign pick_float_sum = x1_sum && !x1_integer;
  assign pick_special = pick_float_sum && sum_special;
  assign pick_close = pick_float_sum && !sum_special && close_wanted;
  assign pick_far = pick_float_sum && !sum_special && !close_wanted;
  assign pick_integer_sum = x1_sum && x1_integer;
  assign pick_nan = !x1_sum && !x1_integer && (a_nan || x1_contribution_nan);
  assign pick_chosen = !x1_sum && !pick_nan;

  assign combined = ({32{pick_special}} & special_sum)
                  | ({32{pick_integer_sum}} & integer_sum)
                  | ({32{pick_nan}} & CANONICAL_NAN)
                  | ({32{pick_chosen}} & chosen)
                  | ({32{pick_close}} & close_result)
                  | ({32{pick_far}} & far_result);

  always_ff @(posedge lane_clk) begin
    result <= combined;
    write_value <= result;
    previous_value <= write_value;
  end

  // ARITHMETIC HELPERS

  function automatic operand_decode_t decode_operand(input logic [31:0] word);
    operand_decode_t info;
    logic [4:0] trailing;
    trailing = 5'd23;
    for (int i = 22; i >= 0; i--) begin
      if (word[i]) begin
        trailing = 5'(i);
      end
    end
    info.a_minus_c = {1'b0, word[30:23]} - {1'b0, x1_contribution[30:23]};
    info.c_minus_a = x1_contribution[30:23] - word[30:23];
    info.equal = word[30:23] == x1_contribution[30:23];
    info.one_above = word[30:23] == {x1_exponent_next, x1_exponent_prior[0]};
    info.one_below = word[30:23] == x1_exponent_prior;
    info.zero = word[30:23] == 8'h00;
    info.inf = word[30:23] == 8'hff && word[22:0] == 23'd0;
    info.nan = word[30:23] == 8'hff && word[22:0] != 23'd0;
    info.top_less = word[30:23] - 8'd1;
    info.sticky = info.c_minus_a > {3'd0, trailing} + 8'd2;
    return info;
  endfunction

  // Adds half a unit at bit round of the pair, then the carry in. The half unit is folded in by a carry-save
  // row, and the carry in rides on an extra low bit, so each sum stays one adder deep.
  function automatic logic [27:0] injected_sum(input logic [27:0] left, input logic [27:0] right,
                                               input logic carry, input int round);
    logic [27:0] half;
    logic [27:0] partial;
    logic [26:0] carries;
    logic [27:0] total;
    logic        unused_low;
    half = 28'd1 << round;
    partial = left ^ right ^ half;
    carries = (left[26:0] & right[26:0]) | (left[26:0] & half[26:0]) | (right[26:0] & half[26:0]);
    {total, unused_low} = {partial, 1'b1} + {carries, 1'b0, carry};
    return total;
  endfunction

  // Tree count of leading zeros from bit 23, 24 for a zero value. The high count bits settle first.
  function automatic logic [4:0] leading_zeros(input logic [23:0] value);
    logic [31:0] empty;
    logic [31:0][4:0] count;
    logic [31:0] padded;
    padded = {value, 8'h80};
    for (int i = 0; i < 32; i++) begin
      empty[i] = !padded[i];
      count[i] = 5'd0;
    end
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < (16 >> level); i++) begin
        count[i] = empty[2 * i + 1] ? count[2 * i] | 5'(1 << level) : count[2 * i + 1];
        empty[i] = empty[2 * i + 1] && empty[2 * i];
      end
    end
    return count[0];
  endfunction

  // Normalizes an exact difference whose leading one is at or below bit 23. The shift takes the high count
  // bits first because the tree count delivers them first.
  function automatic logic [31:0] close_word(input logic sign, input logic [7:0] top_less,
                                             input logic [23:0] magnitude);
    logic [4:0]  zeros;
    logic [23:0] shifted;
    logic [8:0]  exponent;
    zeros = leading_zeros(magnitude);
    shifted = magnitude;
    for (int k = 4; k >= 0; k--) begin
      if (zeros[k]) begin
        shifted = shifted << (1 << k);
      end
    end
    exponent = {1'b0, top_less} - {4'd0, zeros};
    if (magnitude == 24'd0) begin
      return 32'd0;
    end else if (exponent[8] || exponent == 9'd0) begin
      return {sign, 31'd0};
    end
    return {sign, exponent[7:0], shifted[22:0]};
  endfunction

  // BF16 ROUNDING

  logic result_nan;
  logic round_up;

  assign result_nan = result[30:23] == 8'hff && result[22:0] != 23'd0;
  assign round_up = result[15] && (result[14:0] != 15'd0 || result[16]);
  assign result_bf16 = result_nan ? 16'h7fc0 : result[31:16] + {15'd0, round_up};

endmodule
